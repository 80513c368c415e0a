// Rename stage 2

module rename_stage2 #(parameter int FIRST_HALF_LANES = 5) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             test_enable,
  input  logic                             do_load,
  input  logic [9:0]                       s1_lane_valid,
  input  logic [459:0]                     s1_uop,
  input  logic [5:0]                       s1_group,
  input  logic [79:0]                      s1_new_tag,
  input  logic [79:0]                      s1_source1_tag,
  input  logic [79:0]                      s1_source2_tag,
  input  logic [79:0]                      s1_old_tag,
  output logic [9-FIRST_HALF_LANES:0]      write_valid,
  output logic [9-FIRST_HALF_LANES:0]      write_class,
  output logic [49-5*FIRST_HALF_LANES:0]   write_index,
  output logic [79-8*FIRST_HALF_LANES:0]   write_tag,
  output logic [9:0]                       do_lane_valid,
  output logic [779:0]                     do_uop,
  output logic [5:0]                       do_group
);

  localparam int H = FIRST_HALF_LANES;

  // Keep the youngest request (bit 0 is the oldest)
  function automatic logic [15:0] youngest(input logic [15:0] request);
    for (int p = 0; p < 16; p++) begin
      youngest[p] = request[p] & ~|({1'b0, request} >> (p + 1));
    end
  endfunction

  // Select one of up to sixteen tags with a one-hot choice
  function automatic logic [7:0] pick(input logic [15:0] choice, input logic [127:0] candidate);
    logic [15:0] plane;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 16; k++) begin
        plane[k] = candidate[8*k + b];
      end
      pick[b] = |(choice & plane);
    end
  endfunction

  logic [9:0]  s1_has_dest;
  logic [7:0]  stage1_tag [10][3];
  logic [77:0] renamed [10];

  for (genvar lane = 0; lane < 10; lane++) begin : s1_field
    assign s1_has_dest[lane] = s1_lane_valid[lane] & s1_uop[46*lane + 6];
    assign stage1_tag[lane][0] = s1_source1_tag[8*lane +: 8];
    assign stage1_tag[lane][1] = s1_source2_tag[8*lane +: 8];
    assign stage1_tag[lane][2] = s1_old_tag[8*lane +: 8];
  end

  // Pass the first half through
  for (genvar lane = 0; lane < H; lane++) begin : first_lane
    assign renamed[lane] = {stage1_tag[lane][2], stage1_tag[lane][1], stage1_tag[lane][0], s1_new_tag[8*lane +: 8], s1_uop[46*lane +: 46]};
  end

  // Correct the second half against every older lane of its group
  for (genvar lane = H; lane < 10; lane++) begin : second_lane
    logic [7:0] corrected [3];

    for (genvar field = 0; field < 3; field++) begin : second_field
      localparam int FIELD_BIT = (field == 0) ? 7 : (field == 1) ? 14 : 0;

      logic [5:0]   specifier;
      logic [15:0]  request;
      logic [127:0] candidate;

      assign specifier = s1_uop[46*lane + FIELD_BIT +: 6];

      always_comb begin
        request = 16'b0;
        candidate = 128'b0;
        request[0] = 1'b1;
        candidate[7:0] = stage1_tag[lane][field];
        for (int j = 0; j < lane; j++) begin
          request[j + 1] = s1_has_dest[j] & (s1_uop[46*j +: 6] == specifier);
          candidate[8*(j + 1) +: 8] = s1_new_tag[8*j +: 8];
        end
      end

      assign corrected[field] = pick(youngest(request), candidate);
    end

    assign renamed[lane] = {corrected[2], corrected[1], corrected[0], s1_new_tag[8*lane +: 8], s1_uop[46*lane +: 46]};

    // Write the second half into the map
    assign write_valid[lane - H] = s1_has_dest[lane];
    assign write_class[lane - H] = s1_uop[46*lane + 5];
    assign write_index[5*(lane - H) +: 5] = s1_uop[46*lane +: 5];
    assign write_tag[8*(lane - H) +: 8] = s1_new_tag[8*lane +: 8];
  end

  // DO lanes
  for (genvar lane = 0; lane < 10; lane++) begin : do_lane
    logic        gated_clk;
    logic [77:0] dispatched;

    rename_clock_gate gate (
      .clk        (clk),
      .enable     (do_load),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      dispatched <= renamed[lane];
    end

    assign do_uop[78*lane +: 78] = dispatched;
  end

  // DO lane valids and group number
  logic do_group_clk;

  rename_clock_gate do_group_gate (
    .clk        (clk),
    .enable     (do_load | reset),
    .test_enable(test_enable),
    .gated_clk  (do_group_clk)
  );

  // Clear the lane valids in reset so that the dispatch lane valids are never unknown
  always_ff @(posedge do_group_clk) begin
    do_lane_valid <= reset ? 10'b0 : s1_lane_valid;
    do_group <= s1_group;
  end

endmodule
