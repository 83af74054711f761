// Block RAM with output register

module eth_ram #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 11
) (
  input  logic                  clk,
  input  logic                  wr_en,
  input  logic [DEPTH_LOG2-1:0] wr_addr,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic [DEPTH_LOG2-1:0] rd_addr,
  output logic [WIDTH-1:0]      rd_data
);

  // Tiles of 1024 x 18 or 2048 x 9
  localparam int TILE_WIDTH      = (DEPTH_LOG2 <= 10) ? 18 : 9;
  localparam int TILE_DEPTH_LOG2 = (DEPTH_LOG2 <= 10) ? 10 : 11;
  localparam int COLUMNS         = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
  localparam int ROW_BITS        = (DEPTH_LOG2 > TILE_DEPTH_LOG2) ? DEPTH_LOG2 - TILE_DEPTH_LOG2 : 0;
  localparam int ROWS            = 1 << ROW_BITS;

  logic [COLUMNS*18-1:0] padded_wr_data;
  logic [17:0]           tile_rd_data [ROWS][COLUMNS];
  logic [COLUMNS*18-1:0] row_rd_data [ROWS];
  logic [13:0]           tile_wr_addr;
  logic [13:0]           tile_rd_addr;
  logic [TILE_DEPTH_LOG2-1:0] tile_wr_index;
  logic [TILE_DEPTH_LOG2-1:0] tile_rd_index;

  assign padded_wr_data = (COLUMNS*18)'(wr_data);
  assign tile_wr_index  = TILE_DEPTH_LOG2'(wr_addr);
  assign tile_rd_index  = TILE_DEPTH_LOG2'(rd_addr);

  // Address pins, with both byte enables set in the 18-bit mode
  if (TILE_WIDTH == 18) begin : g_wide
    assign tile_wr_addr = {tile_wr_index, 4'b0011};
    assign tile_rd_addr = {tile_rd_index, 4'b0000};
  end else begin : g_narrow
    assign tile_wr_addr = {tile_wr_index, 3'b000};
    assign tile_rd_addr = {tile_rd_index, 3'b000};
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_wr_en;

    if (ROW_BITS == 0) begin : g_single
      assign row_wr_en = wr_en;
    end else begin : g_select
      assign row_wr_en = wr_en && wr_addr[DEPTH_LOG2-1 -: ROW_BITS] == ROW_BITS'(row);
    end

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic [17:0] tile_wr_data;

      assign tile_wr_data = padded_wr_data[18*column +: 18];
      assign row_rd_data[row][18*column +: 18] = tile_rd_data[row][column];

      /* verilator lint_off PINCONNECTEMPTY */
      DP16KD #(
        .DATA_WIDTH_A (TILE_WIDTH),
        .DATA_WIDTH_B (TILE_WIDTH),
        .REGMODE_A    ("NOREG"),
        .REGMODE_B    ("OUTREG"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .CSDECODE_A   ("0b000"),
        .CSDECODE_B   ("0b000"),
        .GSR          ("DISABLED")
      ) u_tile (
      .CLKA(clk),
      .CEA(1'b1),
      .OCEA(1'b1),
      .WEA(row_wr_en),
      .RSTA(1'b0),
      .CSA0(1'b0),
      .CSA1(1'b0),
      .CSA2(1'b0),
      .DIA0(tile_wr_data[0]),
      .DIA1(tile_wr_data[1]),
      .DIA2(tile_wr_data[2]),
      .DIA3(tile_wr_data[3]),
      .DIA4(tile_wr_data[4]),
      .DIA5(tile_wr_data[5]),
      .DIA6(tile_wr_data[6]),
      .DIA7(tile_wr_data[7]),
      .DIA8(tile_wr_data[8]),
      .DIA9(tile_wr_data[9]),
      .DIA10(tile_wr_data[10]),
      .DIA11(tile_wr_data[11]),
      .DIA12(tile_wr_data[12]),
      .DIA13(tile_wr_data[13]),
      .DIA14(tile_wr_data[14]),
      .DIA15(tile_wr_data[15]),
      .DIA16(tile_wr_data[16]),
      .DIA17(tile_wr_data[17]),
      .ADA0(tile_wr_addr[0]),
      .ADA1(tile_wr_addr[1]),
      .ADA2(tile_wr_addr[2]),
      .ADA3(tile_wr_addr[3]),
      .ADA4(tile_wr_addr[4]),
      .ADA5(tile_wr_addr[5]),
      .ADA6(tile_wr_addr[6]),
      .ADA7(tile_wr_addr[7]),
      .ADA8(tile_wr_addr[8]),
      .ADA9(tile_wr_addr[9]),
      .ADA10(tile_wr_addr[10]),
      .ADA11(tile_wr_addr[11]),
      .ADA12(tile_wr_addr[12]),
      .ADA13(tile_wr_addr[13]),
      .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
      .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
      .CLKB(clk),
      .CEB(1'b1),
      .OCEB(1'b1),
      .WEB(1'b0),
      .RSTB(1'b0),
      .CSB0(1'b0),
      .CSB1(1'b0),
      .CSB2(1'b0),
      .DIB0(1'b0),
      .DIB1(1'b0),
      .DIB2(1'b0),
      .DIB3(1'b0),
      .DIB4(1'b0),
      .DIB5(1'b0),
      .DIB6(1'b0),
      .DIB7(1'b0),
      .DIB8(1'b0),
      .DIB9(1'b0),
      .DIB10(1'b0),
      .DIB11(1'b0),
      .DIB12(1'b0),
      .DIB13(1'b0),
      .DIB14(1'b0),
      .DIB15(1'b0),
      .DIB16(1'b0),
      .DIB17(1'b0),
      .ADB0(tile_rd_addr[0]),
      .ADB1(tile_rd_addr[1]),
      .ADB2(tile_rd_addr[2]),
      .ADB3(tile_rd_addr[3]),
      .ADB4(tile_rd_addr[4]),
      .ADB5(tile_rd_addr[5]),
      .ADB6(tile_rd_addr[6]),
      .ADB7(tile_rd_addr[7]),
      .ADB8(tile_rd_addr[8]),
      .ADB9(tile_rd_addr[9]),
      .ADB10(tile_rd_addr[10]),
      .ADB11(tile_rd_addr[11]),
      .ADB12(tile_rd_addr[12]),
      .ADB13(tile_rd_addr[13]),
      .DOB0(tile_rd_data[row][column][0]),
      .DOB1(tile_rd_data[row][column][1]),
      .DOB2(tile_rd_data[row][column][2]),
      .DOB3(tile_rd_data[row][column][3]),
      .DOB4(tile_rd_data[row][column][4]),
      .DOB5(tile_rd_data[row][column][5]),
      .DOB6(tile_rd_data[row][column][6]),
      .DOB7(tile_rd_data[row][column][7]),
      .DOB8(tile_rd_data[row][column][8]),
      .DOB9(tile_rd_data[row][column][9]),
      .DOB10(tile_rd_data[row][column][10]),
      .DOB11(tile_rd_data[row][column][11]),
      .DOB12(tile_rd_data[row][column][12]),
      .DOB13(tile_rd_data[row][column][13]),
      .DOB14(tile_rd_data[row][column][14]),
      .DOB15(tile_rd_data[row][column][15]),
      .DOB16(tile_rd_data[row][column][16]),
      .DOB17(tile_rd_data[row][column][17])
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end
  end

  // Pick the row of the address two cycles back
  if (ROW_BITS == 0) begin : g_one_row
    assign rd_data = row_rd_data[0][WIDTH-1:0];
  end else begin : g_rows
    logic [ROW_BITS-1:0] row_delay [2];

    always_ff @(posedge clk) begin
      row_delay[0] <= rd_addr[DEPTH_LOG2-1 -: ROW_BITS];
      row_delay[1] <= row_delay[0];
    end

    assign rd_data = row_rd_data[row_delay[1]][WIDTH-1:0];
  end

endmodule
