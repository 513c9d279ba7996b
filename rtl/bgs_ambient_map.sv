// Ambient map
module bgs_ambient_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_clr_en,
  input  logic [8:0]  init_clr_addr,
  input  logic        wr_en,
  input  logic [5:0]  wr_row,
  input  logic [4:0]  wr_word,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_row,
  input  logic [4:0]  rd_word,
  output logic [31:0] above_data,
  output logic [31:0] below_data
);

  logic [5:0]       above_row;
  logic [5:0]       below_row;
  logic             above_read;
  logic             below_read;
  logic [3:0]       bank_rd_en;
  logic [3:0][8:0]  bank_rd_addr;
  logic [3:0][31:0] bank_rd_data;
  logic [3:0]       bank_wr_en;
  logic [8:0]       bank_wr_addr;
  logic [31:0]      bank_wr_data;
  logic             west_load_q;
  logic             east_load_q;
  logic             even_banks_q;
  logic             above_west_q;
  logic [31:0]      west_q;
  logic [31:0]      east_q;

  // Neighbour rows, clamped at the frame edges
  assign above_row = rd_row - 6'd1;
  assign below_row = rd_row + 6'd1;
  assign above_read = rd_en & (rd_row != 6'd0);
  assign below_read = rd_en & (rd_row != 6'd63);

  // Read both neighbour rows from their banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_rd_en[bank] = (above_read & (above_row[1:0] == 2'(bank)))
                       | (below_read & (below_row[1:0] == 2'(bank)));
      bank_rd_addr[bank] = (above_row[1:0] == 2'(bank)) ? {above_row[5:2], rd_word}
                                                         : {below_row[5:2], rd_word};
    end
  end

  // Write the current row, or zero every bank after reset
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_wr_en[bank] = init_clr_en | (wr_en & (wr_row[1:0] == 2'(bank)));
    end
  end

  assign bank_wr_addr = init_clr_en ? init_clr_addr : {wr_row[5:2], wr_word};
  assign bank_wr_data = init_clr_en ? 32'd0 : wr_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    bgs_sram_512x32 u_bank (
      .clk     (clk),
      .rd_en   (bank_rd_en[bank]),
      .rd_addr (bank_rd_addr[bank]),
      .rd_data (bank_rd_data[bank]),
      .wr_en   (bank_wr_en[bank]),
      .wr_addr (bank_wr_addr),
      .wr_data (bank_wr_data)
    );
  end

  // Track the reads through the macros
  // The two rows of a read are two banks apart, so one of them is in the west pair (0, 1) and the other in the east pair (2, 3).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_load_q <= 1'b0;
      east_load_q <= 1'b0;
      even_banks_q <= 1'b0;
      above_west_q <= 1'b0;
    end else begin
      west_load_q <= |bank_rd_en[1:0];
      east_load_q <= |bank_rd_en[3:2];
      even_banks_q <= rd_row[0];
      above_west_q <= ~above_row[1];
    end
  end

  // Read registers, one for each pair of banks
  always_ff @(posedge clk) begin
    if (west_load_q) begin
      west_q <= even_banks_q ? bank_rd_data[0] : bank_rd_data[1];
    end
    if (east_load_q) begin
      east_q <= even_banks_q ? bank_rd_data[2] : bank_rd_data[3];
    end
  end

  assign above_data = above_west_q ? west_q : east_q;
  assign below_data = above_west_q ? east_q : west_q;

endmodule
