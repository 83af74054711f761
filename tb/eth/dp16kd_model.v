// DP16KD model for the Ethernet testbench

// Covers the 9-bit and 18-bit data widths, NORMAL write mode and both output modes,
// which is what the Ethernet RAMs use. Chip selects are taken as always selected.
module DP16KD (
  input  DIA0,
  input  DIA1,
  input  DIA2,
  input  DIA3,
  input  DIA4,
  input  DIA5,
  input  DIA6,
  input  DIA7,
  input  DIA8,
  input  DIA9,
  input  DIA10,
  input  DIA11,
  input  DIA12,
  input  DIA13,
  input  DIA14,
  input  DIA15,
  input  DIA16,
  input  DIA17,
  input  ADA0,
  input  ADA1,
  input  ADA2,
  input  ADA3,
  input  ADA4,
  input  ADA5,
  input  ADA6,
  input  ADA7,
  input  ADA8,
  input  ADA9,
  input  ADA10,
  input  ADA11,
  input  ADA12,
  input  ADA13,
  input  CEA,
  input  OCEA,
  input  CLKA,
  input  WEA,
  input  CSA2,
  input  CSA1,
  input  CSA0,
  input  RSTA,
  input  DIB0,
  input  DIB1,
  input  DIB2,
  input  DIB3,
  input  DIB4,
  input  DIB5,
  input  DIB6,
  input  DIB7,
  input  DIB8,
  input  DIB9,
  input  DIB10,
  input  DIB11,
  input  DIB12,
  input  DIB13,
  input  DIB14,
  input  DIB15,
  input  DIB16,
  input  DIB17,
  input  ADB0,
  input  ADB1,
  input  ADB2,
  input  ADB3,
  input  ADB4,
  input  ADB5,
  input  ADB6,
  input  ADB7,
  input  ADB8,
  input  ADB9,
  input  ADB10,
  input  ADB11,
  input  ADB12,
  input  ADB13,
  input  CEB,
  input  OCEB,
  input  CLKB,
  input  WEB,
  input  CSB2,
  input  CSB1,
  input  CSB0,
  input  RSTB,
  output DOA0,
  output DOA1,
  output DOA2,
  output DOA3,
  output DOA4,
  output DOA5,
  output DOA6,
  output DOA7,
  output DOA8,
  output DOA9,
  output DOA10,
  output DOA11,
  output DOA12,
  output DOA13,
  output DOA14,
  output DOA15,
  output DOA16,
  output DOA17,
  output DOB0,
  output DOB1,
  output DOB2,
  output DOB3,
  output DOB4,
  output DOB5,
  output DOB6,
  output DOB7,
  output DOB8,
  output DOB9,
  output DOB10,
  output DOB11,
  output DOB12,
  output DOB13,
  output DOB14,
  output DOB15,
  output DOB16,
  output DOB17
);
  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "ENABLED";

  reg [17:0] memory [0:1023];
  reg [17:0] latch_a = 18'd0;
  reg [17:0] latch_b = 18'd0;
  reg [17:0] out_a = 18'd0;
  reg [17:0] out_b = 18'd0;

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  // Write one port, 9-bit words are halves of the 18-bit entry
  task write_port(input integer width, input [13:0] address, input [17:0] data);
    begin
      if (width == 18) begin
        if (address[0]) memory[address[13:4]][8:0]  = data[8:0];
        if (address[1]) memory[address[13:4]][17:9] = data[17:9];
      end else if (address[3])
        memory[address[13:4]][17:9] = data[8:0];
      else
        memory[address[13:4]][8:0] = data[8:0];
    end
  endtask

  function [17:0] read_port(input integer width, input [13:0] address);
    begin
      if (width == 18)
        read_port = memory[address[13:4]];
      else
        read_port = {9'd0, address[3] ? memory[address[13:4]][17:9] : memory[address[13:4]][8:0]};
    end
  endfunction

  always @(posedge CLKA) begin
    if (CEA) begin
      if (WEA)
        write_port(DATA_WIDTH_A, address_a, data_a);
      else
        latch_a <= read_port(DATA_WIDTH_A, address_a);
    end
    if (OCEA)
      out_a <= latch_a;
  end

  always @(posedge CLKB) begin
    if (CEB) begin
      if (WEB)
        write_port(DATA_WIDTH_B, address_b, data_b);
      else
        latch_b <= read_port(DATA_WIDTH_B, address_b);
    end
    if (OCEB)
      out_b <= latch_b;
  end

  wire [17:0] doa = (REGMODE_A == "OUTREG") ? out_a : latch_a;
  wire [17:0] dob = (REGMODE_B == "OUTREG") ? out_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
