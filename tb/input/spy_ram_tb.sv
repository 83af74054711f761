// Spy memory tiles against a plain array

`timescale 1ns / 1ps

module spy_ram_tb;

  localparam int WIDTH = 32;
  localparam int DEPTH_LOG2 = 11;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic                  wr_clk = 1'b0;
  logic                  rd_clk = 1'b0;
  logic                  wr_en = 1'b0;
  logic [DEPTH_LOG2-1:0] wr_addr = '0;
  logic [WIDTH-1:0]      wr_data = '0;
  logic [DEPTH_LOG2-1:0] rd_addr = '0;
  logic [WIDTH-1:0]      rd_data;
  logic [WIDTH-1:0]      expected [DEPTH];
  int                    wrong = 0;

  always #6.25 wr_clk = ~wr_clk;
  always #4.0  rd_clk = ~rd_clk;

  // The spy configuration, with the DP16KD tiles that synthesis gets
  ram_sdp #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .OUTPUT_REG(1'b1)) dut (
    .wr_clk(wr_clk), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_en(1'b1), .rd_addr(rd_addr), .rd_data(rd_data)
  );

  initial begin
    $display("spy_ram_tb: writing %0d words", DEPTH);
    for (int a = 0; a < DEPTH; a++) begin
      @(negedge wr_clk);
      wr_en       = 1'b1;
      wr_addr     = DEPTH_LOG2'(a);
      wr_data     = $urandom;
      expected[a] = wr_data;
    end
    @(negedge wr_clk);
    wr_en = 1'b0;

    // Read each word two read clocks after its address, as the output register needs
    $display("spy_ram_tb: reading them back");
    for (int a = 0; a < DEPTH; a++) begin
      @(negedge rd_clk);
      rd_addr = DEPTH_LOG2'(a);
      repeat (2) @(negedge rd_clk);
      if (rd_data !== expected[a]) begin
        if (wrong < 3)
          $display("  address %0d: read %h, written %h", a, rd_data, expected[a]);
        wrong++;
      end
    end

    $display("spy_ram_tb: %0d of %0d words wrong", wrong, DEPTH);
    $display("%0d passed, %0d failed", wrong == 0, wrong != 0);
    $finish(0);
  end

endmodule
