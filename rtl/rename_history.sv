// Rename history

module rename_history #(parameter int FIRST_HALF_LANES = 5) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         flush,
  input  logic [5:0]   flush_group,
  input  logic [3:0]   flush_lane,
  input  logic [1:0]   retire_count,
  input  logic         pop,
  input  logic         s1_valid,
  input  logic         checkpoint_write,
  input  logic [255:0] map_int,
  input  logic [255:0] map_fp,
  input  logic [9:0]   int_head,
  input  logic [9:0]   fp_head,
  output logic [5:0]   alloc_group,
  output logic         inflight_full,
  input  logic         dispatch_take,
  // Log and slot state are addressed by the low five bits.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]   dispatch_group,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [9:0]   dispatch_lane_valid,
  input  logic [779:0] dispatch_uop,
  output logic         restore,
  output logic [255:0] restore_int,
  output logic [255:0] restore_fp,
  output logic [9:0]   replay_valid,
  output logic [9:0]   replay_class,
  output logic [49:0]  replay_index,
  output logic [79:0]  replay_tag,
  output logic         recovery_hold,
  output logic         head_restore,
  output logic [9:0]   int_restore_head,
  output logic [9:0]   fp_restore_head,
  output logic [9:0]   int_free_valid,
  output logic [79:0]  int_free_tag,
  output logic [9:0]   fp_free_valid,
  output logic [79:0]  fp_free_tag,
  output logic [5:0]   inflight_count,
  output logic [5:0]   pending_retire
);

  logic        retire_read;
  logic [5:0]  retire_group;
  logic [3:0]  retire_last_lane;
  logic [4:0]  previous_slot;
  logic [9:0]  group_int_head;
  logic [9:0]  group_fp_head;
  logic        group_previous_in_stage1;
  logic [3:0]  previous_last_lane;
  logic        recovery_log_read;
  logic [4:0]  recovery_log_slot;
  logic        log_busy;
  logic        log_read;
  logic [4:0]  log_read_slot;
  logic [9:0]  log_dest_valid;
  logic [9:0]  log_dest_class;
  logic [49:0] log_dest_index;
  logic [79:0] log_new_tag;
  logic [79:0] log_old_tag;
  logic        lower;
  logic [4:0]  lower_slot;
  logic [3:0]  lower_lane;

  if (FIRST_HALF_LANES < 4 || FIRST_HALF_LANES > 6) begin : gen_half_check
    $error("FIRST_HALF_LANES must be 4, 5 or 6");
  end

  // Group numbering and flight
  rename_group_count group_count (
    .clk           (clk),
    .reset         (reset),
    .pop           (pop),
    .flush         (flush),
    .flush_group   (flush_group),
    .retire_read   (retire_read),
    .retire_group  (retire_group),
    .alloc_group   (alloc_group),
    .inflight_count(inflight_count),
    .inflight_full (inflight_full)
  );

  // Checkpoints, written at pop and read at F1
  rename_checkpoint checkpoint (
    .clk             (clk),
    .checkpoint_write(checkpoint_write),
    .write_group     (alloc_group),
    .map_int         (map_int),
    .map_fp          (map_fp),
    .read            (flush),
    .read_group      (flush_group),
    .checkpoint_int  (restore_int),
    .checkpoint_fp   (restore_fp)
  );

  // Per-slot state
  rename_slot_state slot_state (
    .clk                     (clk),
    .test_enable             (test_enable),
    .pop                     (pop),
    .pop_slot                (alloc_group[4:0]),
    .previous_in_stage1      (s1_valid),
    .int_head                (int_head),
    .fp_head                 (fp_head),
    .dispatch_take           (dispatch_take),
    .dispatch_slot           (dispatch_group[4:0]),
    .dispatch_lane_valid     (dispatch_lane_valid),
    .lower                   (lower),
    .lower_slot              (lower_slot),
    .lower_lane              (lower_lane),
    .flush_slot              (flush_group[4:0]),
    .flush_int_head          (group_int_head),
    .flush_fp_head           (group_fp_head),
    .flush_previous_in_stage1(group_previous_in_stage1),
    .previous_slot           (previous_slot),
    .previous_last_lane      (previous_last_lane),
    .retire_slot             (retire_group[4:0]),
    .retire_last_lane        (retire_last_lane)
  );

  // Log read port, recovery first
  assign log_read = recovery_log_read | retire_read;
  assign log_read_slot = recovery_log_read ? recovery_log_slot : retire_group[4:0];

  rename_log log (
    .clk        (clk),
    .write      (dispatch_take),
    .write_slot (dispatch_group[4:0]),
    .lane_valid (dispatch_lane_valid),
    .uop        (dispatch_uop),
    .read       (log_read),
    .read_slot  (log_read_slot),
    .dest_valid (log_dest_valid),
    .dest_class (log_dest_class),
    .dest_index (log_dest_index),
    .new_tag    (log_new_tag),
    .old_tag    (log_old_tag)
  );

  // Retire
  rename_retire retire (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .retire_count  (retire_count),
    .log_busy      (log_busy),
    .retire_read   (retire_read),
    .retire_group  (retire_group),
    .pending_retire(pending_retire),
    .last_lane     (retire_last_lane),
    .log_dest_valid(log_dest_valid),
    .log_dest_class(log_dest_class),
    .log_old_tag   (log_old_tag),
    .int_free_valid(int_free_valid),
    .int_free_tag  (int_free_tag),
    .fp_free_valid (fp_free_valid),
    .fp_free_tag   (fp_free_tag)
  );

  // Flush recovery
  rename_recovery #(.FIRST_HALF_LANES(FIRST_HALF_LANES)) recovery (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (test_enable),
    .flush                   (flush),
    .flush_slot              (flush_group[4:0]),
    .flush_lane              (flush_lane),
    .previous_slot           (previous_slot),
    .group_int_head          (group_int_head),
    .group_fp_head           (group_fp_head),
    .group_previous_in_stage1(group_previous_in_stage1),
    .previous_last_lane      (previous_last_lane),
    .log_read                (recovery_log_read),
    .log_read_slot           (recovery_log_slot),
    .log_busy                (log_busy),
    .log_dest_valid          (log_dest_valid),
    .log_dest_class          (log_dest_class),
    .restore                 (restore),
    .replay_valid            (replay_valid),
    .recovery_hold           (recovery_hold),
    .head_restore            (head_restore),
    .int_restore_head        (int_restore_head),
    .fp_restore_head         (fp_restore_head),
    .lower                   (lower),
    .lower_slot              (lower_slot),
    .lower_lane              (lower_lane)
  );

  // Replay fields straight from the log word
  assign replay_class = log_dest_class;
  assign replay_index = log_dest_index;
  assign replay_tag = log_new_tag;

endmodule
