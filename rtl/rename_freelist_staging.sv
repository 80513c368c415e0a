// Free list staging register

module rename_freelist_staging (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        ring_ready,
  input  logic [9:0]  free_valid,
  input  logic [79:0] free_tag,
  output logic [1:0]  words_written,
  output logic [63:0] first_word,
  output logic [63:0] second_word,
  output logic [4:0]  count
);

  // Seven tags can be left over when ten more arrive
  localparam int Entries = 17;

  // The entries are one packed array: as an unpacked one, synthesis read one list's entries as a
  // memory of 16-bit words and renamed its registers, so that the final netlist could not be
  // matched to the RTL register by register.
  logic [Entries-1:0][7:0] entry;
  logic [7:0] entry_next    [Entries];
  logic [7:0] kept_tag      [7];
  logic [3:0] gaps_before   [10];
  logic [7:0] packed_tag    [5][10];
  logic [3:0] packed_gaps   [5][10];
  logic       packed_valid  [5][10];
  logic [7:0] placed_tag    [4][Entries];
  logic [2:0] kept;
  logic [3:0] arrivals;
  logic       entry_enable;
  logic       entry_clk;

  // Write every whole word to the ring once the fill is over
  assign words_written = !ring_ready ? 2'd0 : count >= 5'd16 ? 2'd2 : count >= 5'd8 ? 2'd1 : 2'd0;

  for (genvar slot = 0; slot < 8; slot++) begin : word_slot
    assign first_word[8*slot +: 8] = entry[slot];
    assign second_word[8*slot +: 8] = entry[slot + 8];
  end

  // Keep the tags left after the written words
  // Whole words leave, so the kept count is the low three bits of the count.
  assign kept = count[2:0];

  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      case (words_written)
        2'd0:    kept_tag[slot] = entry[slot];
        2'd1:    kept_tag[slot] = entry[slot + 8];
        default: kept_tag[slot] = slot == 0 ? entry[16] : 8'd0;
      endcase
    end
  end

  // Count the idle lanes below each lane
  always_comb begin
    for (int lane = 0; lane < 10; lane++) begin
      gaps_before[lane] = 4'd0;
      for (int other = 0; other < 9; other++) begin
        if (other < lane) begin
          gaps_before[lane] = gaps_before[lane] + 4'(!free_valid[other]);
        end
      end
    end
  end

  assign arrivals = 4'd10 - gaps_before[9] - 4'(!free_valid[9]);

  // Pack freed tags towards lane 0, one bit of the gap count per step
  // Moving by the low bits first keeps two tags from landing on one place.
  always_comb begin
    for (int lane = 0; lane < 10; lane++) begin
      packed_tag[0][lane] = free_tag[8*lane +: 8];
      packed_gaps[0][lane] = gaps_before[lane];
      packed_valid[0][lane] = free_valid[lane];
    end
    for (int step = 0; step < 4; step++) begin
      for (int place = 0; place < 10; place++) begin
        packed_tag[step + 1][place] = packed_tag[step][place];
        packed_gaps[step + 1][place] = packed_gaps[step][place];
        packed_valid[step + 1][place] = packed_valid[step][place] && !packed_gaps[step][place][step];
        if (place + (1 << step) < 10) begin
          if (packed_valid[step][place + (1 << step)] && packed_gaps[step][place + (1 << step)][step]) begin
            packed_tag[step + 1][place] = packed_tag[step][place + (1 << step)];
            packed_gaps[step + 1][place] = packed_gaps[step][place + (1 << step)];
            packed_valid[step + 1][place] = 1'b1;
          end
        end
      end
    end
  end

  // Move the packed tags up behind the kept ones
  always_comb begin
    for (int slot = 0; slot < Entries; slot++) begin
      placed_tag[0][slot] = slot < 10 ? packed_tag[4][slot] : 8'd0;
    end
    for (int step = 0; step < 3; step++) begin
      for (int slot = 0; slot < Entries; slot++) begin
        placed_tag[step + 1][slot] = placed_tag[step][slot];
        if (kept[step] && slot >= (1 << step)) begin
          placed_tag[step + 1][slot] = placed_tag[step][slot - (1 << step)];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < Entries; slot++) begin
      entry_next[slot] = placed_tag[3][slot];
    end
    for (int slot = 0; slot < 7; slot++) begin
      if (3'(slot) < kept) begin
        entry_next[slot] = kept_tag[slot];
      end
    end
  end

  // Load the entries only when tags move
  assign entry_enable = (|free_valid) | (|words_written);

  rename_clock_gate entry_gate (
    .clk        (clk),
    .enable     (entry_enable),
    .test_enable(test_enable),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int slot = 0; slot < Entries; slot++) begin
      entry[slot] <= entry_next[slot];
    end
  end

  // Track the waiting tags
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 5'd0;
    end else begin
      count <= 5'(kept) + 5'(arrivals);
    end
  end

endmodule
