// Rename log

module rename_log (
  input  logic         clk,
  input  logic         write,
  input  logic [4:0]   write_slot,
  input  logic [9:0]   lane_valid,
  // Only the destination and tag fields of each lane are logged.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [779:0] uop,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         read,
  input  logic [4:0]   read_slot,
  output logic [9:0]   dest_valid,
  output logic [9:0]   dest_class,
  output logic [49:0]  dest_index,
  output logic [79:0]  new_tag,
  output logic [79:0]  old_tag
);

  logic [229:0] write_word;
  logic [229:0] read_word;

  for (genvar lane = 0; lane < 10; lane++) begin : gen_lane
    // Pack the lane
    assign write_word[23*lane +: 5] = uop[78*lane +: 5];
    assign write_word[23*lane + 5] = uop[78*lane + 5];
    assign write_word[23*lane + 6] = lane_valid[lane] & uop[78*lane + 6];
    assign write_word[23*lane + 7 +: 8] = uop[78*lane + 46 +: 8];
    assign write_word[23*lane + 15 +: 8] = uop[78*lane + 70 +: 8];

    // Unpack the lane
    assign dest_index[5*lane +: 5] = read_word[23*lane +: 5];
    assign dest_class[lane] = read_word[23*lane + 5];
    assign dest_valid[lane] = read_word[23*lane + 6];
    assign new_tag[8*lane +: 8] = read_word[23*lane + 7 +: 8];
    assign old_tag[8*lane +: 8] = read_word[23*lane + 15 +: 8];
  end

  // Two lanes per macro
  for (genvar bank = 0; bank < 5; bank++) begin : gen_bank
    rename_regfile_32x46 macro (
      .clk          (clk),
      .read_enable  (read),
      .read_address (read_slot),
      .read_data    (read_word[46*bank +: 46]),
      .write_enable (write),
      .write_address(write_slot),
      .write_data   (write_word[46*bank +: 46])
    );
  end

endmodule
