// Rename pipeline core

module rename_core #(parameter int FIRST_HALF_LANES = 5) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         queue_valid,
  input  logic [9:0]   queue_lane_valid,
  input  logic [459:0] queue_uop,
  output logic         r0_take,
  input  logic [255:0] int_window_tag,
  // Only the window position of each head is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   int_head,
  input  logic [5:0]   int_window_count,
  input  logic [255:0] fp_window_tag,
  input  logic [9:0]   fp_head,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   fp_window_count,
  output logic         pop,
  output logic [3:0]   int_pop_count,
  output logic [3:0]   fp_pop_count,
  input  logic [5:0]   alloc_group,
  output logic         s1_valid,
  output logic         r0_valid,
  output logic         checkpoint_write,
  output logic [255:0] map_int,
  output logic [255:0] map_fp,
  input  logic         flush,
  input  logic         recovery_hold,
  input  logic         inflight_full,
  input  logic         restore,
  input  logic [255:0] restore_int,
  input  logic [255:0] restore_fp,
  input  logic [9:0]   replay_valid,
  input  logic [9:0]   replay_class,
  input  logic [49:0]  replay_index,
  input  logic [79:0]  replay_tag,
  input  logic         credit_available,
  output logic         dispatch_take,
  output logic [9:0]   do_lane_valid,
  output logic [779:0] do_uop,
  output logic [5:0]   do_group,
  output logic         stall_int_tags,
  output logic         stall_fp_tags,
  output logic         stall_downstream
);

  localparam int H = FIRST_HALF_LANES;

  logic                  do_valid;
  logic                  int_tags_ready;
  logic                  fp_tags_ready;
  logic                  s1_blocked;
  logic                  do_load;
  logic                  r0_branch;
  logic [179:0]          read_specifier;
  logic [239:0]          read_tag;
  logic [H-1:0]          first_write_valid;
  logic [H-1:0]          first_write_class;
  logic [5*H-1:0]        first_write_index;
  logic [8*H-1:0]        first_write_tag;
  logic [9-H:0]          second_write_valid;
  logic [9-H:0]          second_write_class;
  logic [49-5*H:0]       second_write_index;
  logic [79-8*H:0]       second_write_tag;
  logic [9:0]            s1_lane_valid;
  logic [459:0]          s1_uop;
  logic [5:0]            s1_group;
  logic [79:0]           s1_new_tag;
  logic [79:0]           s1_source1_tag;
  logic [79:0]           s1_source2_tag;
  logic [79:0]           s1_old_tag;

  // Decide the advance from registered state
  assign int_tags_ready = int_window_count >= 6'(int_pop_count);
  assign fp_tags_ready = fp_window_count >= 6'(fp_pop_count);
  assign s1_blocked = s1_valid & do_valid & ~credit_available;
  assign pop = r0_valid & ~s1_blocked & int_tags_ready & fp_tags_ready & ~recovery_hold & ~inflight_full & ~flush & ~reset;
  assign r0_take = queue_valid & (~r0_valid | pop) & ~flush & ~reset;
  assign dispatch_take = do_valid & credit_available & ~flush & ~reset;
  assign do_load = s1_valid & ~s1_blocked & ~flush;
  assign checkpoint_write = pop & r0_branch;

  // Report why R0 holds
  assign stall_int_tags = r0_valid & ~int_tags_ready;
  assign stall_fp_tags = r0_valid & ~fp_tags_ready;
  assign stall_downstream = r0_valid & s1_blocked;

  // Track the stage valids
  always_ff @(posedge clk) begin
    r0_valid <= r0_take | (r0_valid & ~pop & ~flush & ~reset);
    s1_valid <= pop | (s1_blocked & ~flush & ~reset);
    do_valid <= (s1_valid | (do_valid & ~credit_available)) & ~flush & ~reset;
  end

  rename_stage1 #(.FIRST_HALF_LANES(H)) stage1 (
    .clk             (clk),
    .test_enable     (test_enable),
    .r0_take         (r0_take),
    .queue_lane_valid(queue_lane_valid),
    .queue_uop       (queue_uop),
    .int_window_tag  (int_window_tag),
    .int_head        (int_head[4:0]),
    .fp_window_tag   (fp_window_tag),
    .fp_head         (fp_head[4:0]),
    .pop             (pop),
    .s1_valid        (s1_valid),
    .alloc_group     (alloc_group),
    .int_pop_count   (int_pop_count),
    .fp_pop_count    (fp_pop_count),
    .r0_branch       (r0_branch),
    .read_specifier  (read_specifier),
    .read_tag        (read_tag),
    .write_valid     (first_write_valid),
    .write_class     (first_write_class),
    .write_index     (first_write_index),
    .write_tag       (first_write_tag),
    .s1_lane_valid   (s1_lane_valid),
    .s1_uop          (s1_uop),
    .s1_group        (s1_group),
    .s1_new_tag      (s1_new_tag),
    .s1_source1_tag  (s1_source1_tag),
    .s1_source2_tag  (s1_source2_tag),
    .s1_old_tag      (s1_old_tag)
  );

  rename_stage2 #(.FIRST_HALF_LANES(H)) stage2 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .do_load       (do_load),
    .s1_lane_valid (s1_lane_valid),
    .s1_uop        (s1_uop),
    .s1_group      (s1_group),
    .s1_new_tag    (s1_new_tag),
    .s1_source1_tag(s1_source1_tag),
    .s1_source2_tag(s1_source2_tag),
    .s1_old_tag    (s1_old_tag),
    .write_valid   (second_write_valid),
    .write_class   (second_write_class),
    .write_index   (second_write_index),
    .write_tag     (second_write_tag),
    .do_lane_valid (do_lane_valid),
    .do_uop        (do_uop),
    .do_group      (do_group)
  );

  rename_map #(.FIRST_HALF_LANES(H)) map (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_specifier(read_specifier),
    .read_tag      (read_tag),
    .first_write   (pop),
    .second_write  (do_load),
    .write_valid   ({second_write_valid, first_write_valid}),
    .write_class   ({second_write_class, first_write_class}),
    .write_index   ({second_write_index, first_write_index}),
    .write_tag     ({second_write_tag, first_write_tag}),
    .restore       (restore),
    .restore_int   (restore_int),
    .restore_fp    (restore_fp),
    .replay_valid  (replay_valid),
    .replay_class  (replay_class),
    .replay_index  (replay_index),
    .replay_tag    (replay_tag),
    .map_int       (map_int),
    .map_fp        (map_fp)
  );

endmodule
