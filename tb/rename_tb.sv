// Seacoast-REN top-level testbench

`timescale 1ns/1ps

module rename_tb;

  import rename_model_pkg::*;

  localparam int Always = 0;
  localparam int WhenQuiet = 1;
  localparam int Unchecked = 2;

  localparam int Prompt = 0;
  localparam int Hold = 1;
  localparam int RandomDelay = 2;
  localparam int Trickle = 3;
  localparam int RandomCount = 4;

  localparam longint Never = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int ErrorLimit = 30;

  // Design ports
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
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .decode_valid        (decode_valid),
    .decode_lane_valid   (decode_lane_valid),
    .decode_uop          (decode_uop),
    .decode_ready        (decode_ready),
    .dispatch_valid      (dispatch_valid),
    .dispatch_lane_valid (dispatch_lane_valid),
    .dispatch_uop        (dispatch_uop),
    .dispatch_credit     (dispatch_credit),
    .retire_count        (retire_count),
    .flush_valid         (flush_valid),
    .flush_checkpoint    (flush_checkpoint),
    .flush_lane          (flush_lane),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Run settings
  string  test_name = "";
  int     seed_value = 1;
  real    period_ns = 1.25;
  longint tick_limit = 40000;

  // Drive the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // Bench state
  rename_model model = new();
  int          errors = 0;
  longint      edge_now = 0;
  bit          checks_on = 0;
  bit          reset_intent = 1;
  bit          reset_previous = 1;
  bit          reset_previous2 = 1;
  bit          credit_previous = 0;
  bit          dispatch_previous = 0;
  int          flush_count = 0;
  int          restart_count = 0;
  int          reset_count = 0;
  int          retired_groups = 0;
  longint      reset_rise_edge = -1;
  longint      reset_fall_edge = -1;
  longint      port_open_edge = Never;
  longint      first_accept_after_reset = -1;
  longint      last_activity_edge = 0;
  int          retire_backlog = 0;
  longint      last_flush_edge = -100;
  longint      flush_measure_edge = -1;
  int          flush_head_offset [2];
  bit          flush_ring_full = 0;
  int          flush_latencies [$];
  bit          record_decode_latency = 0;
  bit          report_flush_latency = 0;
  int          decode_latencies [$];
  int          dispatch_counter = 0;
  int          dispatched_groups = 0;
  longint      accepted_groups = 0;
  longint      last_dispatch_edge = -1;
  int          highest_serial_dispatched = -1;
  bit          serial_dispatched [int];
  int          count_from_serial = -1;
  int          counted_groups = 0;
  int          stall_ticks = 0;
  bit          count_decode_stalls = 0;
  int          decode_stall_cycles = 0;

  // Throughput window
  int          measure_first_serial = -1;
  int          measure_last_serial = -1;
  longint      measure_edges [$];
  int          measure_uops [$];

  // Outputs seen in the cycle before the coming edge
  logic         seen_decode_ready;
  logic         seen_dispatch_valid;
  logic [9:0]   seen_lane_valid;
  logic [779:0] seen_uop;
  logic         seen_reg_ack;
  logic [31:0]  seen_rdata;

  // Random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % unsigned'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= ErrorLimit) begin
      $display("BENCH FAIL edge %0d: %s", edge_now, text);
    end
  endfunction

  // Group generator
  int         lane_percent = 100;
  int         zero_group_percent = 0;
  int         destination_percent = 90;
  int         class_mode = 0;
  int         fp_percent = 40;
  int         source_percent = 70;
  int         dependency_percent = 50;
  int         branch_percent = 10;
  bit         branch_every_group = 0;
  int         register_span = 32;
  int         serial_next = 0;
  logic [5:0] recent [$];

  function automatic logic [6:0] make_source(int group_fp_percent);
    logic [5:0] register;
    if (recent.size() > 0 && chance(dependency_percent)) begin
      register = recent[random_below(recent.size())];
    end else begin
      register = {chance(group_fp_percent), 5'(random_below(register_span))};
    end
    return {chance(source_percent), register};
  endfunction

  function automatic logic [45:0] make_uop(int serial, int lane, int group_fp_percent);
    logic [45:0] uop;
    logic [6:0]  source;
    uop = {14'(random_word()), random_word()};
    uop[4:0] = 5'(random_below(register_span));
    uop[5] = chance(group_fp_percent);
    uop[6] = chance(destination_percent);
    source = make_source(group_fp_percent);
    uop[13:7] = {source[6], source[5], source[4:0]};
    source = make_source(group_fp_percent);
    uop[20:14] = {source[6], source[5], source[4:0]};
    uop[21] = chance(branch_percent);
    uop[45:22] = {16'(serial), 4'(lane), 4'(random_word())};
    return uop;
  endfunction

  function automatic decode_group_t blank_group();
    decode_group_t group;
    group.serial = serial_next;
    serial_next++;
    group.accept_edge = -1;
    group.lane_valid = '0;
    for (int lane = 0; lane < Lanes; lane++) begin
      group.uop[lane] = make_uop(group.serial, lane, 50);
    end
    return group;
  endfunction

  function automatic decode_group_t make_group();
    decode_group_t group;
    int            group_fp_percent;
    int            lanes [$];
    group = blank_group();
    if (!chance(zero_group_percent)) begin
      for (int lane = 0; lane < Lanes; lane++) begin
        group.lane_valid[lane] = chance(lane_percent);
      end
    end
    group_fp_percent = fp_percent;
    if (class_mode == 1) begin
      case (random_below(3))
        0: group_fp_percent = 0;
        1: group_fp_percent = 100;
        default: group_fp_percent = fp_percent;
      endcase
    end
    for (int lane = 0; lane < Lanes; lane++) begin
      group.uop[lane] = make_uop(group.serial, lane, group_fp_percent);
      if (group.lane_valid[lane]) begin
        lanes.push_back(lane);
        if (group.uop[lane][6]) begin
          recent.push_back(group.uop[lane][5:0]);
          if (recent.size() > 24) begin
            void'(recent.pop_front());
          end
        end
      end
    end
    if (branch_every_group && lanes.size() > 0) begin
      group.uop[lanes[random_below(lanes.size())]][21] = 1'b1;
    end
    return group;
  endfunction

  // Set a lane's fields: destination, source 1, source 2 as {valid, class, index}
  function automatic void set_lane(inout decode_group_t group, input int lane, input logic [6:0] destination,
                                   input logic [6:0] source1, input logic [6:0] source2, input bit branch);
    group.lane_valid[lane] = 1'b1;
    group.uop[lane][6:0] = {destination[6], destination[5], destination[4:0]};
    group.uop[lane][13:7] = source1;
    group.uop[lane][20:14] = source2;
    group.uop[lane][21] = branch;
  endfunction

  // Decode source
  int            decode_mode = 0;
  int            decode_percent = 100;
  decode_group_t decode_script [$];
  bit            decode_holding = 0;
  decode_group_t decode_current;

  // Dispatch side: credits and retire
  int     credit_mode = Prompt;
  int     credit_delay = 1;
  int     credit_delay_max = 1;
  int     credit_release = 0;
  longint credit_due [$];
  int     retire_mode = Prompt;
  int     retire_delay = 2;
  int     retire_interval = 6;
  int     retire_percent = 50;
  int     retire_stop_serial = -1;
  int     retire_now = 0;

  // Flush source
  bit flush_intent = 0;
  int flush_intent_group = 0;
  int flush_intent_lane = 0;
  int flush_permille = 0;
  int flush_restart_permille = 0;
  bit port_access_intent = 0;

  // Register requester
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    bit          has_expected;
    logic [31:0] expected;
    bit          exact;
  } register_access_t;

  register_access_t register_queue [$];
  register_access_t register_current;
  bit               register_busy = 0;
  longint           register_sample_edge = -1;
  longint           register_next_edge = 0;
  int               register_gap = 0;
  int               register_done_count = 0;
  logic [31:0]      register_result = '0;
  logic [31:0]      register_expected = '0;
  int               register_expected_kind = Unchecked;
  int               register_random_percent = 0;
  bit               clear_met_dispatch = 0;
  bit               rdata_known = 0;
  logic [31:0]      rdata_held = '0;

  function automatic bit quiet();
    return checks_on && edge_now >= port_open_edge && model.pending.size() == 0 && retire_backlog == 0
           && !decode_holding && edge_now - last_activity_edge >= 24;
  endfunction

  // Expected register value after the sampling edge
  function automatic int expected_register(logic [7:0] address, output logic [31:0] value);
    int c;
    value = '0;
    if (address < 8'h10) begin
      value = model.map_word(address >= 8'h08 ? 1 : 0, int'(address[2:0]));
      return WhenQuiet;
    end
    if ((address >= 8'h10 && address <= 8'h14) || (address >= 8'h18 && address <= 8'h1C)) begin
      c = address >= 8'h18 ? 1 : 0;
      case (address[2:0])
        3'd0: value = 32'(model.head[c] % 1024);
        3'd1: value = 32'(model.tail[c] % 1024);
        3'd2: value = 32'((model.tail[c] - model.head[c]) % 1024);
        3'd3: value = 32'(model.window_count(c));
        default: value = 32'(model.staging_count[c]);
      endcase
      return WhenQuiet;
    end
    case (address)
      8'h20: return WhenQuiet;
      8'h21: begin
        value = 32'(model.inflight.size());
        return WhenQuiet;
      end
      8'h22: return WhenQuiet;
      8'h23: begin
        value = 32'(model.credits);
        return Always;
      end
      8'h28: begin
        value = 32'(dispatch_counter);
        return Always;
      end
      8'h29, 8'h2A, 8'h2B, 8'h2C, 8'h2D, 8'h2E: return Unchecked;
      default: return Always;
    endcase
  endfunction

  // Compare one dispatched group with the model
  function automatic void check_dispatch();
    group_record_t expected;
    logic [77:0]   bits;
    int            uops;
    int            predicted;
    int            needed;
    if (model.credits <= 0) begin
      fail("dispatch_valid high with no credit");
    end
    if (edge_now > last_flush_edge && edge_now < last_flush_edge + 7) begin
      fail($sformatf("dispatch %0d edges after the flush at edge %0d", edge_now - last_flush_edge, last_flush_edge));
    end
    if (!model.dispatch(edge_now, expected)) begin
      fail(model.message);
      return;
    end
    if (seen_lane_valid !== expected.lane_valid) begin
      fail($sformatf("group %0d (serial %0d): lane valids %b, expected %b", expected.group_number, expected.serial,
                     seen_lane_valid, expected.lane_valid));
    end
    uops = 0;
    for (int lane = 0; lane < Lanes; lane++) begin
      if (expected.lane_valid[lane]) begin
        uops++;
        bits = seen_uop[78*lane +: 78];
        if (bits[45:0] !== expected.uop[lane]) begin
          fail($sformatf("group %0d lane %0d: uop %h, expected %h", expected.group_number, lane, bits[45:0],
                         expected.uop[lane]));
        end
        if (bits[53:46] !== expected.new_tag[lane]) begin
          fail($sformatf("group %0d lane %0d: new tag %0d, expected %0d", expected.group_number, lane, bits[53:46],
                         expected.new_tag[lane]));
        end
        if (expected.uop[lane][13] && bits[61:54] !== expected.source1_tag[lane]) begin
          fail($sformatf("group %0d lane %0d: source 1 tag %0d, expected %0d", expected.group_number, lane,
                         bits[61:54], expected.source1_tag[lane]));
        end
        if (expected.uop[lane][20] && bits[69:62] !== expected.source2_tag[lane]) begin
          fail($sformatf("group %0d lane %0d: source 2 tag %0d, expected %0d", expected.group_number, lane,
                         bits[69:62], expected.source2_tag[lane]));
        end
        if (expected.destination[lane] && bits[77:70] !== expected.old_tag[lane]) begin
          fail($sformatf("group %0d lane %0d: old tag %0d, expected %0d", expected.group_number, lane, bits[77:70],
                         expected.old_tag[lane]));
        end
      end
    end

    case (credit_mode)
      RandomDelay: credit_due.push_back(edge_now + credit_delay + random_below(credit_delay_max - credit_delay + 1));
      Hold: credit_due.push_back(edge_now);
      default: credit_due.push_back(edge_now + credit_delay);
    endcase

    dispatched_groups++;
    last_dispatch_edge = edge_now;
    last_activity_edge = edge_now;
    serial_dispatched[expected.serial] = 1;
    if (expected.serial > highest_serial_dispatched) begin
      highest_serial_dispatched = expected.serial;
    end
    if (count_from_serial >= 0 && expected.serial >= count_from_serial) begin
      counted_groups++;
    end
    if (record_decode_latency) begin
      decode_latencies.push_back(int'(edge_now - expected.accept_edge));
    end
    if (flush_measure_edge >= 0) begin
      if (expected.accept_edge == flush_measure_edge + 1) begin
        flush_latencies.push_back(int'(edge_now - flush_measure_edge));
        predicted = 7;
        for (int c = 0; c < 2; c++) begin
          needed = 0;
          for (int lane = 0; lane < Lanes; lane++) begin
            if (expected.destination[lane] && int'(expected.uop[lane][5]) == c) begin
              needed++;
            end
          end
          if (needed > 16 - flush_head_offset[c]) begin
            predicted = 8;
          end
        end
        // Expect F7 when the first refill covers the group's destinations of each class, else F8
        if (report_flush_latency) begin
          $display("rename_tb: flush at edge %0d: first correct-path group dispatched %0d edges later", flush_measure_edge,
                   edge_now - flush_measure_edge);
          if (flush_ring_full && edge_now - flush_measure_edge != predicted) begin
            fail($sformatf("flush latency %0d cycles, expected %0d from the restored heads", edge_now - flush_measure_edge,
                           predicted));
          end
        end
      end else if (report_flush_latency) begin
        $display("rename_tb: flush at edge %0d: first correct-path group taken by decode at edge %0d", flush_measure_edge,
                 expected.accept_edge);
      end
      flush_measure_edge = -1;
    end
    if (expected.serial >= measure_first_serial && expected.serial <= measure_last_serial) begin
      measure_edges.push_back(edge_now);
      measure_uops.push_back(uops);
    end
  endfunction

  // Pick a legal flush among groups not retired at this edge
  function automatic bit pick_flush(int skip, output int number, output int lane);
    int            candidates [$];
    int            lanes [$];
    group_record_t group;
    number = 0;
    lane = 0;
    for (int i = skip; i < model.inflight.size(); i++) begin
      if (model.record[model.inflight[i]].branch) begin
        candidates.push_back(model.inflight[i]);
      end
    end
    if (candidates.size() == 0) begin
      return 0;
    end
    number = candidates[candidates.size() - 1 - random_below(candidates.size() < 4 ? candidates.size() : 4)];
    group = model.record[number];
    for (int l = 0; l <= group.last_lane; l++) begin
      if (group.lane_valid[l]) begin
        lanes.push_back(l);
      end
    end
    lane = lanes[random_below(lanes.size())];
    return 1;
  endfunction

  function automatic int retire_choice();
    int count;
    int available;
    group_record_t group;
    available = 0;
    foreach (model.inflight[i]) begin
      group = model.record[model.inflight[i]];
      if (retire_stop_serial >= 0 && group.serial >= retire_stop_serial) begin
        break;
      end
      if (retire_mode == Prompt && group.dispatch_edge + retire_delay > edge_now) begin
        break;
      end
      available++;
      if (available == 3) begin
        break;
      end
    end
    count = 0;
    case (retire_mode)
      Prompt: count = available;
      Trickle: count = (edge_now % retire_interval == 0 && available > 0) ? 1 : 0;
      RandomCount: count = chance(retire_percent) ? 1 + random_below(available) : 0;
      default: count = 0;
    endcase
    return count > available ? available : count;
  endfunction

  // Set the inputs for the coming edge
  function automatic void drive();
    int number;
    int lane;
    int permille;

    core_rst = reset_intent;

    // Present a group, or hold the one not yet taken
    if (!decode_holding) begin
      if (decode_mode != 0 && decode_script.size() > 0) begin
        decode_current = decode_script.pop_front();
        decode_holding = 1;
      end else if (decode_mode == 2 && chance(decode_percent)) begin
        decode_current = make_group();
        decode_holding = 1;
      end
    end
    decode_valid = decode_holding;
    if (decode_holding) begin
      decode_lane_valid = decode_current.lane_valid;
      decode_uop = decode_current.uop;
    end else begin
      decode_lane_valid = 10'(random_word());
      for (int w = 0; w < 15; w++) begin
        decode_uop[32*w +: 32] = random_word();
      end
      decode_uop[459:448] = 12'(random_word());
    end

    // Return credits
    dispatch_credit = 1'b0;
    if (credit_release > 0 && credit_due.size() > 0) begin
      dispatch_credit = 1'b1;
      void'(credit_due.pop_front());
      credit_release--;
    end else if (credit_mode != Hold && credit_due.size() > 0 && credit_due[0] <= edge_now) begin
      dispatch_credit = 1'b1;
      void'(credit_due.pop_front());
    end

    // Retire
    retire_now = checks_on ? retire_choice() : 0;
    retire_count = 2'(retire_now);

    // Flush
    flush_valid = 1'b0;
    flush_checkpoint = 6'(random_word());
    flush_lane = 4'(random_word());
    if (flush_intent) begin
      flush_valid = 1'b1;
      flush_checkpoint = 6'(flush_intent_group);
      flush_lane = 4'(flush_intent_lane);
      flush_intent = 0;
    end else if (flush_permille > 0 && !reset_intent && edge_now >= port_open_edge) begin
      permille = (edge_now - last_flush_edge <= 8) ? flush_restart_permille : flush_permille;
      if (random_below(1000) < permille && pick_flush(retire_now, number, lane)) begin
        flush_valid = 1'b1;
        flush_checkpoint = 6'(number);
        flush_lane = 4'(lane);
      end
    end

    // Access every port in one cycle
    if (port_access_intent) begin
      dispatch_credit = 1'b1;
      retire_count = 2'd3;
      flush_valid = 1'b1;
      port_access_intent = 0;
    end

    // Register requests
    if (!register_busy && register_queue.size() == 0 && register_random_percent > 0 && chance(register_random_percent)) begin
      register_queue.push_back('{write: chance(10), address: chance(50) ? 8'h23 : 8'h28, data: random_word(),
                                 has_expected: 0, expected: '0, exact: 0});
    end
    if (!register_busy && register_queue.size() > 0 && edge_now >= register_next_edge) begin
      register_current = register_queue.pop_front();
      register_busy = 1;
      register_sample_edge = -1;
    end
    reg_req = register_busy;
    if (register_busy) begin
      reg_we = register_current.write;
      reg_addr = register_current.address;
      reg_wdata = register_current.data;
    end else begin
      reg_we = 1'(random_word());
      reg_addr = 8'(random_word());
      reg_wdata = random_word();
    end
  endfunction

  // Register port: sampling, loss through reset, write effect and acknowledge
  function automatic void register_process(bit reset_now, bit reset_prior);
    bit          expected_ack;
    logic [31:0] value;
    int          kind;

    if (register_busy && register_sample_edge < 0 && !reset_prior && edge_now >= port_open_edge) begin
      register_sample_edge = edge_now;
      if (register_current.has_expected) begin
        register_expected = register_current.expected;
        register_expected_kind = Always;
      end else begin
        kind = expected_register(register_current.address, value);
        register_expected = value;
        register_expected_kind = kind;
        if (kind == WhenQuiet && !quiet()) begin
          register_expected_kind = Unchecked;
          if (register_current.exact) begin
            fail($sformatf("register 0x%h sampled while the design was not at rest", register_current.address));
          end
        end
      end
    end

    if (register_busy && register_sample_edge >= 0 && reset_now && edge_now <= register_sample_edge + 1) begin
      register_sample_edge = -1;
    end

    if (register_busy && register_current.write && register_sample_edge >= 0 && edge_now == register_sample_edge + 1) begin
      if (register_current.address == 8'h28) begin
        dispatch_counter = 0;
        clear_met_dispatch = dispatch_previous;
      end
    end

    // Read data is loaded with the acknowledge only
    if (rdata_known && !seen_reg_ack && seen_rdata !== rdata_held) begin
      fail($sformatf("reg_rdata changed to 0x%h without reg_ack", seen_rdata));
    end
    if (seen_reg_ack === 1'b1) begin
      rdata_held = seen_rdata;
      rdata_known = 1;
    end

    expected_ack = register_busy && register_sample_edge >= 0 && edge_now == register_sample_edge + 2;
    if (seen_reg_ack !== expected_ack) begin
      fail($sformatf("reg_ack is %b, expected %b (request for 0x%h sampled at edge %0d)", seen_reg_ack, expected_ack,
                     register_current.address, register_sample_edge));
    end
    if (expected_ack) begin
      register_result = seen_rdata;
      if (!register_current.write && register_expected_kind != Unchecked && seen_rdata !== register_expected) begin
        fail($sformatf("register 0x%h read 0x%h, expected 0x%h", register_current.address, seen_rdata,
                       register_expected));
      end
      register_busy = 0;
      register_done_count++;
      register_next_edge = edge_now + 1 + register_gap;
    end
  endfunction

  // Check the outputs seen before this edge and take its transfers
  function automatic void process();
    bit reset_now;
    bit reset_prior;
    bit ignored;
    bit dispatched;

    reset_now = core_rst;
    reset_prior = reset_previous;
    ignored = reset_now || reset_prior;
    dispatched = 0;

    // Count the previous cycle's dispatch; a clear at this edge comes after it and wins
    if (dispatch_previous) begin
      dispatch_counter++;
    end

    if (checks_on) begin
      if (seen_decode_ready !== 1'b0 && seen_decode_ready !== 1'b1) begin
        fail("decode_ready is unknown");
      end
      if (seen_dispatch_valid !== 1'b0 && seen_dispatch_valid !== 1'b1) begin
        fail("dispatch_valid is unknown");
      end
      if (seen_reg_ack !== 1'b0 && seen_reg_ack !== 1'b1) begin
        fail("reg_ack is unknown");
      end
      if (reset_prior && (seen_decode_ready === 1'b1 || seen_dispatch_valid === 1'b1 || seen_reg_ack === 1'b1)) begin
        fail("port handshake high while the block is in reset");
      end
      if (edge_now < port_open_edge && !reset_prior && seen_decode_ready === 1'b1 && reset_fall_edge >= 0
          && edge_now > reset_fall_edge) begin
        fail($sformatf("decode_ready high %0d edges after reset, before the ring fill ended", edge_now - reset_fall_edge));
      end
      if (count_decode_stalls && decode_valid && seen_decode_ready !== 1'b1) begin
        decode_stall_cycles++;
      end

      // Decode
      if (decode_valid && seen_decode_ready === 1'b1) begin
        decode_holding = 0;
        last_activity_edge = edge_now;
        if (!ignored) begin
          decode_current.accept_edge = edge_now;
          model.accept(decode_current);
          accepted_groups++;
          if (first_accept_after_reset < 0) begin
            first_accept_after_reset = edge_now;
          end
        end
      end

      // Dispatch
      if (seen_dispatch_valid === 1'b1) begin
        check_dispatch();
        dispatched = 1;
      end
      if (!reset_prior && credit_previous && !reset_previous2) begin
        model.credits++;
        if (model.credits > Credits) begin
          fail("bench returned more credits than it was given");
        end
      end

      // Retire and flush
      if (!ignored && retire_count != 0) begin
        if (!model.retire(int'(retire_count))) begin
          fail(model.message);
        end
        retire_backlog += int'(retire_count);
        retired_groups += int'(retire_count);
        last_activity_edge = edge_now;
      end
      if (!ignored && flush_valid) begin
        if (!model.flush(int'(flush_checkpoint), int'(flush_lane))) begin
          fail(model.message);
        end
        flush_count++;
        if (edge_now - last_flush_edge <= 8) begin
          restart_count++;
        end
        last_flush_edge = edge_now;
        flush_measure_edge = edge_now;
        flush_head_offset[0] = int'(model.head[0] % 8);
        flush_head_offset[1] = int'(model.head[1] % 8);
        flush_ring_full = model.ring_count(0) >= 32 && model.ring_count(1) >= 32;
        last_activity_edge = edge_now;
        retire_backlog += 2;
      end
      if (retire_backlog > 0) begin
        retire_backlog--;
      end

      register_process(reset_now, reset_prior);

      if (!model.check_tags()) begin
        fail(model.message);
      end

      // Progress
      if (!dispatched && model.pending.size() > 0 && credit_mode != Hold && credit_release == 0 && retire_mode != Hold
          && retire_stop_serial < 0 && !ignored) begin
        stall_ticks++;
        if (stall_ticks == 600) begin
          fail("no group dispatched for 600 cycles while groups wait");
        end
      end else begin
        stall_ticks = 0;
      end
    end

    // Reset bookkeeping
    if (reset_now) begin
      if (!reset_prior || reset_rise_edge < 0) begin
        reset_rise_edge = edge_now;
        reset_count++;
      end
      model.reset();
      rdata_known = 0;
      credit_due.delete();
      last_flush_edge = -100;
      flush_measure_edge = -1;
      port_open_edge = Never;
      dispatch_counter = 0;
      retire_backlog = 0;
      last_activity_edge = edge_now;
      stall_ticks = 0;
      checks_on = 1;
    end else if (reset_prior) begin
      reset_fall_edge = edge_now;
      port_open_edge = edge_now + 16;
      first_accept_after_reset = -1;
    end

    reset_previous2 = reset_prior;
    reset_previous = reset_now;
    credit_previous = dispatch_credit;
    dispatch_previous = dispatched && !reset_now;
  endfunction

  task automatic finish_run();
    $display("rename_tb: %0d groups dispatched, %0d retired, %0d flushes (%0d during a recovery), %0d resets",
             dispatched_groups, retired_groups, flush_count, restart_count, reset_count);
    $display("FIGURE cycles %0d", edge_now);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Every cycle: see the outputs, set the inputs, account for the coming edge
  event stepped;

  always @(negedge core_clk) begin
    edge_now++;
    seen_decode_ready = decode_ready;
    seen_dispatch_valid = dispatch_valid;
    seen_lane_valid = dispatch_lane_valid;
    seen_uop = dispatch_uop;
    seen_reg_ack = reg_ack;
    seen_rdata = reg_rdata;
    drive();
    process();
    if (errors > ErrorLimit || edge_now > tick_limit) begin
      if (edge_now > tick_limit) begin
        fail("watchdog: run too long");
      end
      finish_run();
    end
    -> stepped;
  end

  // Tests, run one at a time from the main block
  class rename_tests;

    // Tests set their inputs between cycles
    task tick();
      @(stepped);
    endtask

    task run_ticks(int count);
      repeat (count) begin
        tick();
      end
    endtask

    task wait_dispatches(int count);
      int target;
      int limit;
      target = dispatched_groups + count;
      limit = 40 * count + 400;
      while (dispatched_groups < target && limit > 0) begin
        tick();
        limit--;
      end
      if (dispatched_groups < target) begin
        fail($sformatf("only %0d of %0d groups dispatched", count - (target - dispatched_groups), count));
      end
    endtask

    task wait_serial(int serial);
      int limit;
      limit = 600;
      while (!serial_dispatched.exists(serial) && limit > 0) begin
        tick();
        limit--;
      end
      if (!serial_dispatched.exists(serial)) begin
        fail($sformatf("group with serial %0d never dispatched", serial));
      end
    endtask

    task wait_quiet();
      int limit;
      limit = 3000;
      while (!quiet() && limit > 0) begin
        tick();
        limit--;
      end
      if (!quiet()) begin
        fail("design did not come to rest");
      end
    endtask

    task register_access(bit write, logic [7:0] address, logic [31:0] data, bit has_expected,
                                   logic [31:0] expected, bit exact, output logic [31:0] result);
      int target;
      int limit;
      register_queue.push_back('{write: write, address: address, data: data, has_expected: has_expected,
                                 expected: expected, exact: exact});
      target = register_done_count + register_queue.size() + (register_busy ? 1 : 0);
      limit = 400;
      while (register_done_count < target && limit > 0) begin
        tick();
        limit--;
      end
      if (register_done_count < target) begin
        fail($sformatf("register access to 0x%h not acknowledged", address));
      end
      result = register_result;
    endtask

    task register_read(logic [7:0] address, output logic [31:0] value);
      register_access(0, address, '0, 0, '0, 0, value);
    endtask

    task register_check(logic [7:0] address);
      logic [31:0] value;
      register_access(0, address, '0, 0, '0, 1, value);
    endtask

    task register_expect(logic [7:0] address, logic [31:0] expected);
      logic [31:0] value;
      register_access(0, address, '0, 1, expected, 1, value);
    endtask

    task register_write(logic [7:0] address, logic [31:0] data);
      logic [31:0] value;
      register_access(1, address, data, 0, '0, 0, value);
    endtask

    // Read every listed register at rest and compare with the model
    task audit_registers(bit counters_zero);
      wait_quiet();
      for (int address = 0; address < 16; address++) begin
        register_check(8'(address));
      end
      for (int address = 8'h10; address <= 8'h1C; address++) begin
        if (address <= 8'h14 || address >= 8'h18) begin
          register_check(8'(address));
        end
      end
      for (int address = 8'h20; address <= 8'h23; address++) begin
        register_check(8'(address));
      end
      register_check(8'h28);
      if (counters_zero) begin
        for (int address = 8'h29; address <= 8'h2E; address++) begin
          register_expect(8'(address), '0);
        end
      end
    endtask

    task start_run();
      reset_intent = 1;
      run_ticks(4);
      reset_intent = 0;
      while (edge_now < port_open_edge + 2) begin
        tick();
      end
    endtask

    task flush_now(int number, int lane);
      flush_intent = 1;
      flush_intent_group = number;
      flush_intent_lane = lane;
      tick();
      if (last_flush_edge != edge_now) begin
        fail($sformatf("bench: flush of group %0d at lane %0d was not taken", number, lane));
      end
    endtask

    function int group_of_serial(int serial);
      foreach (model.inflight[i]) begin
        if (model.record[model.inflight[i]].serial == serial) begin
          return model.inflight[i];
        end
      end
      fail($sformatf("bench: group with serial %0d is not in flight", serial));
      return 0;
    endfunction

    function int youngest_group();
      return model.inflight[model.inflight.size() - 1];
    endfunction

    function void stream_settings();
      lane_percent = 100;
      zero_group_percent = 0;
      destination_percent = 85;
      class_mode = 1;
      fp_percent = 50;
      source_percent = 80;
      dependency_percent = 50;
      branch_percent = 10;
      branch_every_group = 0;
      register_span = 32;
      decode_mode = 2;
      decode_percent = 100;
      credit_mode = Prompt;
      credit_delay = 1;
      retire_mode = Prompt;
      retire_delay = 2;
      retire_stop_serial = -1;
      flush_permille = 0;
    endfunction

    function int figure_tenths(longint edges [$], int uops [$]);
      longint span;
      longint total;
      if (edges.size() == 0) begin
        return 0;
      end
      span = edges[edges.size() - 1] - edges[0] + 1;
      total = 0;
      foreach (uops[i]) begin
        total += uops[i];
      end
      return int'((total * 10) / span);
    endfunction

    // Check the figure formula on 100 groups, with and without one bubble
    function void check_figure_arithmetic();
      longint edges [$];
      int     uops [$];
      for (int g = 0; g < 100; g++) begin
        edges.push_back(g);
        uops.push_back(10);
      end
      if (figure_tenths(edges, uops) != 100) begin
        fail("figure formula: 100 groups on 100 edges do not give 10.0");
      end
      for (int g = 50; g < 100; g++) begin
        edges[g] = g + 1;
      end
      if (figure_tenths(edges, uops) != 99) begin
        fail("figure formula: one bubble in 100 groups does not give 9.9");
      end
      $display("rename_tb: workload: figure formula checked on 100 groups with and without a bubble");
    endfunction

    // Workload: sustained full groups, measured over 400 groups
    task test_workload();
      int  tenths;
      bit  stalled;
      check_figure_arithmetic();
      start_run();
      stream_settings();
      destination_percent = 90;
      dependency_percent = 60;
      branch_percent = 8;
      measure_first_serial = serial_next + 40;
      measure_last_serial = measure_first_serial + 399;
      $display("rename_tb: workload: measuring groups %0d to %0d", measure_first_serial, measure_last_serial);
      stalled = 0;
      while (highest_serial_dispatched < measure_last_serial && edge_now < 3000) begin
        // Give each quarter of the measured groups its own mix
        case ((serial_next - measure_first_serial) / 100)
          1: begin
            destination_percent = 100;
            class_mode = 0;
            fp_percent = 0;
          end
          2: fp_percent = 100;
          3: begin
            class_mode = 1;
            fp_percent = 50;
          end
          default: ;
        endcase
        tick();
        if (highest_serial_dispatched >= measure_first_serial && seen_decode_ready !== 1'b1 && !stalled) begin
          fail("decode_ready fell during the sustained workload");
          stalled = 1;
        end
      end
      decode_mode = 0;
      audit_registers(0);
      if (measure_edges.size() != 400) begin
        fail($sformatf("%0d groups measured, expected 400", measure_edges.size()));
      end
      tenths = figure_tenths(measure_edges, measure_uops);
      $display("rename_tb: workload: %0d groups from edge %0d to %0d", measure_edges.size(),
               measure_edges.size() > 0 ? measure_edges[0] : 0,
               measure_edges.size() > 0 ? measure_edges[measure_edges.size() - 1] : 0);
      $display("FIGURE uops_per_cycle %0d.%0d", tenths / 10, tenths % 10);
      if (tenths < 100) begin
        fail("fewer than ten uops per cycle in the sustained workload");
      end
    endtask

    // Decode latency with the queue empty and no stall
    task test_latency();
      decode_group_t group;
      int            worst;
      start_run();
      stream_settings();
      decode_mode = 1;
      run_ticks(30);
      record_decode_latency = 1;
      for (int trial = 0; trial < 7; trial++) begin
        group = make_group();
        case (trial)
          1: group.lane_valid = 10'b00_0000_0001;
          2: begin
            decode_script.push_back(blank_group());
            group.lane_valid = 10'b10_0000_0000;
          end
          3: begin
            for (int lane = 0; lane < Lanes; lane++) begin
              set_lane(group, lane, {1'b1, 1'b0, 5'(lane * 3)}, {1'b1, 1'b0, 5'(lane * 3)}, '0, lane == 9);
            end
          end
          4: begin
            for (int lane = 0; lane < Lanes; lane++) begin
              set_lane(group, lane, {1'b1, 1'b1, 5'(31 - lane)}, '0, {1'b1, 1'b1, 5'(30 - lane)}, 0);
            end
          end
          5: decode_script.push_back(make_group());
          default: ;
        endcase
        decode_script.push_back(group);
        wait_serial(group.serial);
        run_ticks(12);
      end
      record_decode_latency = 0;
      worst = 0;
      foreach (decode_latencies[i]) begin
        if (decode_latencies[i] > worst) begin
          worst = decode_latencies[i];
        end
        if (decode_latencies[i] != 6) begin
          fail($sformatf("decode latency %0d cycles, expected 6", decode_latencies[i]));
        end
      end
      if (decode_latencies.size() != 8) begin
        fail($sformatf("%0d latencies measured, expected 8", decode_latencies.size()));
      end
      $display("FIGURE decode_latency_cycles %0d", worst);
      if (worst > 7) begin
        fail("decode latency above the specification's bound of 7 cycles");
      end
      decode_mode = 0;
      audit_registers(0);
    endtask

    // Flush with a group in DO, at lanes 0, 4, 5 and 9; then a flush of the first correct-path group
    task flush_lanes();
      int lanes [4] = '{0, 4, 5, 9};
      int number;
      int corrected;
      int measured;
      foreach (lanes[i]) begin
        stream_settings();
        branch_every_group = 1;
        retire_delay = 14;
        wait_dispatches(14);
        number = youngest_group();
        measured = flush_latencies.size();
        $display("rename_tb: flush: group %0d at lane %0d with the pipeline full", number, lanes[i]);
        flush_now(number, lanes[i]);
        if (seen_dispatch_valid !== 1'b1) begin
          fail("bench: no group taken by dispatch at the flush edge, so DO may be empty");
        end
        retire_delay = 0;
        for (int n = 0; n < 7 && model.inflight_position(number) >= 0; n++) begin
          tick();
        end
        if (lanes[i] == 9 && model.inflight_position(number) >= 0) begin
          fail("bench: flushed group not retired soon after its flush");
        end
        retire_delay = 14;
        while (flush_latencies.size() == measured && edge_now - last_flush_edge < 40) begin
          tick();
        end
        if (flush_latencies.size() == measured) begin
          fail("first correct-path group not measured");
        end
        corrected = youngest_group();
        if (corrected != (number + 1) % GroupNumbers) begin
          fail($sformatf("bench: first correct-path group numbered %0d", corrected));
        end
        run_ticks(3);
        flush_now(corrected, 3);
        run_ticks(24);
        decode_mode = 0;
        retire_delay = 2;
        audit_registers(0);
      end
    endtask

    // Flush that leaves a free-list head at word offset 7, then a ten-destination group
    task flush_offset_seven();
      decode_group_t group;
      decode_group_t next;
      int            offset;
      int            need;
      int            lane;
      int            count;
      for (int c = 0; c < 2; c++) begin
        stream_settings();
        decode_mode = 1;
        wait_quiet();
        offset = int'(model.head[c] % 8);
        need = (15 - offset) % 8;
        lane = need + random_below(10 - need);
        if (lane < 1) begin
          lane = 1;
        end
        group = make_group();
        count = 0;
        for (int l = 0; l < Lanes; l++) begin
          if (l <= lane) begin
            if (count < need) begin
              set_lane(group, l, {1'b1, 1'(c), 5'(random_below(32))}, group.uop[l][13:7], group.uop[l][20:14], l == 0);
              count++;
            end else begin
              set_lane(group, l, {chance(50), 1'(1 - c), 5'(random_below(32))}, group.uop[l][13:7],
                       group.uop[l][20:14], l == 0);
            end
          end else begin
            set_lane(group, l, {1'b1, 1'(random_below(2)), 5'(random_below(32))}, group.uop[l][13:7],
                     group.uop[l][20:14], 0);
          end
        end
        decode_script.push_back(group);
        for (int n = 0; n < 4; n++) begin
          decode_script.push_back(make_group());
        end
        wait_serial(group.serial);
        if (decode_script.size() != 0) begin
          fail("bench: younger groups not yet taken by decode");
        end
        $display("rename_tb: flush: class %0d head offset %0d, %0d tags kept, lane %0d", c, offset, need, lane);
        flush_now(group_of_serial(group.serial), lane);
        if (model.head[c] % 8 != 7) begin
          fail($sformatf("bench: restored head at word offset %0d", model.head[c] % 8));
        end
        next = blank_group();
        for (int l = 0; l < Lanes; l++) begin
          set_lane(next, l, {1'b1, 1'(c), 5'(l * 3 + 1)}, {1'b1, 1'(c), 5'(l)}, {1'b1, 1'(1 - c), 5'(l)}, 0);
        end
        decode_script.push_back(next);
        wait_serial(next.serial);
        if (flush_latencies.size() == 0 || flush_latencies[flush_latencies.size() - 1] != 8) begin
          fail("ten-destination group after a restore to word offset 7 not dispatched 8 edges after the flush");
        end
      end
    endtask

    // Flush of a group renamed while the previous group sat in S1
    task flush_replay();
      decode_group_t older;
      decode_group_t group;
      decode_group_t next;
      int            lanes [4] = '{0, 4, 5, 0};
      int            c;
      for (int variant = 0; variant < 4; variant++) begin
        stream_settings();
        decode_mode = 1;
        wait_quiet();
        c = variant == 2 ? 1 : 0;
        older = blank_group();
        group = blank_group();
        next = blank_group();
        for (int l = 0; l < Lanes; l++) begin
          if (l < 5) begin
            set_lane(older, l, {1'b0, 1'(c), 5'(l)}, {1'b1, 1'(c), 5'(20 + l)}, '0, 0);
            set_lane(group, l, {1'b1, 1'(c), 5'(l == 0 ? 1 : 24 + l)}, {1'b1, 1'(c), 5'(15 + l)}, '0, l == 0);
          end else begin
            set_lane(older, l, {1'b1, 1'(c), 5'(15 + l)}, {1'b1, 1'(c), 5'(l)}, '0, 0);
            set_lane(group, l, {1'b1, 1'(c), 5'(15 + l)}, {1'b1, 1'(c), 5'(10 + l)}, '0, 0);
          end
          set_lane(next, l, {1'b1, 1'(1 - c), 5'(l)}, {1'b1, 1'(c), 5'(20 + l % 9)}, {1'b1, 1'(c), 5'(l % 5 + 1)}, 0);
        end
        decode_script.push_back(older);
        if (variant == 3) begin
          wait_serial(older.serial);
        end
        decode_script.push_back(group);
        decode_script.push_back(make_group());
        decode_script.push_back(make_group());
        wait_serial(group.serial);
        if (variant == 3) begin
          $display("rename_tb: flush: group %0d at lane %0d, previous group already dispatched", youngest_group(),
                   lanes[variant]);
        end else begin
          $display("rename_tb: flush: group %0d at lane %0d, previous group in S1", youngest_group(), lanes[variant]);
        end
        flush_now(group_of_serial(group.serial), lanes[variant]);
        decode_script.push_back(next);
        wait_serial(next.serial);
        decode_mode = 0;
        audit_registers(0);
      end
    endtask

    // Second, older flush at every edge F1 to F8 of a recovery
    task flush_restart();
      int first;
      int second;
      int first_lane;
      int second_lane;
      int position;
      for (int k = 1; k <= 8; k++) begin
        stream_settings();
        branch_every_group = 1;
        retire_mode = Hold;
        wait_dispatches(8);
        first = youngest_group();
        first_lane = 3 + random_below(7);
        if (k % 3 == 0) begin
          second = first;
          second_lane = random_below(first_lane);
        end else begin
          position = model.inflight.size() - 2 - random_below(3);
          second = model.inflight[position < 0 ? 0 : position];
          second_lane = random_below(10);
        end
        $display("rename_tb: flush: group %0d lane %0d, then group %0d lane %0d at F%0d", first, first_lane, second,
                 second_lane, k);
        flush_now(first, first_lane);
        run_ticks(k - 1);
        flush_now(second, second_lane);
        run_ticks(20);
        decode_mode = 0;
        retire_mode = Prompt;
        retire_delay = 1;
        audit_registers(0);
      end
    endtask

    // Read a register sampled at the given edge, with the port idle before it
    task read_at(logic [7:0] address, longint edge_index, logic [31:0] expected);
      while (edge_now < edge_index - 1) begin
        tick();
      end
      if (register_busy || register_queue.size() > 0 || edge_now != edge_index - 1) begin
        fail($sformatf("bench: register port not free for a read of 0x%h sampled at edge %0d", address, edge_index));
      end
      register_queue.push_back('{write: 0, address: address, data: '0, has_expected: 1, expected: expected, exact: 1});
      tick();
      if (register_sample_edge != edge_index) begin
        fail($sformatf("bench: read of 0x%h sampled at edge %0d, planned for %0d", address, register_sample_edge,
                       edge_index));
      end
    endtask

    // Window count once the refill after the restore has read this many ring words
    function int refilled_count(int c, int words);
      int count;
      count = 8 * words - int'(model.head[c] % 8);
      return int'(model.ring_count(c)) < count ? int'(model.ring_count(c)) : count;
    endfunction

    // Flush while one class pops ten tags a cycle, so its window is refilling at F0
    // The window count of that class must read zero from F1 to F3, because the flush empties the window at F1 and
    // no refill lands before F4. The other class pops nothing, so its count at F4 to F6 follows from the two refill
    // reads at F3 and F4.
    task flush_refill();
      int     delays [6] = '{0, 0, 0, 1, 2, 3};
      int     reads [6] = '{1, 2, 3, 1, 2, 1};
      int     first;
      int     first_lane;
      int     second;
      int     second_lane;
      int     other;
      longint flush_edge;
      for (int c = 0; c < 2; c++) begin
        other = 1 - c;
        for (int variant = 0; variant < 6; variant++) begin
          stream_settings();
          class_mode = 0;
          fp_percent = c * 100;
          destination_percent = 100;
          branch_every_group = 1;
          retire_mode = Hold;
          wait_dispatches(8);
          while (register_busy || register_queue.size() > 0) begin
            tick();
          end

          // Flush the youngest group while the pipeline is full
          first = youngest_group();
          first_lane = 2 + random_below(8);
          flush_now(first, first_lane);
          if (seen_dispatch_valid !== 1'b1) begin
            fail("bench: no group taken by dispatch at the flush edge, so R0 may not be popping");
          end

          // Flush again during the recovery, the same group at a lower lane or the group before it
          if (delays[variant] > 0) begin
            run_ticks(delays[variant] - 1);
            if (variant % 2 == 1) begin
              second = first;
              second_lane = random_below(first_lane + 1);
            end else begin
              second = model.inflight[model.inflight.size() - 2];
              second_lane = random_below(model.record[second].last_lane + 1);
              while (!model.record[second].lane_valid[second_lane]) begin
                second_lane = random_below(model.record[second].last_lane + 1);
              end
            end
            flush_now(second, second_lane);
            $display("rename_tb: flush: class %0d refilling, group %0d lane %0d, then group %0d lane %0d at F%0d, window read at F%0d",
                     c, first, first_lane, second, second_lane, delays[variant], reads[variant]);
          end else begin
            $display("rename_tb: flush: class %0d refilling, group %0d lane %0d, window read at F%0d", c, first,
                     first_lane, reads[variant]);
          end
          flush_edge = edge_now;

          // Read the emptied window, then the other class after its refill
          read_at(c == 0 ? 8'h13 : 8'h1B, flush_edge + reads[variant], '0);
          read_at(other == 0 ? 8'h13 : 8'h1B, flush_edge + reads[variant] + 3,
                  32'(refilled_count(other, reads[variant] == 1 ? 2 : 4)));
          while (register_busy) begin
            tick();
          end

          run_ticks(12);
          decode_mode = 0;
          retire_mode = Prompt;
          retire_delay = 1;
          audit_registers(0);
        end
      end
    endtask

    task test_flush();
      int worst;
      start_run();
      report_flush_latency = 1;
      flush_lanes();
      flush_offset_seven();
      flush_replay();
      flush_restart();
      flush_refill();
      worst = 0;
      foreach (flush_latencies[i]) begin
        if (flush_latencies[i] > worst) begin
          worst = flush_latencies[i];
        end
        if (flush_latencies[i] < 7 || flush_latencies[i] > 8) begin
          fail($sformatf("flush latency %0d cycles, expected 7 or 8", flush_latencies[i]));
        end
      end
      $display("rename_tb: flush: %0d latencies measured", flush_latencies.size());
      if (flush_latencies.size() < 22) begin
        fail("too few flush latencies measured");
      end
      $display("FIGURE flush_latency_cycles %0d", worst);
      if (worst != 8) begin
        fail("worst flush latency is not the 8 cycles of a restore to word offset 7");
      end
      if (worst > 9) begin
        fail("flush latency above the specification's bound of 9 cycles");
      end
    endtask

    // Tag starvation of one class with retire trickling into staging
    task test_starve();
      logic [31:0] starved;
      logic [31:0] other;
      start_run();
      for (int c = 0; c < 2; c++) begin
        stream_settings();
        decode_mode = 0;
        wait_quiet();
        register_write(8'h29, '0);
        register_write(8'h2A, '0);
        $display("rename_tb: starve: class %0d", c);
        destination_percent = 100;
        class_mode = 0;
        fp_percent = c * 100;
        branch_percent = 0;
        retire_mode = Trickle;
        retire_interval = 6;
        decode_mode = 2;
        wait_dispatches(120);
        destination_percent = 60;
        retire_interval = 3;
        wait_dispatches(80);
        destination_percent = 100;
        retire_interval = 9;
        wait_dispatches(40);
        decode_mode = 0;
        retire_mode = Prompt;
        retire_delay = 1;
        audit_registers(0);
        register_read(c == 0 ? 8'h29 : 8'h2A, starved);
        register_read(c == 0 ? 8'h2A : 8'h29, other);
        if (starved == 0) begin
          fail($sformatf("class %0d starved but its tag-stall counter is zero", c));
        end
        if (other != 0) begin
          fail($sformatf("tag-stall counter of the unused class is %0d", other));
        end
      end
    endtask

    // One credit and a slow return
    task test_credit();
      int     count;
      longint returned;
      start_run();
      stream_settings();
      credit_mode = Hold;
      run_ticks(40);
      if (dispatched_groups != 8) begin
        fail($sformatf("%0d groups dispatched on the 8 credits of reset", dispatched_groups));
      end
      register_expect(8'h23, 0);
      for (int n = 0; n < 12; n++) begin
        count = dispatched_groups;
        credit_release = 1;
        tick();
        returned = edge_now;
        tick();
        if (dispatched_groups != count) begin
          fail("group dispatched one edge after the credit was returned");
        end
        tick();
        if (dispatched_groups != count + 1 || last_dispatch_edge != returned + 2) begin
          fail("group not dispatched two edges after its credit was returned");
        end
        run_ticks(2 + random_below(8));
        if (dispatched_groups != count + 1) begin
          fail("more than one group dispatched on one credit");
        end
      end
      for (int n = 0; n < 6; n++) begin
        count = dispatched_groups;
        credit_release = 2;
        run_ticks(12);
        if (dispatched_groups != count + 2) begin
          fail($sformatf("%0d groups dispatched on two credits", dispatched_groups - count));
        end
        register_check(8'h23);
      end

      // Resume a stalled pipeline at one group per edge
      // The stall lengths differ so that the restart falls on both parities of the stall.
      $display("rename_tb: credit: six credits on consecutive cycles after stalls of different lengths");
      for (int n = 0; n < 4; n++) begin
        run_ticks(3 + n);
        count = dispatched_groups;
        credit_release = 6;
        tick();
        returned = edge_now;
        while (edge_now < returned + 7) begin
          tick();
        end
        if (dispatched_groups != count + 6 || last_dispatch_edge != returned + 7) begin
          fail($sformatf("credits returned from edge %0d gave %0d groups by edge %0d, expected one per edge from edge %0d",
                         returned, dispatched_groups - count, returned + 7, returned + 2));
        end
        run_ticks(4);
        if (dispatched_groups != count + 6) begin
          fail("more groups dispatched than credits returned");
        end
      end
      $display("rename_tb: credit: slow random return");
      credit_mode = RandomDelay;
      credit_delay = 3;
      credit_delay_max = 16;
      register_random_percent = 20;
      wait_dispatches(80);
      register_random_percent = 0;
      credit_mode = Prompt;
      decode_mode = 0;
      audit_registers(0);
    endtask

    // Dispatch blocked until the queue fills
    task test_queue_full();
      longint      start;
      longint      total;
      longint      count;
      longint      stall_start;
      int          low;
      logic [31:0] value;
      start_run();
      stream_settings();
      decode_mode = 0;
      wait_quiet();
      register_write(8'h2D, '0);
      register_write(8'h2C, '0);
      decode_stall_cycles = 0;
      count_decode_stalls = 1;
      start = accepted_groups;
      stall_start = edge_now;
      credit_mode = Hold;
      decode_mode = 2;
      low = 0;
      while (low < 20 && edge_now - stall_start < 300) begin
        tick();
        low = seen_decode_ready === 1'b1 ? 0 : low + 1;
      end
      total = accepted_groups - start;
      $display("rename_tb: queue_full: %0d groups taken before decode_ready fell", total);
      if (total < 43 || total > 44) begin
        fail($sformatf("%0d groups taken with dispatch blocked, expected 8 dispatched, 3 in rename, 32 queued and at most 1 at decode",
                       total));
      end
      if (dispatched_groups != 8) begin
        fail($sformatf("%0d groups dispatched without credit return", dispatched_groups));
      end
      register_expect(8'h20, 32);
      for (int n = 0; n < 6; n++) begin
        count = accepted_groups;
        credit_release = 1;
        run_ticks(14);
        if (accepted_groups != count + 1) begin
          fail($sformatf("%0d groups taken after one dispatch from a full queue", accepted_groups - count));
        end
        if (seen_decode_ready !== 1'b0) begin
          fail("decode_ready high with the queue full");
        end
      end
      credit_mode = Prompt;
      low = 0;
      while (low < 12 && edge_now - stall_start < 800) begin
        tick();
        low = seen_decode_ready === 1'b1 ? low + 1 : 0;
      end
      decode_mode = 0;
      count_decode_stalls = 0;
      wait_quiet();
      register_expect(8'h2D, 32'(decode_stall_cycles));
      register_read(8'h2C, value);
      $display("rename_tb: queue_full: %0d decode stall cycles, R0 held %0d cycles by S1", decode_stall_cycles, value);
      if (value == 0 || value > 32'(edge_now - stall_start)) begin
        fail($sformatf("R0 downstream stall counter reads %0d", value));
      end
      audit_registers(0);
    endtask

    // 31 groups in flight, then a flush of the oldest
    task test_inflight();
      int          number;
      int          first_serial;
      int          position;
      logic [31:0] value;
      start_run();
      stream_settings();
      branch_every_group = 1;
      destination_percent = 95;
      wait_dispatches(10);
      first_serial = serial_next + 2;
      retire_stop_serial = first_serial;
      count_from_serial = first_serial;
      counted_groups = 0;
      while (counted_groups < 31 && edge_now < 2000) begin
        tick();
      end
      run_ticks(40);
      $display("rename_tb: inflight: %0d groups dispatched with retire held", counted_groups);
      if (counted_groups != 31) begin
        fail($sformatf("%0d groups left R0 with retire held, expected 31", counted_groups));
      end
      register_expect(8'h21, 31);
      register_read(8'h2B, value);
      if (value == 0) begin
        fail("in-flight stall counter is zero with 31 groups in flight");
      end
      position = -1;
      foreach (model.inflight[i]) begin
        if (model.record[model.inflight[i]].serial == first_serial) begin
          position = i;
        end
      end
      if (position != 0) begin
        fail("bench: oldest group in flight is not the first held group");
      end
      number = model.inflight[0];
      $display("rename_tb: inflight: flush of the oldest group %0d", number);
      flush_now(number, 2);
      retire_stop_serial = -1;
      count_from_serial = -1;
      retire_delay = 0;
      wait_dispatches(60);
      decode_mode = 0;
      retire_delay = 2;
      audit_registers(0);
    endtask

    // Reset in mid-traffic and an access on every port in the first cycle after reset
    task test_reset();
      longint rise;
      longint fall;
      start_run();
      stream_settings();
      branch_every_group = 1;
      flush_permille = 20;
      run_ticks(150);
      flush_permille = 0;

      // Reset 1: a register access acknowledged at the reset edge, a group taken there
      while (register_busy) begin
        tick();
      end
      register_queue.push_back('{write: 0, address: 8'h28, data: '0, has_expected: 0, expected: '0, exact: 0});
      tick();
      if (register_sample_edge != edge_now) begin
        fail("bench: register request not sampled at once");
      end
      tick();
      reset_intent = 1;
      tick();
      rise = edge_now;
      $display("rename_tb: reset: long reset at edge %0d", rise);
      if (!(decode_valid && seen_decode_ready === 1'b1)) begin
        fail("no decode transfer in the cycle core_rst rose");
      end
      if (seen_dispatch_valid !== 1'b1) begin
        fail("dispatch_valid low in the cycle core_rst rose");
      end
      if (register_busy) begin
        fail("register access not acknowledged in the cycle core_rst rose");
      end
      decode_mode = 0;
      decode_holding = 0;
      run_ticks(4);
      reset_intent = 0;
      while (edge_now < port_open_edge + 2) begin
        tick();
      end
      audit_registers(1);

      // Reset 2: one-cycle pulse with a register request sampled one edge before
      stream_settings();
      branch_every_group = 1;
      flush_permille = 20;
      run_ticks(200);
      flush_permille = 0;
      while (register_busy) begin
        tick();
      end
      register_queue.push_back('{write: 0, address: 8'h22, data: '0, has_expected: 1, expected: '0, exact: 1});
      register_queue.push_back('{write: 0, address: 8'h21, data: '0, has_expected: 1, expected: '0, exact: 1});
      tick();
      reset_intent = 1;
      tick();
      rise = edge_now;
      $display("rename_tb: reset: one-cycle reset at edge %0d", rise);
      if (!(decode_valid && seen_decode_ready === 1'b1)) begin
        fail("no decode transfer in the cycle core_rst rose");
      end
      reset_intent = 0;
      port_access_intent = 1;
      tick();
      fall = edge_now;
      if (reset_fall_edge != fall) begin
        fail("bench: reset did not end at the expected edge");
      end
      while (edge_now < fall + 20) begin
        tick();
      end
      if (first_accept_after_reset != fall + 16) begin
        fail($sformatf("first group after reset taken %0d edges after core_rst was sampled low, expected 16",
                       first_accept_after_reset - fall));
      end
      run_ticks(120);
      decode_mode = 0;
      audit_registers(0);

      // Reset 3: during a flush recovery
      stream_settings();
      branch_every_group = 1;
      wait_dispatches(12);
      flush_now(youngest_group(), 5);
      run_ticks(3);
      reset_intent = 1;
      run_ticks(2);
      reset_intent = 0;
      port_access_intent = 1;
      $display("rename_tb: reset: during a flush recovery");
      run_ticks(140);
      decode_mode = 0;
      audit_registers(0);

      // Reset 4: with the queue full
      stream_settings();
      credit_mode = Hold;
      run_ticks(80);
      if (seen_decode_ready !== 1'b0) begin
        fail("bench: queue not full before reset");
      end
      reset_intent = 1;
      run_ticks(3);
      reset_intent = 0;
      port_access_intent = 1;
      credit_mode = Prompt;
      $display("rename_tb: reset: with the queue full");
      run_ticks(120);
      decode_mode = 0;
      audit_registers(0);
    endtask

    // Request held across map writes: lane 0 writes at E4, lane 9 at E5
    task map_write_timing();
      decode_group_t group;
      logic [31:0]   old_low;
      logic [31:0]   old_high;
      logic [31:0]   new_low;
      logic [31:0]   new_high;
      longint        accepted;
      int            offsets [4][2] = '{'{1, 4}, '{2, 5}, '{3, -1}, '{4, -1}};
      bit            high [4] = '{0, 1, 0, 1};
      for (int pass = 0; pass < 4; pass++) begin
        stream_settings();
        decode_mode = 0;
        wait_quiet();
        old_low = model.map_word(0, 1);
        old_high = model.map_word(0, 2);
        new_low = old_low;
        new_low[23:16] = model.peek_tag(0, 0);
        new_high = old_high;
        new_high[15:8] = model.peek_tag(0, 1);
        group = blank_group();
        set_lane(group, 0, {1'b1, 1'b0, 5'd6}, '0, '0, 0);
        set_lane(group, 9, {1'b1, 1'b0, 5'd9}, '0, '0, 0);
        decode_script.push_back(group);
        decode_mode = 1;
        tick();
        accepted = edge_now;
        if (!(decode_valid && seen_decode_ready === 1'b1)) begin
          fail("bench: map-write group not taken at once");
        end
        for (int r = 0; r < 2; r++) begin
          if (offsets[pass][r] >= 0) begin
            while (edge_now < accepted + offsets[pass][r] - 1) begin
              tick();
            end
            if (register_busy) begin
              fail("bench: register port busy");
            end
            if (!high[pass]) begin
              register_queue.push_back('{write: 0, address: 8'h01, data: '0, has_expected: 1,
                                         expected: offsets[pass][r] >= 4 ? new_low : old_low, exact: 1});
            end else begin
              register_queue.push_back('{write: 0, address: 8'h02, data: '0, has_expected: 1,
                                         expected: offsets[pass][r] >= 5 ? new_high : old_high, exact: 1});
            end
            tick();
            if (register_sample_edge != accepted + offsets[pass][r]) begin
              fail("bench: register request not sampled at the planned edge");
            end
          end
        end
        while (register_busy || register_queue.size() > 0) begin
          tick();
        end
      end
    endtask

    task test_regport();
      logic [31:0] value;
      logic [7:0]  targets [18] = '{8'h00, 8'h09, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h1A, 8'h20, 8'h21, 8'h22, 8'h23,
                                    8'h15, 8'h24, 8'h2F, 8'h30, 8'h80, 8'hFF};
      start_run();
      stream_settings();
      decode_mode = 0;
      wait_quiet();
      $display("rename_tb: regport: every address after reset");
      for (int address = 0; address < 256; address++) begin
        if (address >= 8'h29 && address <= 8'h2E) begin
          register_expect(8'(address), '0);
        end else begin
          register_check(8'(address));
        end
      end

      $display("rename_tb: regport: every address after traffic");
      stream_settings();
      branch_every_group = 1;
      flush_permille = 20;
      retire_mode = RandomCount;
      retire_percent = 40;
      run_ticks(250);
      flush_permille = 0;
      decode_mode = 0;
      retire_mode = Prompt;
      wait_quiet();
      for (int address = 0; address < 256; address++) begin
        if (address < 8'h29 || address > 8'h2E) begin
          register_check(8'(address));
        end
      end

      $display("rename_tb: regport: writes to registers that are not counters");
      foreach (targets[i]) begin
        register_write(targets[i], random_word() | 32'h0000_0101);
        register_check(targets[i]);
      end

      $display("rename_tb: regport: counter clears");
      for (int address = 8'h28; address <= 8'h2E; address++) begin
        register_write(8'(address), '0);
      end
      for (int address = 8'h28; address <= 8'h2E; address++) begin
        register_expect(8'(address), '0);
      end

      $display("rename_tb: regport: requests with gaps");
      for (int gap = 1; gap <= 3; gap++) begin
        register_gap = gap;
        register_check(8'h23);
        register_check(8'h28);
        register_check(8'h0F);
      end
      register_gap = 0;

      $display("rename_tb: regport: counter clear meeting a dispatch");
      stream_settings();
      wait_dispatches(12);
      register_check(8'h28);
      register_check(8'h23);
      clear_met_dispatch = 0;
      register_write(8'h28, '0);
      if (!clear_met_dispatch) begin
        fail("bench: counter clear did not meet a dispatch");
      end
      register_check(8'h28);
      register_check(8'h28);
      decode_mode = 0;
      wait_quiet();
      register_check(8'h28);

      $display("rename_tb: regport: requests held across map writes");
      map_write_timing();

      $display("rename_tb: regport: recovery counter");
      stream_settings();
      branch_every_group = 1;
      decode_mode = 0;
      wait_quiet();
      register_write(8'h2E, '0);
      decode_mode = 2;
      wait_dispatches(10);
      flush_now(youngest_group(), 1);
      run_ticks(20);
      decode_mode = 0;
      wait_quiet();
      register_read(8'h2E, value);
      $display("rename_tb: regport: recovery counter reads %0d after one flush", value);
      if (value < 3 || value > 4) begin
        fail($sformatf("recovery counter reads %0d after one flush, expected 3 or 4", value));
      end
      audit_registers(0);
    endtask

    // Come to rest with decode idle and the register port free
    task settle();
      stream_settings();
      decode_mode = 0;
      wait_quiet();
      while (register_busy || register_queue.size() > 0) begin
        tick();
      end
    endtask

    function void check_reset_span(longint rise, longint fall, int cycles);
      if (reset_rise_edge != rise || reset_fall_edge != fall || fall != rise + cycles) begin
        fail($sformatf("bench: core_rst sampled high from edge %0d and low at edge %0d, planned for %0d cycles", rise,
                       fall, cycles));
      end
    endfunction

    // Decode valid in the cycle that ends at X only
    // That cycle comes before the first counted one, so the stall counter must read zero.
    task stall_at_reset_end(int cycles);
      decode_group_t group;
      longint        rise;
      longint        fall;
      settle();
      $display("rename_tb: counter_reset: %0d-cycle reset, decode valid only in the cycle ending at X", cycles);
      reset_intent = 1;
      tick();
      rise = edge_now;
      run_ticks(cycles - 1);

      // Present lane 0 for one cycle and withdraw it
      reset_intent = 0;
      group = blank_group();
      group.lane_valid[0] = 1'b1;
      decode_current = group;
      decode_holding = 1;
      tick();
      fall = edge_now;
      decode_holding = 0;
      check_reset_span(rise, fall, cycles);

      read_at(8'h2D, fall + 16, '0);
      read_at(8'h2E, fall + 19, '0);
      while (register_busy) begin
        tick();
      end
    endtask

    // Decode valid from the cycle after R until the group is taken at X+16
    // decode_ready is low up to the cycle ending at X+15 and counting starts with the cycle after X, so a read
    // sampled at X+16 sees 15 stall cycles whatever the length of the reset.
    task stall_through_fill(int cycles);
      longint rise;
      longint fall;
      settle();
      $display("rename_tb: counter_reset: %0d-cycle reset, decode valid through the reset and the ring fill", cycles);
      reset_intent = 1;
      tick();
      rise = edge_now;

      // Present a group from the next cycle on
      decode_mode = 1;
      decode_script.push_back(make_group());
      run_ticks(cycles - 1);
      reset_intent = 0;
      tick();
      fall = edge_now;
      check_reset_span(rise, fall, cycles);

      read_at(8'h2D, fall + 16, 32'd15);
      if (first_accept_after_reset != fall + 16) begin
        fail($sformatf("bench: group held through the ring fill taken at edge %0d, expected %0d",
                       first_accept_after_reset, fall + 16));
      end
      read_at(8'h2E, fall + 19, '0);
      while (register_busy) begin
        tick();
      end
      decode_mode = 0;
    endtask

    // Reset sampled at F1 of a flush, so the recovery is abandoned at F2 and never counted
    task recovery_under_reset(int cycles);
      longint flush_edge;
      longint rise;
      longint fall;
      settle();
      branch_every_group = 1;
      decode_mode = 2;
      wait_dispatches(12);

      // Stop decode before the flush, so no group waits through the reset
      decode_mode = 0;
      while (decode_holding) begin
        tick();
      end
      flush_now(youngest_group(), 3);
      flush_edge = edge_now;
      $display("rename_tb: counter_reset: %0d-cycle reset from F1 of the flush at edge %0d", cycles, flush_edge);
      reset_intent = 1;
      tick();
      rise = edge_now;
      run_ticks(cycles - 1);
      reset_intent = 0;
      tick();
      fall = edge_now;
      check_reset_span(rise, fall, cycles);
      if (rise != flush_edge + 1) begin
        fail($sformatf("bench: reset sampled at edge %0d, not at F1 of the flush at edge %0d", rise, flush_edge));
      end

      read_at(8'h2E, fall + 16, '0);
      read_at(8'h2D, fall + 19, '0);
      while (register_busy) begin
        tick();
      end
    endtask

    // R0 stalled for one reason when a one-cycle reset arrives
    // The stall is seen in the cycle after R, before the reset reaches R0, and must not be counted.
    task stall_under_reset(logic [7:0] address);
      longint rise;
      longint fall;
      settle();
      branch_percent = 0;
      case (address)
        8'h29, 8'h2A: begin
          retire_mode = Hold;
          class_mode = 0;
          fp_percent = address == 8'h2A ? 100 : 0;
          destination_percent = 100;
        end
        8'h2B: begin
          retire_mode = Hold;
          destination_percent = 0;
        end
        default: credit_mode = Hold;
      endcase
      decode_mode = 2;
      run_ticks(100);
      if (seen_decode_ready !== 1'b0) begin
        fail($sformatf("bench: decode_ready still high, so R0 may not be stalled for counter 0x%h", address));
      end

      // Withdraw decode and reset for one cycle
      $display("rename_tb: counter_reset: 1-cycle reset with R0 stalled for counter 0x%h", address);
      decode_mode = 0;
      decode_holding = 0;
      reset_intent = 1;
      tick();
      rise = edge_now;
      reset_intent = 0;
      tick();
      fall = edge_now;
      check_reset_span(rise, fall, 1);
      retire_mode = Prompt;
      credit_mode = Prompt;

      read_at(address, fall + 16, '0);
      read_at(8'h2D, fall + 19, '0);
      while (register_busy) begin
        tick();
      end
    endtask

    // Counters after resets of one and three cycles
    task test_counter_reset();
      int lengths [2] = '{1, 3};
      start_run();
      foreach (lengths[i]) begin
        stall_at_reset_end(lengths[i]);
        stall_through_fill(lengths[i]);
        recovery_under_reset(lengths[i]);
      end
      for (int address = 8'h29; address <= 8'h2C; address++) begin
        stall_under_reset(8'(address));
      end
      settle();
      audit_registers(0);
    endtask

    function void random_settings();
      int choice;
      lane_percent = random_below(4) == 0 ? 100 : 20 + random_below(81);
      zero_group_percent = random_below(3) == 0 ? 5 : 0;
      destination_percent = 40 + random_below(61);
      class_mode = random_below(2);
      fp_percent = random_below(101);
      source_percent = random_below(101);
      dependency_percent = random_below(101);
      branch_percent = 5 + random_below(30);
      branch_every_group = chance(30);
      register_span = random_below(3) == 0 ? 2 + random_below(6) : 32;
      decode_mode = 2;
      decode_percent = random_below(3) == 0 ? 100 : 20 + random_below(81);
      choice = random_below(4);
      credit_mode = choice == 0 ? Prompt : RandomDelay;
      credit_delay = 1 + random_below(3);
      credit_delay_max = credit_delay + (choice == 3 ? 40 : random_below(8));
      choice = random_below(3);
      retire_mode = choice == 0 ? Prompt : choice == 1 ? RandomCount : Trickle;
      retire_delay = random_below(12);
      retire_percent = 20 + random_below(70);
      retire_interval = 1 + random_below(5);
      retire_stop_serial = -1;
      flush_permille = random_below(4) * 15;
      flush_restart_permille = 120;
      register_random_percent = 4;
    endfunction

    task test_random();
      start_run();
      for (int phase = 0; phase < 24; phase++) begin
        random_settings();
        $display("rename_tb: random: phase %0d lanes %0d%% registers %0d flush %0d/1000 credit mode %0d retire mode %0d",
                 phase, lane_percent, register_span, flush_permille, credit_mode, retire_mode);
        run_ticks(500);
        if (phase == 13) begin
          reset_intent = 1;
          run_ticks(1 + random_below(4));
          reset_intent = 0;
          $display("rename_tb: random: reset in mid-traffic");
        end
        if (phase % 6 == 5) begin
          stream_settings();
          decode_mode = 0;
          register_random_percent = 0;
          audit_registers(0);
        end
      end
    endtask

  endclass

  rename_tests tests = new();

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    random_state = random_state ^ (64'(seed_value) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    `ifdef RENAME_ECO
    model.integer_zero_has_no_tag = 1;
    `endif
    $display("rename_tb: test %s seed %0d period %0.3f ns", test_name, seed_value, period_ns);
    case (test_name)
      "workload": tests.test_workload();
      "latency": tests.test_latency();
      "flush": tests.test_flush();
      "starve": tests.test_starve();
      "credit": tests.test_credit();
      "queue_full": tests.test_queue_full();
      "inflight": tests.test_inflight();
      "reset": begin
        tests.test_reset();
        tests.test_counter_reset();
      end
      "regport": tests.test_regport();
      "counter_reset": tests.test_counter_reset();
      "random": tests.test_random();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

  // Stop a run that no longer advances
  initial begin
    #1;
    #(period_ns * real'(tick_limit + 1000));
    fail("watchdog: simulation time limit reached");
    finish_run();
  end

endmodule
