// Simple dual-port block RAM, independent clocks

module ram_sdp #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9,
  parameter bit OUTPUT_REG = 1'b0
) (
  input  logic                  wr_clk,
  input  logic                  wr_en,
  input  logic [DEPTH_LOG2-1:0] wr_addr,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  rd_clk,
  input  logic                  rd_en,
  input  logic [DEPTH_LOG2-1:0] rd_addr,
  /* verilator lint_off MULTIDRIVEN */
  output logic [WIDTH-1:0]      rd_data
  /* verilator lint_on MULTIDRIVEN */
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  if (OUTPUT_REG && DEPTH_LOG2 > 11) begin : g_too_deep
    $error("ram_sdp: OUTPUT_REG supports at most 2048 words");
  end

`ifndef SIMULATION
  if (!OUTPUT_REG) begin : g_inferred
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (wr_en)
        memory[wr_addr] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (rd_en)
        rd_data <= memory[rd_addr];
    end
  end else begin : g_tiles
    // Instantiate DP16KD directly, because yosys maps inferred memories without the
    // output register and the read port then costs 5 ns of clock to output.
    localparam int TILE_WIDTH      = (DEPTH_LOG2 <= 10) ? 18 : 9;
    localparam int TILE_DEPTH_LOG2 = (DEPTH_LOG2 <= 10) ? 10 : 11;
    localparam int COLUMNS         = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;

    logic [COLUMNS*TILE_WIDTH-1:0] padded_wr_data;
    // The padding bits of the last column are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [COLUMNS*TILE_WIDTH-1:0] padded_rd_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [TILE_DEPTH_LOG2-1:0] tile_wr_index;
    logic [TILE_DEPTH_LOG2-1:0] tile_rd_index;
    logic [13:0]                tile_wr_addr;
    logic [13:0]                tile_rd_addr;

    assign padded_wr_data = (COLUMNS*TILE_WIDTH)'(wr_data);
    assign tile_wr_index  = TILE_DEPTH_LOG2'(wr_addr);
    assign tile_rd_index  = TILE_DEPTH_LOG2'(rd_addr);
    assign rd_data        = padded_rd_data[WIDTH-1:0];

    // Set both byte enables in the 18-bit mode
    if (TILE_WIDTH == 18) begin : g_wide
      assign tile_wr_addr = {tile_wr_index, 4'b0011};
      assign tile_rd_addr = {tile_rd_index, 4'b0000};
    end else begin : g_narrow
      assign tile_wr_addr = {tile_wr_index, 3'b000};
      assign tile_rd_addr = {tile_rd_index, 3'b000};
    end

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic [17:0] tile_wr_data;
      // The 9-bit mode uses pins 0 to 8 only
      /* verilator lint_off UNUSEDSIGNAL */
      logic [17:0] tile_rd_data;
      /* verilator lint_on UNUSEDSIGNAL */

      assign tile_wr_data = 18'(padded_wr_data[TILE_WIDTH*column +: TILE_WIDTH]);
      assign padded_rd_data[TILE_WIDTH*column +: TILE_WIDTH] = tile_rd_data[TILE_WIDTH-1:0];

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
      .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(wr_en), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .DIA0(tile_wr_data[0]), .DIA1(tile_wr_data[1]), .DIA2(tile_wr_data[2]), .DIA3(tile_wr_data[3]), .DIA4(tile_wr_data[4]), .DIA5(tile_wr_data[5]),
      .DIA6(tile_wr_data[6]), .DIA7(tile_wr_data[7]), .DIA8(tile_wr_data[8]), .DIA9(tile_wr_data[9]), .DIA10(tile_wr_data[10]), .DIA11(tile_wr_data[11]),
      .DIA12(tile_wr_data[12]), .DIA13(tile_wr_data[13]), .DIA14(tile_wr_data[14]), .DIA15(tile_wr_data[15]), .DIA16(tile_wr_data[16]), .DIA17(tile_wr_data[17]),
      .ADA0(tile_wr_addr[0]), .ADA1(tile_wr_addr[1]), .ADA2(tile_wr_addr[2]), .ADA3(tile_wr_addr[3]), .ADA4(tile_wr_addr[4]), .ADA5(tile_wr_addr[5]), .ADA6(tile_wr_addr[6]),
      .ADA7(tile_wr_addr[7]), .ADA8(tile_wr_addr[8]), .ADA9(tile_wr_addr[9]), .ADA10(tile_wr_addr[10]), .ADA11(tile_wr_addr[11]), .ADA12(tile_wr_addr[12]), .ADA13(tile_wr_addr[13]),
      .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
      .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
      .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0),
      .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .ADB0(tile_rd_addr[0]), .ADB1(tile_rd_addr[1]), .ADB2(tile_rd_addr[2]), .ADB3(tile_rd_addr[3]), .ADB4(tile_rd_addr[4]), .ADB5(tile_rd_addr[5]), .ADB6(tile_rd_addr[6]),
      .ADB7(tile_rd_addr[7]), .ADB8(tile_rd_addr[8]), .ADB9(tile_rd_addr[9]), .ADB10(tile_rd_addr[10]), .ADB11(tile_rd_addr[11]), .ADB12(tile_rd_addr[12]), .ADB13(tile_rd_addr[13]),
      .DOB0(tile_rd_data[0]), .DOB1(tile_rd_data[1]), .DOB2(tile_rd_data[2]), .DOB3(tile_rd_data[3]), .DOB4(tile_rd_data[4]), .DOB5(tile_rd_data[5]),
      .DOB6(tile_rd_data[6]), .DOB7(tile_rd_data[7]), .DOB8(tile_rd_data[8]), .DOB9(tile_rd_data[9]), .DOB10(tile_rd_data[10]), .DOB11(tile_rd_data[11]),
      .DOB12(tile_rd_data[12]), .DOB13(tile_rd_data[13]), .DOB14(tile_rd_data[14]), .DOB15(tile_rd_data[15]), .DOB16(tile_rd_data[16]), .DOB17(tile_rd_data[17])
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end
  end
`else
  /* verilator lint_off BLKSEQ */
  // Collision model. A read within COLLISION_WINDOW of a write to the same address on
  // the other clock returns a random mix of old and new bits, as the block RAM may.
  // Testbenches read the count of such reads.
  // Every variable below is written by one process only. Verilator drops the read of a
  // shared edge when a process on the other clock also assigns the read word, and the
  // read then returned the word read before it.
  localparam realtime COLLISION_WINDOW = 1.5ns;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_word;
  logic [WIDTH-1:0] read_value;
  /* verilator lint_off UNUSEDSIGNAL */
  int               collisions;
  /* verilator lint_on UNUSEDSIGNAL */

  // Kept by the write side
  int                    write_collisions;
  realtime               write_time;
  logic [DEPTH_LOG2-1:0] write_addr_last;
  logic [WIDTH-1:0]      write_old;
  logic [WIDTH-1:0]      write_new;
  int                    late_read;
  logic [WIDTH-1:0]      late_mask;
  logic [WIDTH-1:0]      late_data;

  // Kept by the read side
  int                    read_collisions;
  int                    read_count;
  realtime               read_time;
  logic [DEPTH_LOG2-1:0] read_addr_last;

  initial begin
    write_collisions = 0;
    write_time       = -1.0e9;
    late_read        = -1;
    read_collisions  = 0;
    read_count       = 0;
    read_time        = -1.0e9;
  end

  function automatic logic [WIDTH-1:0] random_mask();
    logic [WIDTH-1:0] mask;
    for (int i = 0; i < WIDTH; i++)
      mask[i] = 1'($urandom);
    return mask;
  endfunction

  always_ff @(posedge wr_clk) begin
    if (wr_en)
      memory[wr_addr] <= wr_data;
  end

  // Write shortly after a read of the same address
  // The mix is kept apart and applied to that read only, because the read word has its
  // own process.
  always @(posedge wr_clk) begin
    if (wr_en) begin
      write_time      = $realtime;
      write_addr_last = wr_addr;
      write_old       = memory[wr_addr];
      write_new       = wr_data;
      if (wr_addr == read_addr_last && $realtime - read_time < COLLISION_WINDOW) begin
        write_collisions++;
        late_read = read_count;
        late_mask = random_mask();
        late_data = wr_data;
      end
    end
  end

  // Read shortly after a write of the same address
  always @(posedge rd_clk) begin
    if (rd_en) begin
      read_count++;
      read_time      = $realtime;
      read_addr_last = rd_addr;
      if (rd_addr == write_addr_last && $realtime - write_time < COLLISION_WINDOW) begin
        logic [WIDTH-1:0] mask;
        mask = random_mask();
        read_collisions++;
        read_word <= (write_old & ~mask) | (write_new & mask);
      end else begin
        read_word <= memory[rd_addr];
      end
    end
  end
  /* verilator lint_on BLKSEQ */

  assign collisions = read_collisions + write_collisions;
  assign read_value = (late_read == read_count) ? (read_word & ~late_mask) | (late_data & late_mask) : read_word;

  // Add the output register stage
  if (OUTPUT_REG) begin : g_output_register
    always_ff @(posedge rd_clk)
      rd_data <= read_value;
  end else begin : g_direct
    assign rd_data = read_value;
  end
`endif

endmodule
