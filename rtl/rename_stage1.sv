// Rename stage 1

module rename_stage1 #(parameter int FIRST_HALF_LANES = 5) (
  input  logic                            clk,
  input  logic                            test_enable,
  input  logic                            r0_take,
  input  logic [9:0]                      queue_lane_valid,
  input  logic [459:0]                    queue_uop,
  input  logic [255:0]                    int_window_tag,
  input  logic [4:0]                      int_head,
  input  logic [255:0]                    fp_window_tag,
  input  logic [4:0]                      fp_head,
  input  logic                            pop,
  input  logic                            s1_valid,
  input  logic [5:0]                      alloc_group,
  output logic [3:0]                      int_pop_count,
  output logic [3:0]                      fp_pop_count,
  output logic                            r0_branch,
  output logic [179:0]                    read_specifier,
  input  logic [239:0]                    read_tag,
  output logic [FIRST_HALF_LANES-1:0]     write_valid,
  output logic [FIRST_HALF_LANES-1:0]     write_class,
  output logic [5*FIRST_HALF_LANES-1:0]   write_index,
  output logic [8*FIRST_HALF_LANES-1:0]   write_tag,
  output logic [9:0]                      s1_lane_valid,
  output logic [459:0]                    s1_uop,
  output logic [5:0]                      s1_group,
  output logic [79:0]                     s1_new_tag,
  output logic [79:0]                     s1_source1_tag,
  output logic [79:0]                     s1_source2_tag,
  output logic [79:0]                     s1_old_tag
);

  localparam int H = FIRST_HALF_LANES;

  // Count the set bits of a lane vector
  function automatic logic [3:0] count_ones(input logic [9:0] bits);
    count_ones = 4'd0;
    for (int k = 0; k < 10; k++) begin
      count_ones = count_ones + 4'(bits[k]);
    end
  endfunction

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

  logic [9:0]   queue_int_dest;
  logic [9:0]   queue_fp_dest;
  logic [9:0]   queue_branch_bit;
  logic         queue_branch;
  logic [9:0]   r0_lane_valid;
  logic [459:0] r0_uop;
  logic [3:0]   r0_offset [10];
  logic [9:0]   r0_has_dest;
  logic [5:0]   r0_dest [10];
  logic [31:0]  int_head_select;
  logic [31:0]  fp_head_select;
  logic [31:0]  int_window_plane [8];
  logic [31:0]  fp_window_plane [8];
  logic [79:0]  int_next_tags;
  logic [79:0]  fp_next_tags;
  logic [7:0]   new_tag [10];
  logic [7:0]   resolved_tag [10][3];
  logic [9:0]   s1_has_dest;
  logic [9:0]   bypass_enable;

  // Classify the queue's destinations
  for (genvar lane = 0; lane < 10; lane++) begin : queue_lane
    assign queue_int_dest[lane] = queue_lane_valid[lane] & queue_uop[46*lane + 6] & ~queue_uop[46*lane + 5];
    assign queue_fp_dest[lane] = queue_lane_valid[lane] & queue_uop[46*lane + 6] & queue_uop[46*lane + 5];
    assign queue_branch_bit[lane] = queue_uop[46*lane + 21];
  end

  assign queue_branch = |(queue_lane_valid & queue_branch_bit);

  // R0 lanes with their pop offsets
  for (genvar lane = 0; lane < 10; lane++) begin : r0_lane
    logic [3:0]  int_before;
    logic [3:0]  fp_before;
    logic [3:0]  offset;
    logic        gated_clk;
    logic        lane_valid;
    logic [45:0] uop;
    logic [3:0]  offset_q;

    assign int_before = count_ones(queue_int_dest & 10'((1 << lane) - 1));
    assign fp_before = count_ones(queue_fp_dest & 10'((1 << lane) - 1));
    assign offset = queue_uop[46*lane + 5] ? fp_before : int_before;

    rename_clock_gate gate (
      .clk        (clk),
      .enable     (r0_take),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      lane_valid <= queue_lane_valid[lane];
      uop <= queue_uop[46*lane +: 46];
      offset_q <= offset;
    end

    assign r0_lane_valid[lane] = lane_valid;
    assign r0_uop[46*lane +: 46] = uop;
    assign r0_offset[lane] = offset_q;
  end

  // R0 group counts
  logic r0_group_clk;

  rename_clock_gate r0_group_gate (
    .clk        (clk),
    .enable     (r0_take),
    .test_enable(test_enable),
    .gated_clk  (r0_group_clk)
  );

  always_ff @(posedge r0_group_clk) begin
    int_pop_count <= count_ones(queue_int_dest);
    fp_pop_count <= count_ones(queue_fp_dest);
    r0_branch <= queue_branch;
  end

  // Decode the heads and slice the windows into bit planes
  assign int_head_select = 32'b1 << int_head;
  assign fp_head_select = 32'b1 << fp_head;

  for (genvar b = 0; b < 8; b++) begin : window_plane
    for (genvar p = 0; p < 32; p++) begin : window_position
      assign int_window_plane[b][p] = int_window_tag[8*p + b];
      assign fp_window_plane[b][p] = fp_window_tag[8*p + b];
    end
  end

  // Read the ten tags after each head
  for (genvar k = 0; k < 10; k++) begin : next_tag
    logic [31:0] int_position;
    logic [31:0] fp_position;

    for (genvar p = 0; p < 32; p++) begin : position
      assign int_position[p] = int_head_select[(p + 32 - k) % 32];
      assign fp_position[p] = fp_head_select[(p + 32 - k) % 32];
    end

    for (genvar b = 0; b < 8; b++) begin : next_bit
      assign int_next_tags[8*k + b] = |(int_position & int_window_plane[b]);
      assign fp_next_tags[8*k + b] = |(fp_position & fp_window_plane[b]);
    end
  end

  // Take new tags at the lane offsets
  for (genvar lane = 0; lane < 10; lane++) begin : tag_lane
    logic        fp;
    logic [15:0] int_choice;
    logic [15:0] fp_choice;

    assign r0_dest[lane] = r0_uop[46*lane +: 6];
    assign r0_has_dest[lane] = r0_lane_valid[lane] & r0_uop[46*lane + 6];
    assign fp = r0_uop[46*lane + 5];

    always_comb begin
      int_choice = 16'b0;
      fp_choice = 16'b0;
      for (int k = 0; k <= lane; k++) begin
        int_choice[k] = r0_has_dest[lane] & ~fp & (r0_offset[lane] == 4'(k));
        fp_choice[k] = r0_has_dest[lane] & fp & (r0_offset[lane] == 4'(k));
      end
    end

    assign new_tag[lane] = pick(int_choice, {48'b0, int_next_tags}) | pick(fp_choice, {48'b0, fp_next_tags});
  end

  // Mark the older group's second-half destinations for the bypass
  for (genvar lane = 0; lane < 10; lane++) begin : s1_destination
    assign s1_has_dest[lane] = s1_lane_valid[lane] & s1_uop[46*lane + 6];
    assign bypass_enable[lane] = s1_valid & s1_has_dest[lane];
  end

  // Read sources and old destination, then resolve against younger writers
  for (genvar lane = 0; lane < 10; lane++) begin : read_lane
    for (genvar field = 0; field < 3; field++) begin : read_field
      localparam int FIELD_BIT = (field == 0) ? 7 : (field == 1) ? 14 : 0;
      localparam int PORT = 3*lane + field;

      logic [5:0]   specifier;
      logic [15:0]  request;
      logic [127:0] candidate;

      assign specifier = r0_uop[46*lane + FIELD_BIT +: 6];
      assign read_specifier[6*PORT +: 6] = specifier;

      // Order candidates by age: map, older group's second half, older first-half lanes
      always_comb begin
        request = 16'b0;
        candidate = 128'b0;
        request[0] = 1'b1;
        candidate[7:0] = read_tag[8*PORT +: 8];
        for (int k = H; k < 10; k++) begin
          request[k - H + 1] = bypass_enable[k] & (s1_uop[46*k +: 6] == specifier);
          candidate[8*(k - H + 1) +: 8] = s1_new_tag[8*k +: 8];
        end
        if (lane < H) begin
          for (int j = 0; j < lane; j++) begin
            request[11 - H + j] = r0_has_dest[j] & (r0_dest[j] == specifier);
            candidate[8*(11 - H + j) +: 8] = new_tag[j];
          end
        end
      end

      assign resolved_tag[lane][field] = pick(youngest(request), candidate);
    end
  end

  // Write the first half into the map
  for (genvar lane = 0; lane < H; lane++) begin : first_write
    assign write_valid[lane] = r0_has_dest[lane];
    assign write_class[lane] = r0_uop[46*lane + 5];
    assign write_index[5*lane +: 5] = r0_uop[46*lane +: 5];
    assign write_tag[8*lane +: 8] = new_tag[lane];
  end

  // S1 lanes
  for (genvar lane = 0; lane < 10; lane++) begin : s1_lane
    logic        gated_clk;
    logic        lane_valid;
    logic [45:0] uop;
    logic [7:0]  allocated;
    logic [7:0]  source1;
    logic [7:0]  source2;
    logic [7:0]  previous;

    rename_clock_gate gate (
      .clk        (clk),
      .enable     (pop),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      lane_valid <= r0_lane_valid[lane];
      uop <= r0_uop[46*lane +: 46];
      allocated <= new_tag[lane];
      source1 <= resolved_tag[lane][0];
      source2 <= resolved_tag[lane][1];
      previous <= resolved_tag[lane][2];
    end

    assign s1_lane_valid[lane] = lane_valid;
    assign s1_uop[46*lane +: 46] = uop;
    assign s1_new_tag[8*lane +: 8] = allocated;
    assign s1_source1_tag[8*lane +: 8] = source1;
    assign s1_source2_tag[8*lane +: 8] = source2;
    assign s1_old_tag[8*lane +: 8] = previous;
  end

  // S1 group number
  logic s1_group_clk;

  rename_clock_gate s1_group_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(test_enable),
    .gated_clk  (s1_group_clk)
  );

  always_ff @(posedge s1_group_clk) begin
    s1_group <= alloc_group;
  end

endmodule
