// Per-slot group state

module rename_slot_state (
  input  logic       clk,
  input  logic       test_enable,
  // group start, recorded when the group leaves R0
  input  logic       pop,
  input  logic [4:0] pop_slot,
  input  logic       previous_in_stage1,
  input  logic [9:0] int_head,
  input  logic [9:0] fp_head,
  // last surviving lane
  input  logic       dispatch_take,
  input  logic [4:0] dispatch_slot,
  input  logic [9:0] dispatch_lane_valid,
  input  logic       lower,
  input  logic [4:0] lower_slot,
  input  logic [3:0] lower_lane,
  // read ports
  input  logic [4:0] flush_slot,
  output logic [9:0] flush_int_head,
  output logic [9:0] flush_fp_head,
  output logic       flush_previous_in_stage1,
  input  logic [4:0] previous_slot,
  output logic [3:0] previous_last_lane,
  input  logic [4:0] retire_slot,
  output logic [3:0] retire_last_lane
);

  logic [9:0] int_head_slot [32];
  logic [9:0] fp_head_slot [32];
  logic       previous_in_stage1_slot [32];
  logic [3:0] last_lane_slot [32];
  logic [3:0] dispatch_last_lane;
  logic       lane_write;
  logic [4:0] lane_slot;
  logic [3:0] lane_value;

  // Find the highest valid lane
  always_comb begin
    dispatch_last_lane = 4'd0;
    for (int lane = 1; lane < 10; lane++) begin
      if (dispatch_lane_valid[lane]) begin
        dispatch_last_lane = 4'(lane);
      end
    end
  end

  // Merge dispatch and flush writes
  // A flush lowers the lane at F2, one edge after it emptied dispatch, so the two never meet.
  assign lane_write = dispatch_take | lower;
  assign lane_slot = lower ? lower_slot : dispatch_slot;
  assign lane_value = lower ? lower_lane : dispatch_last_lane;

  for (genvar slot = 0; slot < 32; slot++) begin : gen_slot
    logic       start_enable;
    logic       start_clk;
    logic       lane_enable;
    logic       lane_clk;
    logic [9:0] int_head_q;
    logic [9:0] fp_head_q;
    logic       previous_in_stage1_q;
    logic [3:0] last_lane_q;

    // Record the group start
    assign start_enable = pop & (pop_slot == 5'(slot));

    rename_clock_gate start_gate (
      .clk        (clk),
      .enable     (start_enable),
      .test_enable(test_enable),
      .gated_clk  (start_clk)
    );

    always_ff @(posedge start_clk) begin
      int_head_q <= int_head;
      fp_head_q <= fp_head;
      previous_in_stage1_q <= previous_in_stage1;
    end

    // Record the last surviving lane
    assign lane_enable = lane_write & (lane_slot == 5'(slot));

    rename_clock_gate lane_gate (
      .clk        (clk),
      .enable     (lane_enable),
      .test_enable(test_enable),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      last_lane_q <= lane_value;
    end

    assign int_head_slot[slot] = int_head_q;
    assign fp_head_slot[slot] = fp_head_q;
    assign previous_in_stage1_slot[slot] = previous_in_stage1_q;
    assign last_lane_slot[slot] = last_lane_q;
  end

  // Read the flushed group and the one before it
  assign flush_int_head = int_head_slot[flush_slot];
  assign flush_fp_head = fp_head_slot[flush_slot];
  assign flush_previous_in_stage1 = previous_in_stage1_slot[flush_slot];
  assign previous_last_lane = last_lane_slot[previous_slot];

  // Read the oldest group in flight
  assign retire_last_lane = last_lane_slot[retire_slot];

endmodule
