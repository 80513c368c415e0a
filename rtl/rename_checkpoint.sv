// Map checkpoints

module rename_checkpoint (
  input  logic         clk,
  input  logic         checkpoint_write,
  input  logic [5:0]   write_group,
  input  logic [255:0] map_int,
  input  logic [255:0] map_fp,
  input  logic         read,
  input  logic [5:0]   read_group,
  output logic [255:0] checkpoint_int,
  output logic [255:0] checkpoint_fp
);

  logic       enable;
  logic [5:0] address;

  // Share the single port
  // The address is steered by the early read flag, so the late pop only reaches the enables.
  assign enable = checkpoint_write | read;
  assign address = read ? read_group : write_group;

  // Integer map
  rename_ram_64x256 int_macro (
    .clk         (clk),
    .enable      (enable),
    .write_enable(checkpoint_write),
    .address     (address),
    .write_data  (map_int),
    .read_data   (checkpoint_int)
  );

  // FP map
  rename_ram_64x256 fp_macro (
    .clk         (clk),
    .enable      (enable),
    .write_enable(checkpoint_write),
    .address     (address),
    .write_data  (map_fp),
    .read_data   (checkpoint_fp)
  );

endmodule
