// Rename block top level

module rename #(
  parameter int FIRST_HALF_LANES = 5
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         decode_valid,
  input  logic [9:0]   decode_lane_valid,
  input  logic [459:0] decode_uop,
  output logic         decode_ready,
  output logic         dispatch_valid,
  output logic [9:0]   dispatch_lane_valid,
  output logic [779:0] dispatch_uop,
  input  logic         dispatch_credit,
  input  logic [1:0]   retire_count,
  input  logic         flush_valid,
  input  logic [5:0]   flush_checkpoint,
  input  logic [3:0]   flush_lane,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Writes only clear counters, so the write data is never used
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched in the layout
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Port registers
  logic         reset_q;
  logic         reset_decode_q;
  logic         reset_queue_q;
  logic         reset_core_q;
  logic         reset_int_freelist_q;
  logic         reset_fp_freelist_q;
  logic         reset_history_q;
  logic         reset_credit_q;
  logic         reset_register_q;
  logic         flush_valid_q;
  logic [5:0]   flush_checkpoint_q;
  logic [3:0]   flush_lane_q;
  logic [1:0]   retire_count_q;
  logic         dispatch_credit_q;
  logic         reg_req_q;
  logic         reg_we_q;
  logic [7:0]   reg_addr_q;

  // Port inputs after reset masking
  logic         flush_decode;
  logic         flush_queue;
  logic         flush_core;
  logic         flush_int_freelist;
  logic         flush_fp_freelist;
  logic         flush_history;
  logic [1:0]   retire;
  logic         credit_return;
  logic         request;

  // Decode input and queue
  logic         fill_done;
  logic         input_valid;
  logic [9:0]   input_lane_valid;
  logic [459:0] input_uop;
  logic         decode_stall;
  logic         queue_write;
  logic [5:0]   queue_count;
  logic         queue_valid;
  logic [9:0]   queue_lane_valid;
  logic [459:0] queue_uop;
  logic         r0_take;

  // Free lists
  logic         int_fill_done;
  logic [255:0] int_window_tag;
  logic [9:0]   int_head;
  logic [5:0]   int_window_count;
  logic [9:0]   int_tail;
  logic [4:0]   int_staging_count;
  logic         fp_fill_done;
  logic [255:0] fp_window_tag;
  logic [9:0]   fp_head;
  logic [5:0]   fp_window_count;
  logic [9:0]   fp_tail;
  logic [4:0]   fp_staging_count;

  // Core
  logic         pop;
  logic [3:0]   int_pop_count;
  logic [3:0]   fp_pop_count;
  logic         s1_valid;
  logic         r0_valid;
  logic         checkpoint_write;
  logic [255:0] map_int;
  logic [255:0] map_fp;
  logic         credit_available;
  logic         dispatch_take;
  logic [9:0]   do_lane_valid;
  logic [779:0] do_uop;
  logic [5:0]   do_group;
  logic         stall_int_tags;
  logic         stall_fp_tags;
  logic         stall_downstream;

  // History
  logic [5:0]   alloc_group;
  logic         inflight_full;
  logic         restore;
  logic [255:0] restore_int;
  logic [255:0] restore_fp;
  logic [9:0]   replay_valid;
  logic [9:0]   replay_class;
  logic [49:0]  replay_index;
  logic [79:0]  replay_tag;
  logic         recovery_hold;
  logic         head_restore;
  logic [9:0]   int_restore_head;
  logic [9:0]   fp_restore_head;
  logic [9:0]   int_free_valid;
  logic [79:0]  int_free_tag;
  logic [9:0]   fp_free_valid;
  logic [79:0]  fp_free_tag;
  logic [5:0]   inflight_count;
  logic [5:0]   pending_retire;

  // Credits
  logic [3:0]   credit_count;

  // Register the reset and the port inputs
  always_ff @(posedge core_clk) begin
    reset_q            <= core_rst;
    flush_checkpoint_q <= flush_checkpoint;
    flush_lane_q       <= flush_lane;
    reg_we_q           <= reg_we;
    reg_addr_q         <= reg_addr;
  end

  // Register a reset copy for each unit
  // One reset register for the whole block put its fan-out tree on the worst setup path, so each
  // unit samples core_rst into a copy of its own, placed near it. The copies change at the same
  // edge as reset_q, and keep stops synthesis from merging them.
  (* keep *) always_ff @(posedge core_clk) reset_decode_q       <= core_rst;
  (* keep *) always_ff @(posedge core_clk) reset_queue_q        <= core_rst;
  (* keep *) always_ff @(posedge core_clk) reset_core_q         <= core_rst;
  (* keep *) always_ff @(posedge core_clk) reset_int_freelist_q <= core_rst;
  (* keep *) always_ff @(posedge core_clk) reset_fp_freelist_q  <= core_rst;
  (* keep *) always_ff @(posedge core_clk) reset_history_q      <= core_rst;
  (* keep *) always_ff @(posedge core_clk) reset_credit_q       <= core_rst;
  (* keep *) always_ff @(posedge core_clk) reset_register_q     <= core_rst;

  // Drop requests sampled at the edge that ends reset, since reset_q was still high in their cycle
  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      flush_valid_q     <= 1'b0;
      retire_count_q    <= 2'd0;
      dispatch_credit_q <= 1'b0;
      reg_req_q         <= 1'b0;
    end else begin
      flush_valid_q     <= flush_valid;
      retire_count_q    <= retire_count;
      dispatch_credit_q <= dispatch_credit;
      reg_req_q         <= reg_req;
    end
  end

  // Ignore port inputs during reset
  assign flush_decode       = flush_valid_q & ~reset_decode_q;
  assign flush_queue        = flush_valid_q & ~reset_queue_q;
  assign flush_core         = flush_valid_q & ~reset_core_q;
  assign flush_int_freelist = flush_valid_q & ~reset_int_freelist_q;
  assign flush_fp_freelist  = flush_valid_q & ~reset_fp_freelist_q;
  assign flush_history      = flush_valid_q & ~reset_history_q;
  assign retire             = reset_history_q ? 2'd0 : retire_count_q;
  assign credit_return      = dispatch_credit_q & ~reset_credit_q;
  assign request            = reg_req_q & ~reset_register_q;

  assign fill_done = int_fill_done & fp_fill_done;

  // Decode input register
  rename_decode_input decode_input (
    .clk              (core_clk),
    .reset            (reset_decode_q),
    .test_enable      (scan_en),
    .flush            (flush_decode),
    .fill_done        (fill_done),
    .decode_valid     (decode_valid),
    .decode_lane_valid(decode_lane_valid),
    .decode_uop       (decode_uop),
    .decode_ready     (decode_ready),
    .queue_count      (queue_count),
    .queue_write      (queue_write),
    .r0_take          (r0_take),
    .input_valid      (input_valid),
    .input_lane_valid (input_lane_valid),
    .input_uop        (input_uop),
    .decode_stall     (decode_stall)
  );

  // Uop queue
  rename_queue queue (
    .clk             (core_clk),
    .reset           (reset_queue_q),
    .test_enable     (scan_en),
    .flush           (flush_queue),
    .input_valid     (input_valid),
    .input_lane_valid(input_lane_valid),
    .input_uop       (input_uop),
    .queue_write     (queue_write),
    .queue_count     (queue_count),
    .queue_valid     (queue_valid),
    .queue_lane_valid(queue_lane_valid),
    .queue_uop       (queue_uop),
    .r0_take         (r0_take)
  );

  // Rename pipeline and map
  rename_core #(
    .FIRST_HALF_LANES(FIRST_HALF_LANES)
  ) core (
    .clk             (core_clk),
    .reset           (reset_core_q),
    .test_enable     (scan_en),
    .queue_valid     (queue_valid),
    .queue_lane_valid(queue_lane_valid),
    .queue_uop       (queue_uop),
    .r0_take         (r0_take),
    .int_window_tag  (int_window_tag),
    .int_head        (int_head),
    .int_window_count(int_window_count),
    .fp_window_tag   (fp_window_tag),
    .fp_head         (fp_head),
    .fp_window_count (fp_window_count),
    .pop             (pop),
    .int_pop_count   (int_pop_count),
    .fp_pop_count    (fp_pop_count),
    .alloc_group     (alloc_group),
    .s1_valid        (s1_valid),
    .r0_valid        (r0_valid),
    .checkpoint_write(checkpoint_write),
    .map_int         (map_int),
    .map_fp          (map_fp),
    .flush           (flush_core),
    .recovery_hold   (recovery_hold),
    .inflight_full   (inflight_full),
    .restore         (restore),
    .restore_int     (restore_int),
    .restore_fp      (restore_fp),
    .replay_valid    (replay_valid),
    .replay_class    (replay_class),
    .replay_index    (replay_index),
    .replay_tag      (replay_tag),
    .credit_available(credit_available),
    .dispatch_take   (dispatch_take),
    .do_lane_valid   (do_lane_valid),
    .do_uop          (do_uop),
    .do_group        (do_group),
    .stall_int_tags  (stall_int_tags),
    .stall_fp_tags   (stall_fp_tags),
    .stall_downstream(stall_downstream)
  );

  // Integer free list
  rename_freelist int_freelist (
    .clk          (core_clk),
    .reset        (reset_int_freelist_q),
    .test_enable  (scan_en),
    .fill_done    (int_fill_done),
    .window_tag   (int_window_tag),
    .head         (int_head),
    .window_count (int_window_count),
    .pop          (pop),
    .pop_count    (int_pop_count),
    .free_valid   (int_free_valid),
    .free_tag     (int_free_tag),
    .flush        (flush_int_freelist),
    .restore      (head_restore),
    .restore_head (int_restore_head),
    .tail         (int_tail),
    .staging_count(int_staging_count)
  );

  // FP free list
  rename_freelist fp_freelist (
    .clk          (core_clk),
    .reset        (reset_fp_freelist_q),
    .test_enable  (scan_en),
    .fill_done    (fp_fill_done),
    .window_tag   (fp_window_tag),
    .head         (fp_head),
    .window_count (fp_window_count),
    .pop          (pop),
    .pop_count    (fp_pop_count),
    .free_valid   (fp_free_valid),
    .free_tag     (fp_free_tag),
    .flush        (flush_fp_freelist),
    .restore      (head_restore),
    .restore_head (fp_restore_head),
    .tail         (fp_tail),
    .staging_count(fp_staging_count)
  );

  // Checkpoints, rename log, retire and recovery
  rename_history #(
    .FIRST_HALF_LANES(FIRST_HALF_LANES)
  ) history (
    .clk                (core_clk),
    .reset              (reset_history_q),
    .test_enable        (scan_en),
    .flush              (flush_history),
    .flush_group        (flush_checkpoint_q),
    .flush_lane         (flush_lane_q),
    .retire_count       (retire),
    .pop                (pop),
    .s1_valid           (s1_valid),
    .checkpoint_write   (checkpoint_write),
    .map_int            (map_int),
    .map_fp             (map_fp),
    .int_head           (int_head),
    .fp_head            (fp_head),
    .alloc_group        (alloc_group),
    .inflight_full      (inflight_full),
    .dispatch_take      (dispatch_take),
    .dispatch_group     (do_group),
    .dispatch_lane_valid(do_lane_valid),
    .dispatch_uop       (do_uop),
    .restore            (restore),
    .restore_int        (restore_int),
    .restore_fp         (restore_fp),
    .replay_valid       (replay_valid),
    .replay_class       (replay_class),
    .replay_index       (replay_index),
    .replay_tag         (replay_tag),
    .recovery_hold      (recovery_hold),
    .head_restore       (head_restore),
    .int_restore_head   (int_restore_head),
    .fp_restore_head    (fp_restore_head),
    .int_free_valid     (int_free_valid),
    .int_free_tag       (int_free_tag),
    .fp_free_valid      (fp_free_valid),
    .fp_free_tag        (fp_free_tag),
    .inflight_count     (inflight_count),
    .pending_retire     (pending_retire)
  );

  // Dispatch credits
  rename_dispatch_credit dispatch_credit_counter (
    .clk             (core_clk),
    .reset           (reset_credit_q),
    .dispatch_take   (dispatch_take),
    .credit_return   (credit_return),
    .credit_available(credit_available),
    .credit_count    (credit_count)
  );

  // Dispatch outputs
  assign dispatch_valid      = dispatch_take & ~reset_q;
  assign dispatch_lane_valid = do_lane_valid;
  assign dispatch_uop        = do_uop;

  // Register port
  rename_register_port register_port (
    .clk              (core_clk),
    .reset            (reset_register_q),
    .test_enable      (scan_en),
    .fill_done        (fill_done),
    .request          (request),
    .write            (reg_we_q),
    .address          (reg_addr_q),
    .ack              (reg_ack),
    .read_data        (reg_rdata),
    .map_int          (map_int),
    .map_fp           (map_fp),
    .int_head         (int_head),
    .int_tail         (int_tail),
    .int_window_count (int_window_count),
    .int_staging_count(int_staging_count),
    .fp_head          (fp_head),
    .fp_tail          (fp_tail),
    .fp_window_count  (fp_window_count),
    .fp_staging_count (fp_staging_count),
    .queue_count      (queue_count),
    .inflight_count   (inflight_count),
    .pending_retire   (pending_retire),
    .credit_count     (credit_count),
    .dispatch_take    (dispatch_take),
    .stall_int_tags   (stall_int_tags),
    .stall_fp_tags    (stall_fp_tags),
    .stall_inflight   (r0_valid & inflight_full),
    .stall_downstream (stall_downstream),
    .recovery_hold    (recovery_hold),
    .decode_stall     (decode_stall)
  );

  // Tie off scan until the chains are stitched
  assign scan_out = '0;

endmodule
