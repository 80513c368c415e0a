// Free list window

module rename_freelist_window (
  input  logic         clk,
  input  logic         test_enable,
  input  logic [3:0]   word_write,
  input  logic [63:0]  even_data,
  input  logic [63:0]  odd_data,
  output logic [255:0] window_tag
);

  // Hold four ring words, even words at window words 0 and 2
  for (genvar word = 0; word < 4; word++) begin : word_bank
    logic        word_clk;
    logic [63:0] word_tag;

    rename_clock_gate gate (
      .clk        (clk),
      .enable     (word_write[word]),
      .test_enable(test_enable),
      .gated_clk  (word_clk)
    );

    if (word % 2 == 0) begin : even_word
      always_ff @(posedge word_clk) begin
        word_tag <= even_data;
      end
    end else begin : odd_word
      always_ff @(posedge word_clk) begin
        word_tag <= odd_data;
      end
    end

    assign window_tag[64*word +: 64] = word_tag;
  end

endmodule
