// Uop queue

module rename_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         flush,
  input  logic         input_valid,
  input  logic [9:0]   input_lane_valid,
  input  logic [459:0] input_uop,
  output logic         queue_write,
  output logic [5:0]   queue_count,
  output logic         queue_valid,
  output logic [9:0]   queue_lane_valid,
  output logic [459:0] queue_uop,
  input  logic         r0_take
);

  logic [4:0] head_q;
  logic [4:0] tail_q;
  logic [5:0] count_q;
  logic       loaded_q;
  logic [4:0] read_slot;
  logic       read;
  logic [9:0] slot_lane_valid [32];
  logic       output_clk;

  assign queue_count = count_q;
  assign queue_valid = loaded_q;

  // Write nonempty groups only
  assign queue_write = input_valid & (|input_lane_valid) & ~flush & ~reset;

  // Read the next slot once it has been written
  // The output word is read ahead: at the edge R0 takes the head group, the slot after it
  // is read, so R0 can take one group per cycle.
  assign read_slot = r0_take ? head_q + 5'd1 : head_q;
  assign read      = ~flush & ~reset & (r0_take ? (count_q > 6'd1) : (~loaded_q & (count_q != 6'd0)));

  // Update pointers and count
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      head_q   <= '0;
      tail_q   <= '0;
      count_q  <= '0;
      loaded_q <= 1'b0;
    end else begin
      head_q   <= head_q + {4'd0, r0_take};
      tail_q   <= tail_q + {4'd0, queue_write};
      count_q  <= count_q + {5'd0, queue_write} - {5'd0, r0_take};
      loaded_q <= read | (loaded_q & ~r0_take);
    end
  end

  // Store lane valids per slot
  for (genvar slot = 0; slot < 32; slot++) begin : slot_bank
    logic       slot_clk;
    logic [9:0] lane_valid_q;

    // Size the slot number, because Icarus does not elaborate a bare genvar compared here
    rename_clock_gate slot_gate (
      .clk        (clk),
      .enable     (queue_write && tail_q == 5'(slot)),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      lane_valid_q <= input_lane_valid;
    end

    assign slot_lane_valid[slot] = lane_valid_q;
  end

  // Read lane valids beside the macros
  rename_clock_gate output_gate (
    .clk        (clk),
    .enable     (read | reset),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      queue_lane_valid <= '0;
    end else begin
      queue_lane_valid <= slot_lane_valid[read_slot];
    end
  end

  // Hold one lane per macro
  for (genvar lane = 0; lane < 10; lane++) begin : lane_bank
    rename_regfile_32x46 lane_regfile (
      .clk          (clk),
      .read_enable  (read),
      .read_address (read_slot),
      .read_data    (queue_uop[46*lane+45:46*lane]),
      .write_enable (queue_write & input_lane_valid[lane]),
      .write_address(tail_q),
      .write_data   (input_uop[46*lane+45:46*lane])
    );
  end

endmodule
