// Group numbering and flight count

module rename_group_count (
  input  logic       clk,
  input  logic       reset,
  input  logic       pop,
  input  logic       flush,
  input  logic [5:0] flush_group,
  input  logic       retire_read,
  input  logic [5:0] retire_group,
  output logic [5:0] alloc_group,
  output logic [5:0] inflight_count,
  output logic       inflight_full
);

  logic [5:0] next_alloc_group;
  logic [5:0] kept_groups;
  logic [5:0] next_inflight_count;

  // Number the next group
  assign next_alloc_group = flush ? flush_group + 6'd1 : alloc_group + 6'(pop);

  // Count groups in flight
  // A flush keeps the groups from the oldest unread one up to the flushed one. Retire never reads
  // at the flush edge, so the oldest unread group does not move there.
  assign kept_groups = flush_group + 6'd1 - retire_group;
  assign next_inflight_count = flush ? kept_groups : inflight_count + 6'(pop) - 6'(retire_read);

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_group <= 6'd0;
      inflight_count <= 6'd0;
      inflight_full <= 1'b0;
    end else begin
      alloc_group <= next_alloc_group;
      inflight_count <= next_inflight_count;
      inflight_full <= next_inflight_count >= 6'd31;
    end
  end

endmodule
