// Register port and event counters

module rename_register_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         fill_done,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  output logic         ack,
  output logic [31:0]  read_data,
  input  logic [255:0] map_int,
  input  logic [255:0] map_fp,
  input  logic [9:0]   int_head,
  input  logic [9:0]   int_tail,
  input  logic [5:0]   int_window_count,
  input  logic [4:0]   int_staging_count,
  input  logic [9:0]   fp_head,
  input  logic [9:0]   fp_tail,
  input  logic [5:0]   fp_window_count,
  input  logic [4:0]   fp_staging_count,
  input  logic [5:0]   queue_count,
  input  logic [5:0]   inflight_count,
  input  logic [5:0]   pending_retire,
  input  logic [3:0]   credit_count,
  input  logic         dispatch_take,
  input  logic         stall_int_tags,
  input  logic         stall_fp_tags,
  input  logic         stall_inflight,
  input  logic         stall_downstream,
  input  logic         recovery_hold,
  input  logic         decode_stall
);

  logic        filled_q;
  logic        open_q;
  logic        ack_q;
  logic        ack_late_q;
  logic        access;
  logic [31:0] selected;
  logic        data_clk;
  logic [5:0]  events_q;
  logic        reset_late_q;
  logic [6:0]  events;
  logic [6:0]  clear;
  logic [31:0] counter [7];

  // Open the port a cycle after decode opens
  always_ff @(posedge clk) begin
    if (reset) begin
      filled_q <= 1'b0;
      open_q   <= 1'b0;
    end else begin
      filled_q <= fill_done;
      open_q   <= filled_q;
    end
  end

  // Serve a request once
  // The requester still holds the request for two edges after the ack edge, so those
  // two samples are ignored.
  assign access = request & open_q & ~ack_q & ~ack_late_q & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_q      <= 1'b0;
      ack_late_q <= 1'b0;
    end else begin
      ack_q      <= access;
      ack_late_q <= ack_q;
    end
  end

  assign ack = ack_q & ~reset;

  // Select the addressed register
  always_comb begin
    selected = '0;
    if (address[7:4] == 4'h0) begin
      selected = address[3] ? map_fp[32*address[2:0]+:32] : map_int[32*address[2:0]+:32];
    end else begin
      case (address)
        8'h10:   selected = {22'd0, int_head};
        8'h11:   selected = {22'd0, int_tail};
        8'h12:   selected = {22'd0, int_tail - int_head};
        8'h13:   selected = {26'd0, int_window_count};
        8'h14:   selected = {27'd0, int_staging_count};
        8'h18:   selected = {22'd0, fp_head};
        8'h19:   selected = {22'd0, fp_tail};
        8'h1a:   selected = {22'd0, fp_tail - fp_head};
        8'h1b:   selected = {26'd0, fp_window_count};
        8'h1c:   selected = {27'd0, fp_staging_count};
        8'h20:   selected = {26'd0, queue_count};
        8'h21:   selected = {26'd0, inflight_count};
        8'h22:   selected = {26'd0, pending_retire};
        8'h23:   selected = {28'd0, credit_count};
        8'h28:   selected = counter[0];
        8'h29:   selected = counter[1];
        8'h2a:   selected = counter[2];
        8'h2b:   selected = counter[3];
        8'h2c:   selected = counter[4];
        8'h2d:   selected = counter[5];
        8'h2e:   selected = counter[6];
        default: selected = '0;
      endcase
    end
  end

  // Load read data at the access edge
  rename_clock_gate data_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= selected;
  end

  // Register the event conditions
  // Every counter lags its condition by one edge. The decode stall arrives a cycle
  // late already, so registering the others keeps all counters in step.
  // No condition of a cycle in which reset is high is counted: the registered
  // conditions are cleared at every edge that samples reset high, and the decode
  // stall, registered from the ports without reset, is masked for the edge after.
  always_ff @(posedge clk) begin
    if (reset) begin
      events_q <= '0;
    end else begin
      events_q <= {recovery_hold, stall_downstream, stall_inflight, stall_fp_tags, stall_int_tags, dispatch_take};
    end
    reset_late_q <= reset;
  end

  assign events = {events_q[5], decode_stall & ~reset_late_q, events_q[4:0]};

  // Count events, clear on write
  for (genvar index = 0; index < 7; index++) begin : counter_bank
    logic        counter_clk;
    logic [31:0] count_q;

    assign clear[index] = access & write & (address == 8'h28 + 8'(index));

    rename_clock_gate counter_gate (
      .clk        (clk),
      .enable     (reset | clear[index] | events[index]),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset || clear[index]) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counter[index] = count_q;
  end

endmodule
