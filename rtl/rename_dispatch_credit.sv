// Dispatch credit counter

module rename_dispatch_credit (
  input  logic       clk,
  input  logic       reset,
  input  logic       dispatch_take,
  input  logic       credit_return,
  output logic       credit_available,
  output logic [3:0] credit_count
);

  logic [3:0] count_next;

  // Spend on dispatch, return per credit cycle, saturate at 8
  always_comb begin
    count_next = credit_count;
    if (dispatch_take && !credit_return) begin
      count_next = credit_count - 4'd1;
    end else if (credit_return && !dispatch_take && credit_count != 4'd8) begin
      count_next = credit_count + 4'd1;
    end
  end

  // Keep the nonzero flag in its own flop for the dispatch path
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count     <= 4'd8;
      credit_available <= 1'b1;
    end else begin
      credit_count     <= count_next;
      credit_available <= count_next != 4'd0;
    end
  end

endmodule
