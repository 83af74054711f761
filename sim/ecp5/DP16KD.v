`timescale 1ns / 1ps

// ECP5 DP16KD model, 9 and 18 bit modes
module DP16KD (
    input  DIA17,
    input  DIA16,
    input  DIA15,
    input  DIA14,
    input  DIA13,
    input  DIA12,
    input  DIA11,
    input  DIA10,
    input  DIA9,
    input  DIA8,
    input  DIA7,
    input  DIA6,
    input  DIA5,
    input  DIA4,
    input  DIA3,
    input  DIA2,
    input  DIA1,
    input  DIA0,
    input  ADA13,
    input  ADA12,
    input  ADA11,
    input  ADA10,
    input  ADA9,
    input  ADA8,
    input  ADA7,
    input  ADA6,
    input  ADA5,
    input  ADA4,
    input  ADA3,
    input  ADA2,
    input  ADA1,
    input  ADA0,
    input  CEA,
    input  OCEA,
    input  CLKA,
    input  WEA,
    input  RSTA,
    input  CSA2,
    input  CSA1,
    input  CSA0,
    output DOA17,
    output DOA16,
    output DOA15,
    output DOA14,
    output DOA13,
    output DOA12,
    output DOA11,
    output DOA10,
    output DOA9,
    output DOA8,
    output DOA7,
    output DOA6,
    output DOA5,
    output DOA4,
    output DOA3,
    output DOA2,
    output DOA1,
    output DOA0,
    input  DIB17,
    input  DIB16,
    input  DIB15,
    input  DIB14,
    input  DIB13,
    input  DIB12,
    input  DIB11,
    input  DIB10,
    input  DIB9,
    input  DIB8,
    input  DIB7,
    input  DIB6,
    input  DIB5,
    input  DIB4,
    input  DIB3,
    input  DIB2,
    input  DIB1,
    input  DIB0,
    input  ADB13,
    input  ADB12,
    input  ADB11,
    input  ADB10,
    input  ADB9,
    input  ADB8,
    input  ADB7,
    input  ADB6,
    input  ADB5,
    input  ADB4,
    input  ADB3,
    input  ADB2,
    input  ADB1,
    input  ADB0,
    input  CEB,
    input  OCEB,
    input  CLKB,
    input  WEB,
    input  RSTB,
    input  CSB2,
    input  CSB1,
    input  CSB0,
    output DOB17,
    output DOB16,
    output DOB15,
    output DOB14,
    output DOB13,
    output DOB12,
    output DOB11,
    output DOB10,
    output DOB9,
    output DOB8,
    output DOB7,
    output DOB6,
    output DOB5,
    output DOB4,
    output DOB3,
    output DOB2,
    output DOB1,
    output DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";

    reg memory [0:18431];
    integer k;

    initial begin
        if (DATA_WIDTH_A != 18 && DATA_WIDTH_A != 9 || DATA_WIDTH_B != 18 && DATA_WIDTH_B != 9)
            $fatal(1, "DP16KD %m: only the 9 and 18 bit modes are modelled");
        for (k = 0; k < 18432; k = k + 1)
            memory[k] = 1'b0;
    end

    function [17:0] word18(input [9:0] index);
        integer b;
        for (b = 0; b < 18; b = b + 1)
            word18[b] = memory[index * 18 + b];
    endfunction

    function [8:0] word9(input [10:0] index);
        integer b;
        for (b = 0; b < 9; b = b + 1)
            word9[b] = memory[index * 9 + b];
    endfunction


    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    reg  [17:0] read_a = 18'd0;
    reg  [17:0] out_a = 18'd0;
    wire [17:0] port_a = REGMODE_A == "OUTREG" ? out_a : read_a;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = port_a;

    // port A: write, read, then the optional output register
    always @(posedge CLKA) begin
        if (CEA && {CSA2, CSA1, CSA0} == 3'b000) begin
            if (DATA_WIDTH_A == 18) begin
                read_a <= RSTA ? 18'd0 : word18(address_a[13:4]);
                if (WEA) begin
                    if (address_a[0])
                        for (k = 0; k < 9; k = k + 1) memory[address_a[13:4] * 18 + k] <= data_a[k];
                    if (address_a[1])
                        for (k = 9; k < 18; k = k + 1) memory[address_a[13:4] * 18 + k] <= data_a[k];
                end
            end else begin
                read_a <= RSTA ? 18'd0 : {9'd0, word9(address_a[13:3])};
                if (WEA)
                    for (k = 0; k < 9; k = k + 1) memory[address_a[13:3] * 9 + k] <= data_a[k];
            end
        end
        if (OCEA)
            out_a <= RSTA ? 18'd0 : read_a;
    end


    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    reg  [17:0] read_b = 18'd0;
    reg  [17:0] out_b = 18'd0;
    wire [17:0] port_b = REGMODE_B == "OUTREG" ? out_b : read_b;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = port_b;

    // port B: write, read, then the optional output register
    always @(posedge CLKB) begin
        if (CEB && {CSB2, CSB1, CSB0} == 3'b000) begin
            if (DATA_WIDTH_B == 18) begin
                read_b <= RSTB ? 18'd0 : word18(address_b[13:4]);
                if (WEB) begin
                    if (address_b[0])
                        for (k = 0; k < 9; k = k + 1) memory[address_b[13:4] * 18 + k] <= data_b[k];
                    if (address_b[1])
                        for (k = 9; k < 18; k = k + 1) memory[address_b[13:4] * 18 + k] <= data_b[k];
                end
            end else begin
                read_b <= RSTB ? 18'd0 : {9'd0, word9(address_b[13:3])};
                if (WEB)
                    for (k = 0; k < 9; k = k + 1) memory[address_b[13:3] * 9 + k] <= data_b[k];
            end
        end
        if (OCEB)
            out_b <= RSTB ? 18'd0 : read_b;
    end

endmodule
