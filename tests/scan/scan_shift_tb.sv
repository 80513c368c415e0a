// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  localparam int Chains = 16;
  localparam int MaxLength = 512;
  localparam int Cycles = 2 * MaxLength + 64;

  logic         core_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic [15:0]  expected_length [Chains];
  logic         sent [Chains][Cycles];
  logic         seen [Chains][Cycles];
  int           cycles;
  int           misses = 0;

  // Hold every functional input low and the scan enable high
  rename dut (
    .core_clk(core_clk), .core_rst(1'b0),
    .decode_valid(1'b0), .decode_lane_valid(10'b0), .decode_uop(460'b0), .decode_ready(),
    .dispatch_valid(), .dispatch_lane_valid(), .dispatch_uop(), .dispatch_credit(1'b0),
    .retire_count(2'b0),
    .flush_valid(1'b0), .flush_checkpoint(6'b0), .flush_lane(4'b0),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'b0), .reg_wdata(32'b0), .reg_ack(), .reg_rdata(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #5 core_clk = ~core_clk;

  initial begin
    int longest;
    int seed;
    $readmemh("chain_lengths.hex", expected_length);
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (expected_length[chain] === 'x || expected_length[chain] == 0 || expected_length[chain] > MaxLength) begin
        $display("scan_shift: FAIL chain %0d has no usable expected length", chain);
        $finish;
      end
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    cycles = 2 * longest + 64;
    $display("scan_shift: shifting %0d cycles, longest chain %0d flops", cycles, longest);

    // Shift a random pattern through every chain
    // The bit sent at edge t leaves chain c after that edge plus length - 1 more, inverted once per flop.
    seed = 20;
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        sent[chain][t] = $random(seed);
        scan_in[chain] = sent[chain][t];
      end
      @(posedge core_clk);
      #1;
      for (int chain = 0; chain < Chains; chain++) seen[chain][t] = scan_out[chain];
      if (t % 200 == 0) $display("scan_shift: cycle %0d", t);
    end

    // Find each chain's delay and polarity
    for (int chain = 0; chain < Chains; chain++) begin
      int chain_length;
      int found_length;
      int found_inversion;
      int match_count;
      chain_length = expected_length[chain];
      found_length = -1;
      found_inversion = -1;
      match_count = 0;
      for (int delay = 1; delay <= cycles - 32; delay++) begin
        for (int inversion = 0; inversion < 2; inversion++) begin
          logic flip;
          logic good;
          flip = (inversion == 1);
          good = 1'b1;
          for (int t = delay - 1; t < cycles; t++) begin
            if (seen[chain][t] !== (sent[chain][t - delay + 1] ^ flip)) good = 1'b0;
          end
          if (good) begin
            found_length = delay;
            found_inversion = inversion;
            match_count++;
          end
        end
      end
      if (match_count == 1 && found_length == chain_length && found_inversion == chain_length % 2) begin
        $display("scan_shift: PASS chain %0d, %0d flops, %0s", chain, found_length,
                 found_inversion ? "inverted" : "not inverted");
      end else if (match_count == 0) begin
        $display("scan_shift: FAIL chain %0d, no delay and polarity match scan_out (expected %0d flops)",
                 chain, chain_length);
        misses++;
      end else begin
        $display("scan_shift: FAIL chain %0d, %0d flops %0s found, %0d flops %0s expected (%0d matches)",
                 chain, found_length, found_inversion ? "inverted" : "not inverted",
                 chain_length, chain_length % 2 ? "inverted" : "not inverted", match_count);
        misses++;
      end
    end
    $display("scan_shift: %0d of %0d chains failed", misses, Chains);
    $display("scan_shift: bench done");
    $finish;
  end
endmodule
