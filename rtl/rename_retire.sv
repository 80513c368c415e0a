// Retire and old-tag release

module rename_retire (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [1:0]  retire_count,
  input  logic        log_busy,
  output logic        retire_read,
  output logic [5:0]  retire_group,
  output logic [5:0]  pending_retire,
  input  logic [3:0]  last_lane,
  input  logic [9:0]  log_dest_valid,
  input  logic [9:0]  log_dest_class,
  input  logic [79:0] log_old_tag,
  output logic [9:0]  int_free_valid,
  output logic [79:0] int_free_tag,
  output logic [9:0]  fp_free_valid,
  output logic [79:0] fp_free_tag
);

  logic       freeing;
  logic       survivor_clk;
  logic [9:0] surviving_lanes;
  logic [9:0] freed_lanes;

  // Read the oldest retired group when recovery leaves the port free
  assign retire_read = (pending_retire != 6'd0) & ~log_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_retire <= 6'd0;
      retire_group <= 6'd0;
      freeing <= 1'b0;
    end else begin
      pending_retire <= pending_retire + 6'(retire_count) - 6'(retire_read);
      retire_group <= retire_group + 6'(retire_read);
      freeing <= retire_read;
    end
  end

  // Hold the surviving lanes of the group being read
  rename_clock_gate survivor_gate (
    .clk        (clk),
    .enable     (retire_read),
    .test_enable(test_enable),
    .gated_clk  (survivor_clk)
  );

  always_ff @(posedge survivor_clk) begin
    surviving_lanes <= 10'h3ff >> (4'd9 - last_lane);
  end

  // Release old tags in lane order
  assign freed_lanes = {10{freeing}} & surviving_lanes & log_dest_valid;
  assign int_free_valid = freed_lanes & ~log_dest_class;
  assign fp_free_valid = freed_lanes & log_dest_class;
  assign int_free_tag = log_old_tag;
  assign fp_free_tag = log_old_tag;

endmodule
