`timescale 1ns / 1ps

// ECP5 DP16KD model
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
    parameter WID = 0;

    // Pin routing
    parameter ADA13MUX = "ADA13", ADA12MUX = "ADA12", ADA11MUX = "ADA11", ADA10MUX = "ADA10", ADA9MUX = "ADA9", ADA8MUX = "ADA8";
    parameter ADA7MUX = "ADA7", ADA6MUX = "ADA6", ADA5MUX = "ADA5", ADA4MUX = "ADA4", ADA3MUX = "ADA3", ADA2MUX = "ADA2";
    parameter ADA1MUX = "ADA1", ADA0MUX = "ADA0";
    parameter ADB13MUX = "ADB13", ADB12MUX = "ADB12", ADB11MUX = "ADB11", ADB10MUX = "ADB10", ADB9MUX = "ADB9", ADB8MUX = "ADB8";
    parameter ADB7MUX = "ADB7", ADB6MUX = "ADB6", ADB5MUX = "ADB5", ADB4MUX = "ADB4", ADB3MUX = "ADB3", ADB2MUX = "ADB2";
    parameter ADB1MUX = "ADB1", ADB0MUX = "ADB0";
    parameter DIA17MUX = "DIA17", DIA16MUX = "DIA16", DIA15MUX = "DIA15", DIA14MUX = "DIA14", DIA13MUX = "DIA13", DIA12MUX = "DIA12";
    parameter DIA11MUX = "DIA11", DIA10MUX = "DIA10", DIA9MUX = "DIA9", DIA8MUX = "DIA8", DIA7MUX = "DIA7", DIA6MUX = "DIA6";
    parameter DIA5MUX = "DIA5", DIA4MUX = "DIA4", DIA3MUX = "DIA3", DIA2MUX = "DIA2", DIA1MUX = "DIA1", DIA0MUX = "DIA0";
    parameter DIB17MUX = "DIB17", DIB16MUX = "DIB16", DIB15MUX = "DIB15", DIB14MUX = "DIB14", DIB13MUX = "DIB13", DIB12MUX = "DIB12";
    parameter DIB11MUX = "DIB11", DIB10MUX = "DIB10", DIB9MUX = "DIB9", DIB8MUX = "DIB8", DIB7MUX = "DIB7", DIB6MUX = "DIB6";
    parameter DIB5MUX = "DIB5", DIB4MUX = "DIB4", DIB3MUX = "DIB3", DIB2MUX = "DIB2", DIB1MUX = "DIB1", DIB0MUX = "DIB0";
    parameter DOA17MUX = "DOA17", DOA16MUX = "DOA16", DOA15MUX = "DOA15", DOA14MUX = "DOA14", DOA13MUX = "DOA13", DOA12MUX = "DOA12";
    parameter DOA11MUX = "DOA11", DOA10MUX = "DOA10", DOA9MUX = "DOA9", DOA8MUX = "DOA8", DOA7MUX = "DOA7", DOA6MUX = "DOA6";
    parameter DOA5MUX = "DOA5", DOA4MUX = "DOA4", DOA3MUX = "DOA3", DOA2MUX = "DOA2", DOA1MUX = "DOA1", DOA0MUX = "DOA0";
    parameter DOB17MUX = "DOB17", DOB16MUX = "DOB16", DOB15MUX = "DOB15", DOB14MUX = "DOB14", DOB13MUX = "DOB13", DOB12MUX = "DOB12";
    parameter DOB11MUX = "DOB11", DOB10MUX = "DOB10", DOB9MUX = "DOB9", DOB8MUX = "DOB8", DOB7MUX = "DOB7", DOB6MUX = "DOB6";
    parameter DOB5MUX = "DOB5", DOB4MUX = "DOB4", DOB3MUX = "DOB3", DOB2MUX = "DOB2", DOB1MUX = "DOB1", DOB0MUX = "DOB0";
    parameter CLKAMUX = "CLKA", CEAMUX = "CEA", OCEAMUX = "OCEA", WEAMUX = "WEA", RSTAMUX = "RSTA", CSA2MUX = "CSA2";
    parameter CSA1MUX = "CSA1", CSA0MUX = "CSA0";
    parameter CLKBMUX = "CLKB", CEBMUX = "CEB", OCEBMUX = "OCEB", WEBMUX = "WEB", RSTBMUX = "RSTB", CSB2MUX = "CSB2";
    parameter CSB1MUX = "CSB1", CSB0MUX = "CSB0";

    // Initial contents
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    // Each INITVAL holds 16 words of 18 bits, each in a 20-bit field.
    localparam [20479:0] CONTENTS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    reg memory [0:18431];
    integer i, j, k;

    initial begin
        // check the pin routing
        if ({ADA13MUX, ADA12MUX, ADA11MUX, ADA10MUX, ADA9MUX, ADA8MUX,
             ADA7MUX, ADA6MUX, ADA5MUX, ADA4MUX, ADA3MUX, ADA2MUX,
             ADA1MUX, ADA0MUX} !=
            {"ADA13", "ADA12", "ADA11", "ADA10", "ADA9", "ADA8",
             "ADA7", "ADA6", "ADA5", "ADA4", "ADA3", "ADA2",
             "ADA1", "ADA0"})
            $fatal(1, "DP16KD %m: ADA0 to ADA13 must keep the plain pin routing");

        if ({ADB13MUX, ADB12MUX, ADB11MUX, ADB10MUX, ADB9MUX, ADB8MUX,
             ADB7MUX, ADB6MUX, ADB5MUX, ADB4MUX, ADB3MUX, ADB2MUX,
             ADB1MUX, ADB0MUX} !=
            {"ADB13", "ADB12", "ADB11", "ADB10", "ADB9", "ADB8",
             "ADB7", "ADB6", "ADB5", "ADB4", "ADB3", "ADB2",
             "ADB1", "ADB0"})
            $fatal(1, "DP16KD %m: ADB0 to ADB13 must keep the plain pin routing");

        if ({DIA17MUX, DIA16MUX, DIA15MUX, DIA14MUX, DIA13MUX, DIA12MUX,
             DIA11MUX, DIA10MUX, DIA9MUX, DIA8MUX, DIA7MUX, DIA6MUX,
             DIA5MUX, DIA4MUX, DIA3MUX, DIA2MUX, DIA1MUX, DIA0MUX} !=
            {"DIA17", "DIA16", "DIA15", "DIA14", "DIA13", "DIA12",
             "DIA11", "DIA10", "DIA9", "DIA8", "DIA7", "DIA6",
             "DIA5", "DIA4", "DIA3", "DIA2", "DIA1", "DIA0"})
            $fatal(1, "DP16KD %m: DIA0 to DIA17 must keep the plain pin routing");

        if ({DIB17MUX, DIB16MUX, DIB15MUX, DIB14MUX, DIB13MUX, DIB12MUX,
             DIB11MUX, DIB10MUX, DIB9MUX, DIB8MUX, DIB7MUX, DIB6MUX,
             DIB5MUX, DIB4MUX, DIB3MUX, DIB2MUX, DIB1MUX, DIB0MUX} !=
            {"DIB17", "DIB16", "DIB15", "DIB14", "DIB13", "DIB12",
             "DIB11", "DIB10", "DIB9", "DIB8", "DIB7", "DIB6",
             "DIB5", "DIB4", "DIB3", "DIB2", "DIB1", "DIB0"})
            $fatal(1, "DP16KD %m: DIB0 to DIB17 must keep the plain pin routing");

        if ({DOA17MUX, DOA16MUX, DOA15MUX, DOA14MUX, DOA13MUX, DOA12MUX,
             DOA11MUX, DOA10MUX, DOA9MUX, DOA8MUX, DOA7MUX, DOA6MUX,
             DOA5MUX, DOA4MUX, DOA3MUX, DOA2MUX, DOA1MUX, DOA0MUX} !=
            {"DOA17", "DOA16", "DOA15", "DOA14", "DOA13", "DOA12",
             "DOA11", "DOA10", "DOA9", "DOA8", "DOA7", "DOA6",
             "DOA5", "DOA4", "DOA3", "DOA2", "DOA1", "DOA0"})
            $fatal(1, "DP16KD %m: DOA0 to DOA17 must keep the plain pin routing");

        if ({DOB17MUX, DOB16MUX, DOB15MUX, DOB14MUX, DOB13MUX, DOB12MUX,
             DOB11MUX, DOB10MUX, DOB9MUX, DOB8MUX, DOB7MUX, DOB6MUX,
             DOB5MUX, DOB4MUX, DOB3MUX, DOB2MUX, DOB1MUX, DOB0MUX} !=
            {"DOB17", "DOB16", "DOB15", "DOB14", "DOB13", "DOB12",
             "DOB11", "DOB10", "DOB9", "DOB8", "DOB7", "DOB6",
             "DOB5", "DOB4", "DOB3", "DOB2", "DOB1", "DOB0"})
            $fatal(1, "DP16KD %m: DOB0 to DOB17 must keep the plain pin routing");

        if ({CLKAMUX, CEAMUX, OCEAMUX, WEAMUX, RSTAMUX, CSA2MUX,
             CSA1MUX, CSA0MUX} !=
            {"CLKA", "CEA", "OCEA", "WEA", "RSTA", "CSA2",
             "CSA1", "CSA0"})
            $fatal(1, "DP16KD %m: the A port controls must keep the plain pin routing");

        if ({CLKBMUX, CEBMUX, OCEBMUX, WEBMUX, RSTBMUX, CSB2MUX,
             CSB1MUX, CSB0MUX} !=
            {"CLKB", "CEB", "OCEB", "WEB", "RSTB", "CSB2",
             "CSB1", "CSB0"})
            $fatal(1, "DP16KD %m: the B port controls must keep the plain pin routing");

        // check the widths
        if (DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36) begin
            if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36)
                $fatal(1, "DP16KD %m: the 36 bit mode is modelled only with both ports at 36");
        end else if (DATA_WIDTH_A != 18 && DATA_WIDTH_A != 9 || DATA_WIDTH_B != 18 && DATA_WIDTH_B != 9)
            $fatal(1, "DP16KD %m: only the 9, 18 and 36 bit modes are modelled");

        // load the contents
        for (k = 0; k < 18432; k = k + 1)
            memory[k] = CONTENTS[k / 18 * 20 + k % 18];
    end

    function [35:0] word36(input [8:0] index);
        integer b;
        for (b = 0; b < 36; b = b + 1)
            word36[b] = memory[index * 36 + b];
    endfunction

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
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    reg  [17:0] read_a = 18'd0;
    reg  [17:0] out_a = 18'd0;

    // In the 36 bit mode port A writes DIA and DIB as one word, and ADA0 to ADA3 enable its
    // four 9-bit bytes, low byte first.
    wire [35:0] data_wide = {data_b, data_a};

    // port A: write, read, then the optional output register
    always @(posedge CLKA) begin
        if (CEA && {CSA2, CSA1, CSA0} == 3'b000) begin
            if (DATA_WIDTH_A == 36) begin
                if (WEA)
                    for (i = 0; i < 36; i = i + 1)
                        if (address_a[i / 9])
                            memory[address_a[13:5] * 36 + i] <= data_wide[i];
            end else if (DATA_WIDTH_A == 18) begin
                read_a <= RSTA ? 18'd0 : word18(address_a[13:4]);
                if (WEA) begin
                    if (address_a[0])
                        for (i = 0; i < 9; i = i + 1) memory[address_a[13:4] * 18 + i] <= data_a[i];
                    if (address_a[1])
                        for (i = 9; i < 18; i = i + 1) memory[address_a[13:4] * 18 + i] <= data_a[i];
                end
            end else begin
                read_a <= RSTA ? 18'd0 : {9'd0, word9(address_a[13:3])};
                if (WEA)
                    for (i = 0; i < 9; i = i + 1) memory[address_a[13:3] * 9 + i] <= data_a[i];
            end
        end
        if (OCEA)
            out_a <= RSTA ? 18'd0 : read_a;
    end


    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    reg  [35:0] read_b = 36'd0;
    reg  [35:0] out_b = 36'd0;

    // port B: write, read, then the optional output register
    always @(posedge CLKB) begin
        if (CEB && {CSB2, CSB1, CSB0} == 3'b000) begin
            if (DATA_WIDTH_B == 36) begin
                read_b <= RSTB ? 36'd0 : word36(address_b[13:5]);
            end else if (DATA_WIDTH_B == 18) begin
                read_b <= RSTB ? 36'd0 : {18'd0, word18(address_b[13:4])};
                if (WEB) begin
                    if (address_b[0])
                        for (j = 0; j < 9; j = j + 1) memory[address_b[13:4] * 18 + j] <= data_b[j];
                    if (address_b[1])
                        for (j = 9; j < 18; j = j + 1) memory[address_b[13:4] * 18 + j] <= data_b[j];
                end
            end else begin
                read_b <= RSTB ? 36'd0 : {27'd0, word9(address_b[13:3])};
                if (WEB)
                    for (j = 0; j < 9; j = j + 1) memory[address_b[13:3] * 9 + j] <= data_b[j];
            end
        end
        if (OCEB)
            out_b <= RSTB ? 36'd0 : read_b;
    end


    // Drive the outputs, in the 36 bit mode the low half of the port B word on DOA
    wire [17:0] port_a = REGMODE_A == "OUTREG" ? out_a : read_a;
    wire [35:0] port_b = REGMODE_B == "OUTREG" ? out_b : read_b;
    wire [17:0] pins_a = DATA_WIDTH_B == 36 ? port_b[17:0] : port_a;
    wire [17:0] pins_b = DATA_WIDTH_B == 36 ? port_b[35:18] : port_b[17:0];
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pins_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = pins_b;

endmodule
