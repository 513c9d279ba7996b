// 3x3 box filter
module bgs_box_filter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [5:0]    row,
  input  logic          fetch_start,
  input  logic [5:0]    fetch_column,
  input  logic [1023:0] counts,
  output logic          map_rd_en,
  output logic [4:0]    map_rd_word,
  input  logic [31:0]   above_data,
  input  logic [31:0]   below_data,
  output logic          map_wr_en,
  output logic [4:0]    map_wr_word,
  output logic [31:0]   map_wr_data,
  output logic          sum_valid,
  output logic [19:0]   sum
);

  logic [5:0]        outer_column;
  logic              fetch_centre_q;
  logic              add_outer_q;
  logic              add_low_q;
  logic              add_high_q;
  logic              sum_valid_q;
  logic [4:0]        select_word_q;
  logic [4:0]        write_word_q;
  logic [31:0][31:0] count_words;
  logic [31:0]       count_word_q;
  logic [31:0]       above_word;
  logic [31:0]       below_word;
  logic              high_half_q;
  logic              first_row_q;
  logic              last_row_q;
  logic [15:0]       above_half;
  logic [15:0]       count_half;
  logic [15:0]       below_half;
  logic [19:0]       sum_base;
  logic [19:0]       sum_q;

  // Split the window into the word of column c and one outer column
  // The word c/2 holds c and one neighbour, so the other neighbour is the outer column. At the row edges the clamped neighbour is c itself.
  always_comb begin
    if (fetch_column[0]) begin
      outer_column = (fetch_column == 6'd63) ? 6'd63 : fetch_column + 6'd1;
    end else begin
      outer_column = (fetch_column == 6'd0) ? 6'd0 : fetch_column - 6'd1;
    end
  end

  // Fetch the outer word, then the centre word
  assign map_rd_en = fetch_start | fetch_centre_q;
  assign map_rd_word = fetch_start ? outer_column[5:1] : fetch_column[5:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_centre_q <= 1'b0;
      add_outer_q <= 1'b0;
      add_low_q <= 1'b0;
      add_high_q <= 1'b0;
      sum_valid_q <= 1'b0;
      high_half_q <= 1'b0;
      first_row_q <= 1'b0;
      last_row_q <= 1'b0;
    end else begin
      fetch_centre_q <= fetch_start;
      add_outer_q <= fetch_centre_q;
      add_low_q <= add_outer_q;
      add_high_q <= add_low_q;
      sum_valid_q <= add_high_q;
      high_half_q <= fetch_centre_q ? outer_column[0] : add_low_q;
      first_row_q <= row == 6'd0;
      last_row_q <= row == 6'd63;
    end
  end

  // Select the counter word a cycle behind the map address
  // The counter word then reaches its register at the edge at which the map words reach theirs.
  assign count_words = counts;

  always_ff @(posedge clk) begin
    if (map_rd_en) begin
      select_word_q <= map_rd_word;
    end
    if (fetch_centre_q || add_outer_q) begin
      count_word_q <= count_words[select_word_q];
      write_word_q <= select_word_q;
    end
  end

  // Store the current row in the map as its words pass
  // Every word is the centre word of two pixels, and a repeated write carries the same counts.
  assign map_wr_en = add_outer_q | add_low_q;
  assign map_wr_word = write_word_q;
  assign map_wr_data = count_word_q;

  // Take row r from the counters wherever a neighbour row is clamped
  assign above_word = first_row_q ? count_word_q : above_data;
  assign below_word = last_row_q ? count_word_q : below_data;

  // Add one column of three rows a cycle
  // The outer column comes first, then both columns of the centre word. The half is chosen a cycle early to keep the column arithmetic out of the adders' cycle.
  assign above_half = high_half_q ? above_word[31:16] : above_word[15:0];
  assign count_half = high_half_q ? count_word_q[31:16] : count_word_q[15:0];
  assign below_half = high_half_q ? below_word[31:16] : below_word[15:0];
  assign sum_base = add_outer_q ? 20'd0 : sum_q;

  // Add the three rows and the sum in one carry-save tree
  always_ff @(posedge clk) begin
    if (add_outer_q || add_low_q || add_high_q) begin
      sum_q <= sum_base + 20'(above_half) + 20'(count_half) + 20'(below_half);
    end
  end

  assign sum_valid = sum_valid_q;
  assign sum = sum_q;

endmodule
