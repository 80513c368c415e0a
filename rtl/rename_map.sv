// Rename map table

module rename_map #(parameter int FIRST_HALF_LANES = 5) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [179:0] read_specifier,
  output logic [239:0] read_tag,
  input  logic         first_write,
  input  logic         second_write,
  input  logic [9:0]   write_valid,
  input  logic [9:0]   write_class,
  input  logic [49:0]  write_index,
  input  logic [79:0]  write_tag,
  input  logic         restore,
  input  logic [255:0] restore_int,
  input  logic [255:0] restore_fp,
  input  logic [9:0]   replay_valid,
  input  logic [9:0]   replay_class,
  input  logic [49:0]  replay_index,
  input  logic [79:0]  replay_tag,
  output logic [255:0] map_int,
  output logic [255:0] map_fp
);

  localparam int H = FIRST_HALF_LANES;

  logic [511:0] entries;
  logic [511:0] restore_value;
  logic         replaying;
  logic         first_go;
  logic         second_go;
  logic [9:0]   port_valid;
  logic [63:0]  port_decode [10];
  logic [7:0]   port_tag [10];
  logic [31:0]  int_plane [8];
  logic [31:0]  fp_plane [8];

  assign map_int = entries[255:0];
  assign map_fp = entries[511:256];
  assign restore_value = {restore_fp, restore_int};

  // Mask stage writes while a replay runs, so that the write priority comes from
  // registered inputs and pop or the DO load gate it only at the end. A replay
  // never meets a stage write.
  assign replaying = |replay_valid;
  assign first_go = first_write | replaying;
  assign second_go = second_write | replaying;

  // Merge replay into the lane write ports
  for (genvar lane = 0; lane < 10; lane++) begin : write_port
    logic [5:0] target;

    assign port_valid[lane] = replay_valid[lane] | (write_valid[lane] & ~replaying);
    assign target = replay_valid[lane] ? {replay_class[lane], replay_index[5*lane +: 5]} : {write_class[lane], write_index[5*lane +: 5]};
    assign port_tag[lane] = replay_valid[lane] ? replay_tag[8*lane +: 8] : write_tag[8*lane +: 8];
    assign port_decode[lane] = 64'b1 << target;
  end

  // Update one entry behind its own clock gate
  for (genvar e = 0; e < 64; e++) begin : entry
    logic [9:0]   hit;
    logic [H-1:0] first_hit;
    logic [9-H:0] second_hit;
    logic         first_any;
    logic         second_any;
    logic [9:0]   win;
    logic         restore_win;
    logic [7:0]   written;
    logic [7:0]   next;
    logic         enable;
    logic         gated_clk;
    logic [7:0]   value;

    for (genvar lane = 0; lane < 10; lane++) begin : port_hit
      assign hit[lane] = port_valid[lane] & port_decode[lane][e];
    end
    assign first_hit = hit[H-1:0];
    assign second_hit = hit[9:H];
    assign first_any = first_go & |first_hit;
    assign second_any = second_go & |second_hit;

    // Pick the youngest write: first half over second half, higher lane over lower
    for (genvar lane = 0; lane < H; lane++) begin : first_win
      assign win[lane] = first_hit[lane] & ~|({1'b0, first_hit} >> (lane + 1)) & first_go;
    end
    for (genvar lane = H; lane < 10; lane++) begin : second_win
      assign win[lane] = second_hit[lane - H] & ~|({1'b0, second_hit} >> (lane - H + 1)) & second_go & ~first_any;
    end
    assign restore_win = restore & ~first_any & ~second_any;

    // Combine the one-hot choices bit by bit
    for (genvar b = 0; b < 8; b++) begin : written_bit
      logic [10:0] plane;

      for (genvar lane = 0; lane < 10; lane++) begin : plane_lane
        assign plane[lane] = port_tag[lane][b];
      end
      assign plane[10] = restore_value[8*e + b];
      assign written[b] = |(plane & {restore_win, win});
    end

    // Register r of either class resets to tag r
    assign next = reset ? 8'(e % 32) : written;
    assign enable = first_any | second_any | restore | reset;

    rename_clock_gate gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= next;
    end

    assign entries[8*e +: 8] = value;
  end

  // Slice the map into bit planes for the read ports
  for (genvar b = 0; b < 8; b++) begin : read_plane
    for (genvar r = 0; r < 32; r++) begin : read_plane_register
      assign int_plane[b][r] = map_int[8*r + b];
      assign fp_plane[b][r] = map_fp[8*r + b];
    end
  end

  // Read 32-to-1 within the class with one-hot rows, then select the class
  for (genvar port = 0; port < 30; port++) begin : read_port
    logic [4:0]  index;
    logic        fp;
    logic [31:0] row;
    logic [31:0] int_row;
    logic [31:0] fp_row;

    assign index = read_specifier[6*port +: 5];
    assign fp = read_specifier[6*port + 5];
    assign row = 32'b1 << index;
    assign int_row = row & {32{~fp}};
    assign fp_row = row & {32{fp}};

    for (genvar b = 0; b < 8; b++) begin : read_bit
      assign read_tag[8*port + b] = |(int_row & int_plane[b]) | |(fp_row & fp_plane[b]);
    end
  end

endmodule
