// Free list

module rename_freelist (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  output logic         fill_done,
  output logic [255:0] window_tag,
  output logic [9:0]   head,
  output logic [5:0]   window_count,
  input  logic         pop,
  input  logic [3:0]   pop_count,
  input  logic [9:0]   free_valid,
  input  logic [79:0]  free_tag,
  input  logic         flush,
  input  logic         restore,
  input  logic [9:0]   restore_head,
  output logic [9:0]   tail,
  output logic [4:0]   staging_count
);

  logic [6:0]  tail_word;
  logic [6:0]  fetch_word;
  logic [6:0]  head_word;
  logic [3:0]  popped;
  logic        stopped;

  logic [1:0]  words_staged;
  logic [1:0]  words_written;
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [3:0]  fill_row;
  logic [63:0] fill_even;
  logic [63:0] fill_odd;
  logic        write_even;
  logic        write_odd;
  logic [5:0]  write_address_even;
  logic [5:0]  write_address_odd;
  logic [63:0] write_data_even;
  logic [63:0] write_data_odd;

  logic [2:0]  window_words;
  logic [3:0]  first_gap;
  logic        frees_one;
  logic        frees_two;
  logic        room_one;
  logic        room_two;
  logic        ready_one;
  logic        ready_two;
  logic        refill_allowed;
  logic        fetch_one;
  logic        fetch_two;
  logic        refill_even;
  logic        refill_odd;
  logic [4:0]  refill_landing_count;
  logic [6:0]  fetch_next_one;
  logic [6:0]  fetch_next_two;

  logic        take_restore;
  logic [6:0]  restore_word;
  logic        restore_first;
  logic        restore_second;
  logic        restore_read_even;
  logic        restore_read_odd;
  logic [5:0]  restore_address_even;
  logic [5:0]  restore_address_odd;
  logic [6:0]  restore_next_one;
  logic [6:0]  restore_next_two;
  logic [4:0]  restore_landing_count;

  logic        read_even;
  logic        read_odd;
  logic [5:0]  read_address_even;
  logic [5:0]  read_address_odd;
  logic [63:0] read_data_even;
  logic [63:0] read_data_odd;
  logic [1:0]  start_word;

  logic        landing_even;
  logic        landing_odd;
  logic        landing_even_upper;
  logic        landing_odd_upper;
  logic [4:0]  landing_count;
  logic [3:0]  window_write;
  logic [5:0]  count_landed;

  logic        head_enable;
  logic        head_clk;
  logic        fetch_enable;
  logic        fetch_clk;
  logic        tail_enable;
  logic        tail_clk;

  assign head_word = head[9:3];
  assign tail = {tail_word, 3'b000};
  assign popped = pop ? pop_count : 4'd0;

  // Staging of freed tags
  rename_freelist_staging staging (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .ring_ready   (fill_done),
    .free_valid   (free_valid),
    .free_tag     (free_tag),
    .words_written(words_staged),
    .first_word   (first_word),
    .second_word  (second_word),
    .count        (staging_count)
  );

  // Fill words 0 to 27 after reset, then write staged words
  assign words_written = reset ? 2'd0 : fill_done ? words_staged : 2'd2;

  assign fill_row = tail_word[4:1] + 4'd2;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      fill_even[8*slot +: 8] = {fill_row, 1'b0, 3'(slot)};
      fill_odd[8*slot +: 8] = {fill_row, 1'b1, 3'(slot)};
    end
  end

  // Finish with the write of words 26 and 27
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_done <= 1'b0;
    end else if (tail_word == 7'd26) begin
      fill_done <= 1'b1;
    end
  end

  // Write whole words at the tail, one per macro
  assign write_even = words_written == 2'd2 || (words_written == 2'd1 && !tail_word[0]);
  assign write_odd = words_written == 2'd2 || (words_written == 2'd1 && tail_word[0]);
  assign write_address_even = tail_word[6:1] + 6'(tail_word[0]);
  assign write_address_odd = tail_word[6:1];
  assign write_data_even = !fill_done ? fill_even : tail_word[0] ? second_word : first_word;
  assign write_data_odd = !fill_done ? fill_odd : tail_word[0] ? first_word : second_word;

  assign tail_enable = reset | (|words_written);

  rename_clock_gate tail_gate (
    .clk        (clk),
    .enable     (tail_enable),
    .test_enable(test_enable),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (reset) begin
      tail_word <= 7'd0;
    end else begin
      tail_word <= tail_word + 7'(words_written);
    end
  end

  // Find the window words freed by this pop
  // The pop count arrives late, so it is only compared against gaps taken from the registered head.
  assign window_words = 3'(fetch_word - head_word);
  assign first_gap = 4'd8 - 4'(head[2:0]);
  assign frees_one = pop && pop_count >= first_gap;
  assign frees_two = pop && 5'(pop_count) >= 5'(first_gap) + 5'd8;
  assign room_one = window_words <= 3'd3 || frees_one;
  assign room_two = window_words <= 3'd2 || (window_words == 3'd3 && frees_one) || frees_two;

  // Read only words written before this edge
  assign fetch_next_one = fetch_word + 7'd1;
  assign fetch_next_two = fetch_word + 7'd2;
  assign ready_one = tail_word != fetch_word;
  assign ready_two = tail_word != fetch_next_one;

  // Refill up to two consecutive words
  assign refill_allowed = !reset && !flush && !stopped;
  assign fetch_one = refill_allowed && room_one && ready_one;
  assign fetch_two = fetch_one && room_two && ready_two;
  assign refill_even = fetch_two || (fetch_one && !fetch_word[0]);
  assign refill_odd = fetch_two || (fetch_one && fetch_word[0]);
  assign refill_landing_count = {fetch_two, fetch_one && !fetch_two, 3'b000};

  // Read the restored head word and the next one at the restore edge
  // Keep restore_head off the refill logic, because it arrives late in the cycle.
  // A word at the tail is not read here, so the refill reads it once it has been written.
  assign take_restore = restore && !flush && !reset;
  assign restore_word = restore_head[9:3];
  assign restore_first = restore_word != tail_word;
  assign restore_second = restore_first && restore_word != tail_word - 7'd1;
  assign restore_read_even = restore_head[3] ? restore_second : restore_first;
  assign restore_read_odd = restore_head[3] ? restore_first : restore_second;
  assign restore_address_even = restore_head[9:4] + 6'(restore_head[3]);
  assign restore_address_odd = restore_head[9:4];
  assign restore_next_one = restore_word + 7'd1;
  assign restore_next_two = restore_word + 7'd2;
  assign restore_landing_count = restore_first ? {restore_second, !restore_second, 3'b000} - 5'(restore_head[2:0])
                                               : 5'd0;

  // Select the read of this edge
  assign read_even = take_restore ? restore_read_even : refill_even;
  assign read_odd = take_restore ? restore_read_odd : refill_odd;
  assign read_address_even = take_restore ? restore_address_even : fetch_word[6:1] + 6'(fetch_word[0]);
  assign read_address_odd = take_restore ? restore_address_odd : fetch_word[6:1];
  assign start_word = take_restore ? restore_word[1:0] : fetch_word[1:0];

  // Ring macros, even words and odd words
  rename_regfile_64x64 ring_even (
    .clk          (clk),
    .read_enable  (read_even),
    .read_address (read_address_even),
    .read_data    (read_data_even),
    .write_enable (write_even),
    .write_address(write_address_even),
    .write_data   (write_data_even)
  );

  rename_regfile_64x64 ring_odd (
    .clk          (clk),
    .read_enable  (read_odd),
    .read_address (read_address_odd),
    .read_data    (read_data_odd),
    .write_enable (write_odd),
    .write_address(write_address_odd),
    .write_data   (write_data_odd)
  );

  // Advance the fetch pointer
  assign fetch_enable = reset | take_restore | fetch_one;

  rename_clock_gate fetch_gate (
    .clk        (clk),
    .enable     (fetch_enable),
    .test_enable(test_enable),
    .gated_clk  (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (reset) begin
      fetch_word <= 7'd0;
    end else if (take_restore) begin
      fetch_word <= restore_second ? restore_next_two : restore_first ? restore_next_one : restore_word;
    end else begin
      fetch_word <= fetch_two ? fetch_next_two : fetch_next_one;
    end
  end

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      landing_even <= 1'b0;
      landing_odd <= 1'b0;
      landing_count <= 5'd0;
    end else begin
      landing_even <= read_even;
      landing_odd <= read_odd;
      landing_count <= take_restore ? restore_landing_count : refill_landing_count;
    end
  end

  always_ff @(posedge clk) begin
    landing_even_upper <= start_word[1] ^ start_word[0];
    landing_odd_upper <= start_word[1];
  end

  // Stop refill from a flush until the restore
  always_ff @(posedge clk) begin
    if (reset) begin
      stopped <= 1'b0;
    end else if (flush) begin
      stopped <= 1'b1;
    end else if (restore) begin
      stopped <= 1'b0;
    end
  end

  // Land read words at window position word mod 4
  assign window_write[0] = landing_even && !landing_even_upper;
  assign window_write[1] = landing_odd && !landing_odd_upper;
  assign window_write[2] = landing_even && landing_even_upper;
  assign window_write[3] = landing_odd && landing_odd_upper;

  rename_freelist_window window (
    .clk        (clk),
    .test_enable(test_enable),
    .word_write (window_write),
    .even_data  (read_data_even),
    .odd_data   (read_data_odd),
    .window_tag (window_tag)
  );

  // Count tags at and after the head
  // A flush or restore drops every read in flight, so the count restarts from zero.
  assign count_landed = window_count + 6'(landing_count);

  always_ff @(posedge clk) begin
    if (reset || flush || restore) begin
      window_count <= 6'd0;
    end else begin
      window_count <= count_landed - 6'(popped);
    end
  end

  // Advance or restore the head
  assign head_enable = reset | pop | restore;

  rename_clock_gate head_gate (
    .clk        (clk),
    .enable     (head_enable),
    .test_enable(test_enable),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      head <= 10'd0;
    end else if (take_restore) begin
      head <= restore_head;
    end else begin
      head <= head + 10'(popped);
    end
  end

endmodule
