// Four-state reset bench

`timescale 1ns/1ps

module rename_fourstate_tb;

  import fourstate_watch::*;

  localparam int EdgeLimit = 1500;

  logic         core_clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         decode_valid = 1'b0;
  logic [9:0]   decode_lane_valid = '0;
  logic [459:0] decode_uop = '0;
  logic         decode_ready;
  logic         dispatch_valid;
  logic [9:0]   dispatch_lane_valid;
  logic [779:0] dispatch_uop;
  logic         dispatch_credit = 1'b0;
  logic [1:0]   retire_count = '0;
  logic         flush_valid = 1'b0;
  logic [5:0]   flush_checkpoint = '0;
  logic [3:0]   flush_lane = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rename dut (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .decode_valid       (decode_valid),
    .decode_lane_valid  (decode_lane_valid),
    .decode_uop         (decode_uop),
    .decode_ready       (decode_ready),
    .dispatch_valid     (dispatch_valid),
    .dispatch_lane_valid(dispatch_lane_valid),
    .dispatch_uop       (dispatch_uop),
    .dispatch_credit    (dispatch_credit),
    .retire_count       (retire_count),
    .flush_valid        (flush_valid),
    .flush_checkpoint   (flush_checkpoint),
    .flush_lane         (flush_lane),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Run the core clock at 800 MHz
  always #0.625 core_clk = ~core_clk;

  int          edge_count = 0;
  int          reset_edge = -1;
  int          release_edge = -1;
  string       phase = "";
  int          phase_edges = 0;
  int          phase_errors = 0;
  int          passed = 0;
  int          failed = 0;
  int          enables_seen = 0;
  int          groups_taken = 0;
  int          groups_dispatched = 0;
  int          credits_owed = 0;
  bit          request_write = 0;
  bit          request_checked = 0;
  logic [31:0] request_expected = '0;
  bit          acked = 0;
  logic [31:0] acked_data = '0;

  function automatic bit unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  function automatic void error(string text);
    phase_errors++;
    if (phase_errors <= 8) begin
      $display("fourstate: error at edge %0d (%s): %s", edge_count + 1, phase, text);
    end
  endfunction

  // Check the values that the coming edge samples
  function automatic void check_outputs();
    logic [77:0] bits;
    phase_edges++;
    if (unknown(decode_ready)) begin
      error($sformatf("decode_ready is %b", decode_ready));
    end
    if (unknown(dispatch_valid)) begin
      error($sformatf("dispatch_valid is %b", dispatch_valid));
    end
    if (unknown(reg_ack)) begin
      error($sformatf("reg_ack is %b", reg_ack));
    end
    if (unknown(^scan_out)) begin
      error($sformatf("scan_out is %b", scan_out));
    end
    if (unknown_enables != enables_seen) begin
      error($sformatf("%0d clock gates saw an unknown enable", unknown_enables - enables_seen));
      enables_seen = unknown_enables;
    end

    // Check dispatched lanes and their tags
    if (dispatch_valid === 1'b1) begin
      if (unknown(^dispatch_lane_valid)) begin
        error($sformatf("dispatch_lane_valid is %b while dispatch_valid is high", dispatch_lane_valid));
      end
      for (int lane = 0; lane < 10; lane++) begin
        bits = dispatch_uop[78*lane +: 78];
        if (dispatch_lane_valid[lane] === 1'b1) begin
          if (unknown(^bits[53:0]) || (bits[13] && unknown(^bits[61:54])) || (bits[20] && unknown(^bits[69:62]))
              || (bits[6] && unknown(^bits[77:70]))) begin
            error($sformatf("lane %0d dispatched with unknown bits: %h", lane, bits));
          end
        end
      end
    end

    // Check read data at the acknowledge
    if (reg_ack === 1'b1) begin
      acked = 1;
      acked_data = reg_rdata;
      if (!request_write && unknown(^reg_rdata)) begin
        error($sformatf("reg_rdata is %h for a read of 0x%h", reg_rdata, reg_addr));
      end else if (!request_write && request_checked && reg_rdata !== request_expected) begin
        error($sformatf("register 0x%h reads 0x%h, expected 0x%h", reg_addr, reg_rdata, request_expected));
      end
    end
  endfunction

  // Advance one cycle: account for the edge, then look at the outputs in the middle of the next cycle
  task automatic cycle();
    bit taken;
    bit dispatched;
    taken = decode_valid && decode_ready === 1'b1;
    dispatched = dispatch_valid === 1'b1;
    arm(reset_edge >= 0 && edge_count + 1 >= reset_edge + 2);

    @(posedge core_clk);
    edge_count++;
    if (core_rst === 1'b1 && reset_edge < 0) begin
      reset_edge = edge_count;
    end
    if (core_rst === 1'b0 && reset_edge >= 0 && release_edge < 0) begin
      release_edge = edge_count;
    end
    if (taken) begin
      groups_taken++;
    end
    if (dispatched) begin
      groups_dispatched++;
      credits_owed++;
    end

    @(negedge core_clk);
    if (reset_edge >= 0 && edge_count >= reset_edge + 1) begin
      check_outputs();
    end
    if (edge_count > EdgeLimit) begin
      error("edge limit reached");
      end_phase();
      finish();
    end

    // Return one credit per dispatched group
    dispatch_credit = credits_owed > 0;
    if (credits_owed > 0) begin
      credits_owed--;
    end
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      cycle();
    end
  endtask

  function automatic void begin_phase(string name);
    phase = name;
    phase_edges = 0;
    phase_errors = 0;
    $display("fourstate: %s", name);
  endfunction

  function automatic void end_phase();
    if (phase_errors == 0) begin
      passed++;
      $display("fourstate: PASS %s (%0d edges checked)", phase, phase_edges);
    end else begin
      failed++;
      $display("fourstate: FAIL %s (%0d errors in %0d edges)", phase, phase_errors, phase_edges);
    end
  endfunction

  task automatic finish();
    $display("fourstate: bench done, %0d phases passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Make one request and hold it until the acknowledge
  task automatic register_access(bit write, logic [7:0] address, bit checked, logic [31:0] expected);
    int limit;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = 32'hFFFF_FFFF;
    request_write = write;
    request_checked = checked;
    request_expected = expected;
    acked = 0;
    limit = 40;
    while (!acked && limit > 0) begin
      cycle();
      limit--;
    end
    if (!acked) begin
      error($sformatf("no reg_ack for 0x%h", address));
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // Read every listed register, with the reset values where asked
  task automatic read_registers(bit after_reset);
    for (int word = 0; word < 16; word++) begin
      register_access(0, 8'(word), after_reset, 32'h0302_0100 + 32'(word % 8) * 32'h0404_0404);
    end
    for (int c = 0; c < 2; c++) begin
      register_access(0, 8'h10 + 8'(8 * c), after_reset, 32'h000);
      register_access(0, 8'h11 + 8'(8 * c), after_reset, 32'h0E0);
      register_access(0, 8'h12 + 8'(8 * c), after_reset, 32'h0E0);
      register_access(0, 8'h13 + 8'(8 * c), after_reset, 32'h020);
      register_access(0, 8'h14 + 8'(8 * c), after_reset, 32'h000);
    end
    for (int address = 8'h20; address <= 8'h23; address++) begin
      register_access(0, 8'(address), after_reset, address == 8'h23 ? 32'd8 : 32'd0);
    end
    for (int address = 8'h28; address <= 8'h2E; address++) begin
      register_access(0, 8'(address), after_reset, 32'd0);
    end
  endtask

  // Build a full group: lane i writes a register of class i mod 2, reads two, lane 0 holds a branch
  function automatic logic [459:0] make_group(int serial);
    logic [459:0] uop;
    logic [45:0]  lane_uop;
    for (int lane = 0; lane < 10; lane++) begin
      lane_uop = '0;
      lane_uop[4:0] = 5'(3 * lane + serial);
      lane_uop[5] = 1'(lane);
      lane_uop[6] = 1'b1;
      lane_uop[11:7] = 5'(lane + serial);
      lane_uop[12] = 1'(lane);
      lane_uop[13] = 1'b1;
      lane_uop[18:14] = 5'(lane + 7);
      lane_uop[19] = 1'(lane + 1);
      lane_uop[20] = lane != 4;
      lane_uop[21] = lane == 0;
      lane_uop[45:22] = {16'(serial), 8'(lane)};
      uop[46*lane +: 46] = lane_uop;
    end
    return uop;
  endfunction

  // Hand over groups back to back, then wait for their dispatch
  task automatic send_groups(int first_serial, int count);
    int target_taken;
    int target_dispatched;
    int limit;
    target_taken = groups_taken + count;
    target_dispatched = groups_dispatched + count;
    limit = 200;
    while (groups_taken < target_taken && limit > 0) begin
      decode_valid = 1'b1;
      decode_lane_valid = '1;
      decode_uop = make_group(first_serial + groups_taken + count - target_taken);
      cycle();
      limit--;
    end
    decode_valid = 1'b0;
    decode_lane_valid = '0;
    decode_uop = '0;
    while (groups_dispatched < target_dispatched && limit > 0) begin
      cycle();
      limit--;
    end
    if (groups_dispatched < target_dispatched) begin
      error($sformatf("%0d of %0d groups dispatched", count - (target_dispatched - groups_dispatched), count));
    end
  endtask

  task automatic flush_group(int number, int lane);
    flush_valid = 1'b1;
    flush_checkpoint = 6'(number);
    flush_lane = 4'(lane);
    cycle();
    flush_valid = 1'b0;
    flush_checkpoint = '0;
    flush_lane = '0;
  endtask

  task automatic retire_groups(int count);
    retire_count = 2'(count);
    cycle();
    retire_count = '0;
  endtask

  initial begin
    $display("fourstate: every flop and macro word starts unknown");

    begin_phase("reset held for four edges");
    run_cycles(4);
    core_rst = 1'b0;
    end_phase();

    begin_phase("ring fill");
    while (decode_ready !== 1'b1 && edge_count < release_edge + 30) begin
      cycle();
    end
    if (decode_ready !== 1'b1) begin
      error("decode_ready never rose after the ring fill");
    end
    end_phase();

    begin_phase("register reads after reset");
    read_registers(1);
    end_phase();

    // Groups 0 to 5 are dispatched and 3 to 5 discarded by the flush of group 2 at lane 3
    begin_phase("six groups");
    send_groups(0, 6);
    end_phase();

    begin_phase("flush of group 2 at lane 3");
    flush_group(2, 3);
    run_cycles(12);
    end_phase();

    begin_phase("three correct-path groups and retire");
    retire_groups(3);
    send_groups(6, 3);
    run_cycles(4);
    retire_groups(3);
    run_cycles(12);
    end_phase();

    begin_phase("register reads and a counter clear after traffic");
    read_registers(0);
    register_access(1, 8'h28, 0, '0);
    register_access(0, 8'h28, 1, 32'd0);
    register_access(0, 8'h21, 1, 32'd0);
    register_access(0, 8'h23, 1, 32'd8);
    end_phase();

    begin_phase("idle");
    run_cycles(20);
    end_phase();

    finish();
  end

endmodule
