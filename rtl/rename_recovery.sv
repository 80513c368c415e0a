// Flush recovery sequencer

module rename_recovery #(parameter int FIRST_HALF_LANES = 5) (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       flush,
  input  logic [4:0] flush_slot,
  input  logic [3:0] flush_lane,
  // per-slot state of the flushed group and the one before it
  output logic [4:0] previous_slot,
  input  logic [9:0] group_int_head,
  input  logic [9:0] group_fp_head,
  input  logic       group_previous_in_stage1,
  input  logic [3:0] previous_last_lane,
  // log read port
  output logic       log_read,
  output logic [4:0] log_read_slot,
  output logic       log_busy,
  input  logic [9:0] log_dest_valid,
  input  logic [9:0] log_dest_class,
  // map and free-list repair
  output logic       restore,
  output logic [9:0] replay_valid,
  output logic       recovery_hold,
  output logic       head_restore,
  output logic [9:0] int_restore_head,
  output logic [9:0] fp_restore_head,
  output logic       lower,
  output logic [4:0] lower_slot,
  output logic [3:0] lower_lane
);

  localparam logic [9:0] FIRST_HALF_MASK = 10'((1 << FIRST_HALF_LANES) - 1);
  localparam logic [9:0] SECOND_HALF_MASK = ~FIRST_HALF_MASK;

  logic       restore_step;
  logic       first_half_step;
  logic       second_half_step;
  logic       recovery_clk;
  logic [4:0] recovery_slot;
  logic [3:0] recovery_lane;
  logic [9:0] surviving_lanes;
  logic [9:0] saved_int_head;
  logic [9:0] saved_fp_head;
  logic [9:0] previous_surviving;
  logic [9:0] previous_lanes;
  logic       replay_enable;
  logic       replay_clk;
  logic [9:0] replay_lanes;
  logic [9:0] int_taken;
  logic [9:0] fp_taken;
  logic [3:0] int_taken_count;
  logic [3:0] fp_taken_count;

  // Step through F2 to F4
  // A flush restarts the sequence at every edge where the flush register is high. The step
  // outputs below are masked with it, so the recovery in progress takes no further step.
  always_ff @(posedge clk) begin
    if (reset) begin
      restore_step <= 1'b0;
      first_half_step <= 1'b0;
      second_half_step <= 1'b0;
      recovery_hold <= 1'b0;
    end else begin
      restore_step <= flush;
      first_half_step <= restore_step & ~flush;
      second_half_step <= first_half_step;
      recovery_hold <= flush | restore_step | first_half_step;
    end
  end

  // Capture the flushed group at F1
  rename_clock_gate recovery_gate (
    .clk        (clk),
    .enable     (flush),
    .test_enable(test_enable),
    .gated_clk  (recovery_clk)
  );

  always_ff @(posedge recovery_clk) begin
    recovery_slot <= flush_slot;
    recovery_lane <= flush_lane;
    surviving_lanes <= 10'h3ff >> (4'd9 - flush_lane);
    saved_int_head <= group_int_head;
    saved_fp_head <= group_fp_head;
  end

  // Select the replay lanes of the next step
  assign previous_slot = flush_slot - 5'd1;
  assign previous_surviving = 10'h3ff >> (4'd9 - previous_last_lane);
  assign previous_lanes = group_previous_in_stage1 ? previous_surviving & SECOND_HALF_MASK : 10'd0;
  assign replay_enable = reset | flush | restore_step | first_half_step | second_half_step;

  rename_clock_gate replay_gate (
    .clk        (clk),
    .enable     (replay_enable),
    .test_enable(test_enable),
    .gated_clk  (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    if (reset) begin
      replay_lanes <= 10'd0;
    end else if (flush) begin
      replay_lanes <= previous_lanes;
    end else if (restore_step) begin
      replay_lanes <= surviving_lanes & FIRST_HALF_MASK;
    end else if (first_half_step) begin
      replay_lanes <= surviving_lanes & SECOND_HALF_MASK;
    end else begin
      replay_lanes <= 10'd0;
    end
  end

  // Read log word g-1 at F1 and g at F2
  // The port stays idle at F3 so that word g is still on the outputs for the replay at F4.
  assign log_read = flush | restore_step;
  assign log_read_slot = flush ? previous_slot : recovery_slot;
  assign log_busy = flush | restore_step | first_half_step;

  // Drive the map writes
  assign restore = restore_step & ~flush;
  assign replay_valid = replay_lanes & log_dest_valid & {10{~flush}};

  // Lower the last surviving lane at F2
  assign lower = restore_step & ~flush;
  assign lower_slot = recovery_slot;
  assign lower_lane = recovery_lane;

  // Count the tags taken by the surviving lanes
  assign int_taken = surviving_lanes & log_dest_valid & ~log_dest_class;
  assign fp_taken = surviving_lanes & log_dest_valid & log_dest_class;

  always_comb begin
    int_taken_count = 4'd0;
    fp_taken_count = 4'd0;
    for (int lane = 0; lane < 10; lane++) begin
      int_taken_count = int_taken_count + 4'(int_taken[lane]);
      fp_taken_count = fp_taken_count + 4'(fp_taken[lane]);
    end
  end

  // Return the heads at F3
  assign head_restore = first_half_step & ~flush;
  assign int_restore_head = saved_int_head + 10'(int_taken_count);
  assign fp_restore_head = saved_fp_head + 10'(fp_taken_count);

endmodule
