// Decode input register

module rename_decode_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         flush,
  input  logic         fill_done,
  input  logic         decode_valid,
  input  logic [9:0]   decode_lane_valid,
  input  logic [459:0] decode_uop,
  output logic         decode_ready,
  input  logic [5:0]   queue_count,
  input  logic         queue_write,
  input  logic         r0_take,
  output logic         input_valid,
  output logic [9:0]   input_lane_valid,
  output logic [459:0] input_uop,
  output logic         decode_stall
);

  logic       ready_q;
  logic       valid_q;
  logic       offered_q;
  logic       data_clk;
  logic [5:0] reserved;
  logic       room_hold;
  logic       room_take;
  logic       ready_next;

  assign decode_ready = ready_q & ~reset;

  // Register the handshake
  always_ff @(posedge clk) begin
    valid_q   <= decode_valid;
    offered_q <= decode_ready;
  end

  assign input_valid  = valid_q & offered_q;
  assign decode_stall = valid_q & ~offered_q;

  // Capture the group while ready
  rename_clock_gate data_gate (
    .clk        (clk),
    .enable     (decode_ready),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    input_lane_valid <= decode_lane_valid;
    input_uop        <= decode_uop;
  end

  // Count slots the queue may need by the next write
  // decode_valid is seen only a cycle late, so every cycle with decode_ready high
  // is counted as an accepted group.
  assign reserved  = queue_count + {5'd0, queue_write} + {5'd0, decode_ready};
  assign room_hold = reserved <= 6'd31;
  assign room_take = reserved <= 6'd32;

  // Offer the next cycle
  assign ready_next = fill_done & (flush | (r0_take ? room_take : room_hold));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

endmodule
