`timescale 1ns / 1ps

// DP16KD test
module dp16kd_test;
    `include "prim_check.svh"

    reg         clk = 1'b0;
    reg  [17:0] wr_data = 18'd0;
    reg  [13:0] wr_address = 14'd0;
    reg  [13:0] rd_address_wide = 14'd0;
    reg  [13:0] rd_address_narrow = 14'd0;
    reg         we_wide = 1'b0;
    reg         we_narrow = 1'b0;
    wire [17:0] read_wide;
    wire [17:0] read_narrow;
    wire [17:0] unused_wide;
    wire [17:0] unused_narrow;
    wire [17:0] zero = 18'd0;
    reg  [35:0] wide_data = 36'd0;
    reg  [13:0] wide_address = 14'd0;
    reg  [13:0] rd_address_36 = 14'd0;
    reg         read_enable = 1'b1;
    wire [35:0] read_36;
    reg  [35:0] expected_36 [0:63];
    reg  [35:0] held;
    reg  [17:0] expected [0:63];
    reg  [8:0]  expected_low [0:63];
    integer m;
    integer errors_wide = 0;
    integer errors_narrow = 0;
    integer errors_36 = 0;
    integer b;

    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
             .GSR("DISABLED")) ram_wide (
        .DIA0(wr_data[0]),
        .DIA1(wr_data[1]),
        .DIA2(wr_data[2]),
        .DIA3(wr_data[3]),
        .DIA4(wr_data[4]),
        .DIA5(wr_data[5]),
        .DIA6(wr_data[6]),
        .DIA7(wr_data[7]),
        .DIA8(wr_data[8]),
        .DIA9(wr_data[9]),
        .DIA10(wr_data[10]),
        .DIA11(wr_data[11]),
        .DIA12(wr_data[12]),
        .DIA13(wr_data[13]),
        .DIA14(wr_data[14]),
        .DIA15(wr_data[15]),
        .DIA16(wr_data[16]),
        .DIA17(wr_data[17]),
        .ADA0(wr_address[0]),
        .ADA1(wr_address[1]),
        .ADA2(wr_address[2]),
        .ADA3(wr_address[3]),
        .ADA4(wr_address[4]),
        .ADA5(wr_address[5]),
        .ADA6(wr_address[6]),
        .ADA7(wr_address[7]),
        .ADA8(wr_address[8]),
        .ADA9(wr_address[9]),
        .ADA10(wr_address[10]),
        .ADA11(wr_address[11]),
        .ADA12(wr_address[12]),
        .ADA13(wr_address[13]),
        .CEA(1'b1),
        .OCEA(1'b1),
        .CLKA(clk),
        .WEA(we_wide),
        .RSTA(1'b0),
        .CSA2(1'b0),
        .CSA1(1'b0),
        .CSA0(1'b0),
        .DOA0(unused_wide[0]),
        .DOA1(unused_wide[1]),
        .DOA2(unused_wide[2]),
        .DOA3(unused_wide[3]),
        .DOA4(unused_wide[4]),
        .DOA5(unused_wide[5]),
        .DOA6(unused_wide[6]),
        .DOA7(unused_wide[7]),
        .DOA8(unused_wide[8]),
        .DOA9(unused_wide[9]),
        .DOA10(unused_wide[10]),
        .DOA11(unused_wide[11]),
        .DOA12(unused_wide[12]),
        .DOA13(unused_wide[13]),
        .DOA14(unused_wide[14]),
        .DOA15(unused_wide[15]),
        .DOA16(unused_wide[16]),
        .DOA17(unused_wide[17]),
        .DIB0(zero[0]),
        .DIB1(zero[1]),
        .DIB2(zero[2]),
        .DIB3(zero[3]),
        .DIB4(zero[4]),
        .DIB5(zero[5]),
        .DIB6(zero[6]),
        .DIB7(zero[7]),
        .DIB8(zero[8]),
        .DIB9(zero[9]),
        .DIB10(zero[10]),
        .DIB11(zero[11]),
        .DIB12(zero[12]),
        .DIB13(zero[13]),
        .DIB14(zero[14]),
        .DIB15(zero[15]),
        .DIB16(zero[16]),
        .DIB17(zero[17]),
        .ADB0(rd_address_wide[0]),
        .ADB1(rd_address_wide[1]),
        .ADB2(rd_address_wide[2]),
        .ADB3(rd_address_wide[3]),
        .ADB4(rd_address_wide[4]),
        .ADB5(rd_address_wide[5]),
        .ADB6(rd_address_wide[6]),
        .ADB7(rd_address_wide[7]),
        .ADB8(rd_address_wide[8]),
        .ADB9(rd_address_wide[9]),
        .ADB10(rd_address_wide[10]),
        .ADB11(rd_address_wide[11]),
        .ADB12(rd_address_wide[12]),
        .ADB13(rd_address_wide[13]),
        .CEB(1'b1),
        .OCEB(1'b1),
        .CLKB(clk),
        .WEB(1'b0),
        .RSTB(1'b0),
        .CSB2(1'b0),
        .CSB1(1'b0),
        .CSB0(1'b0),
        .DOB0(read_wide[0]),
        .DOB1(read_wide[1]),
        .DOB2(read_wide[2]),
        .DOB3(read_wide[3]),
        .DOB4(read_wide[4]),
        .DOB5(read_wide[5]),
        .DOB6(read_wide[6]),
        .DOB7(read_wide[7]),
        .DOB8(read_wide[8]),
        .DOB9(read_wide[9]),
        .DOB10(read_wide[10]),
        .DOB11(read_wide[11]),
        .DOB12(read_wide[12]),
        .DOB13(read_wide[13]),
        .DOB14(read_wide[14]),
        .DOB15(read_wide[15]),
        .DOB16(read_wide[16]),
        .DOB17(read_wide[17]));

    DP16KD #(.DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
             .GSR("DISABLED")) ram_narrow (
        .DIA0(wr_data[0]),
        .DIA1(wr_data[1]),
        .DIA2(wr_data[2]),
        .DIA3(wr_data[3]),
        .DIA4(wr_data[4]),
        .DIA5(wr_data[5]),
        .DIA6(wr_data[6]),
        .DIA7(wr_data[7]),
        .DIA8(wr_data[8]),
        .DIA9(wr_data[9]),
        .DIA10(wr_data[10]),
        .DIA11(wr_data[11]),
        .DIA12(wr_data[12]),
        .DIA13(wr_data[13]),
        .DIA14(wr_data[14]),
        .DIA15(wr_data[15]),
        .DIA16(wr_data[16]),
        .DIA17(wr_data[17]),
        .ADA0(wr_address[0]),
        .ADA1(wr_address[1]),
        .ADA2(wr_address[2]),
        .ADA3(wr_address[3]),
        .ADA4(wr_address[4]),
        .ADA5(wr_address[5]),
        .ADA6(wr_address[6]),
        .ADA7(wr_address[7]),
        .ADA8(wr_address[8]),
        .ADA9(wr_address[9]),
        .ADA10(wr_address[10]),
        .ADA11(wr_address[11]),
        .ADA12(wr_address[12]),
        .ADA13(wr_address[13]),
        .CEA(1'b1),
        .OCEA(1'b1),
        .CLKA(clk),
        .WEA(we_narrow),
        .RSTA(1'b0),
        .CSA2(1'b0),
        .CSA1(1'b0),
        .CSA0(1'b0),
        .DOA0(unused_narrow[0]),
        .DOA1(unused_narrow[1]),
        .DOA2(unused_narrow[2]),
        .DOA3(unused_narrow[3]),
        .DOA4(unused_narrow[4]),
        .DOA5(unused_narrow[5]),
        .DOA6(unused_narrow[6]),
        .DOA7(unused_narrow[7]),
        .DOA8(unused_narrow[8]),
        .DOA9(unused_narrow[9]),
        .DOA10(unused_narrow[10]),
        .DOA11(unused_narrow[11]),
        .DOA12(unused_narrow[12]),
        .DOA13(unused_narrow[13]),
        .DOA14(unused_narrow[14]),
        .DOA15(unused_narrow[15]),
        .DOA16(unused_narrow[16]),
        .DOA17(unused_narrow[17]),
        .DIB0(zero[0]),
        .DIB1(zero[1]),
        .DIB2(zero[2]),
        .DIB3(zero[3]),
        .DIB4(zero[4]),
        .DIB5(zero[5]),
        .DIB6(zero[6]),
        .DIB7(zero[7]),
        .DIB8(zero[8]),
        .DIB9(zero[9]),
        .DIB10(zero[10]),
        .DIB11(zero[11]),
        .DIB12(zero[12]),
        .DIB13(zero[13]),
        .DIB14(zero[14]),
        .DIB15(zero[15]),
        .DIB16(zero[16]),
        .DIB17(zero[17]),
        .ADB0(rd_address_narrow[0]),
        .ADB1(rd_address_narrow[1]),
        .ADB2(rd_address_narrow[2]),
        .ADB3(rd_address_narrow[3]),
        .ADB4(rd_address_narrow[4]),
        .ADB5(rd_address_narrow[5]),
        .ADB6(rd_address_narrow[6]),
        .ADB7(rd_address_narrow[7]),
        .ADB8(rd_address_narrow[8]),
        .ADB9(rd_address_narrow[9]),
        .ADB10(rd_address_narrow[10]),
        .ADB11(rd_address_narrow[11]),
        .ADB12(rd_address_narrow[12]),
        .ADB13(rd_address_narrow[13]),
        .CEB(1'b1),
        .OCEB(1'b1),
        .CLKB(clk),
        .WEB(1'b0),
        .RSTB(1'b0),
        .CSB2(1'b0),
        .CSB1(1'b0),
        .CSB0(1'b0),
        .DOB0(read_narrow[0]),
        .DOB1(read_narrow[1]),
        .DOB2(read_narrow[2]),
        .DOB3(read_narrow[3]),
        .DOB4(read_narrow[4]),
        .DOB5(read_narrow[5]),
        .DOB6(read_narrow[6]),
        .DOB7(read_narrow[7]),
        .DOB8(read_narrow[8]),
        .DOB9(read_narrow[9]),
        .DOB10(read_narrow[10]),
        .DOB11(read_narrow[11]),
        .DOB12(read_narrow[12]),
        .DOB13(read_narrow[13]),
        .DOB14(read_narrow[14]),
        .DOB15(read_narrow[15]),
        .DOB16(read_narrow[16]),
        .DOB17(read_narrow[17]));

    // 36 bit mode wired as synthesis maps it, with the byte enables on ADA0 to ADA3 and WEA high.
    // The last INITVAL presets word 511 through its last two 20-bit fields.
    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"),
             .GSR("DISABLED"), .INITVAL_3F({2'b00, 18'h2AAAA, 2'b00, 18'h15555, 280'd0})) ram_36 (
        .DIA0(wide_data[0]),
        .DIA1(wide_data[1]),
        .DIA2(wide_data[2]),
        .DIA3(wide_data[3]),
        .DIA4(wide_data[4]),
        .DIA5(wide_data[5]),
        .DIA6(wide_data[6]),
        .DIA7(wide_data[7]),
        .DIA8(wide_data[8]),
        .DIA9(wide_data[9]),
        .DIA10(wide_data[10]),
        .DIA11(wide_data[11]),
        .DIA12(wide_data[12]),
        .DIA13(wide_data[13]),
        .DIA14(wide_data[14]),
        .DIA15(wide_data[15]),
        .DIA16(wide_data[16]),
        .DIA17(wide_data[17]),
        .ADA0(wide_address[0]),
        .ADA1(wide_address[1]),
        .ADA2(wide_address[2]),
        .ADA3(wide_address[3]),
        .ADA4(wide_address[4]),
        .ADA5(wide_address[5]),
        .ADA6(wide_address[6]),
        .ADA7(wide_address[7]),
        .ADA8(wide_address[8]),
        .ADA9(wide_address[9]),
        .ADA10(wide_address[10]),
        .ADA11(wide_address[11]),
        .ADA12(wide_address[12]),
        .ADA13(wide_address[13]),
        .CEA(1'b1),
        .OCEA(1'b0),
        .CLKA(clk),
        .WEA(1'b1),
        .RSTA(1'b0),
        .CSA2(1'b0),
        .CSA1(1'b0),
        .CSA0(1'b0),
        .DOA0(read_36[0]),
        .DOA1(read_36[1]),
        .DOA2(read_36[2]),
        .DOA3(read_36[3]),
        .DOA4(read_36[4]),
        .DOA5(read_36[5]),
        .DOA6(read_36[6]),
        .DOA7(read_36[7]),
        .DOA8(read_36[8]),
        .DOA9(read_36[9]),
        .DOA10(read_36[10]),
        .DOA11(read_36[11]),
        .DOA12(read_36[12]),
        .DOA13(read_36[13]),
        .DOA14(read_36[14]),
        .DOA15(read_36[15]),
        .DOA16(read_36[16]),
        .DOA17(read_36[17]),
        .DIB0(wide_data[18]),
        .DIB1(wide_data[19]),
        .DIB2(wide_data[20]),
        .DIB3(wide_data[21]),
        .DIB4(wide_data[22]),
        .DIB5(wide_data[23]),
        .DIB6(wide_data[24]),
        .DIB7(wide_data[25]),
        .DIB8(wide_data[26]),
        .DIB9(wide_data[27]),
        .DIB10(wide_data[28]),
        .DIB11(wide_data[29]),
        .DIB12(wide_data[30]),
        .DIB13(wide_data[31]),
        .DIB14(wide_data[32]),
        .DIB15(wide_data[33]),
        .DIB16(wide_data[34]),
        .DIB17(wide_data[35]),
        .ADB0(rd_address_36[0]),
        .ADB1(rd_address_36[1]),
        .ADB2(rd_address_36[2]),
        .ADB3(rd_address_36[3]),
        .ADB4(rd_address_36[4]),
        .ADB5(rd_address_36[5]),
        .ADB6(rd_address_36[6]),
        .ADB7(rd_address_36[7]),
        .ADB8(rd_address_36[8]),
        .ADB9(rd_address_36[9]),
        .ADB10(rd_address_36[10]),
        .ADB11(rd_address_36[11]),
        .ADB12(rd_address_36[12]),
        .ADB13(rd_address_36[13]),
        .CEB(read_enable),
        .OCEB(1'b1),
        .CLKB(clk),
        .WEB(1'b0),
        .RSTB(1'b0),
        .CSB2(1'b0),
        .CSB1(1'b0),
        .CSB0(1'b0),
        .DOB0(read_36[18]),
        .DOB1(read_36[19]),
        .DOB2(read_36[20]),
        .DOB3(read_36[21]),
        .DOB4(read_36[22]),
        .DOB5(read_36[23]),
        .DOB6(read_36[24]),
        .DOB7(read_36[25]),
        .DOB8(read_36[26]),
        .DOB9(read_36[27]),
        .DOB10(read_36[28]),
        .DOB11(read_36[29]),
        .DOB12(read_36[30]),
        .DOB13(read_36[31]),
        .DOB14(read_36[32]),
        .DOB15(read_36[33]),
        .DOB16(read_36[34]),
        .DOB17(read_36[35]));

    always #5 clk = ~clk;

    initial begin
        $display("dp16kd: write on port A, read on port B two cycles after the address with OUTREG, byte enables in 18-bit mode");
        $display("  36-bit mode: write on port A with DIB as the high half and byte enables on ADA0 to ADA3, read on port B with DOB as the high half");
        $display("  documented in ECP5 and ECP5-5G Memory Usage Guide, DP16KD primitive and pseudo dual-port RAM");

        // write 64 words through both RAMs, the wide one with both byte enables
        step("writing 64 words");
        for (m = 0; m < 64; m = m + 1) begin
            @(negedge clk);
            expected[m] = $urandom;
            expected_low[m] = expected[m][8:0];
            wr_data = expected[m];
            wr_address = {m[9:0], 4'b0011};
            we_wide = 1'b1;
            @(negedge clk);
            wr_address = {m[10:0], 3'b000};
            we_wide = 1'b0;
            we_narrow = 1'b1;
            @(negedge clk);
            we_narrow = 1'b0;
        end

        // overwrite the low byte of word 5 only
        step("byte-enable write");
        @(negedge clk);
        wr_data = 18'h3FFFF;
        wr_address = {10'd5, 4'b0001};
        we_wide = 1'b1;
        @(negedge clk);
        we_wide = 1'b0;
        expected[5][8:0] = 9'h1FF;

        // read back, data appears after the second rising edge
        step("reading 64 words");
        for (m = 0; m < 64; m = m + 1) begin
            @(negedge clk);
            rd_address_wide = {m[9:0], 4'b0000};
            rd_address_narrow = {m[10:0], 3'b000};
            @(negedge clk);
            @(negedge clk);
            if (read_wide !== expected[m])
                errors_wide = errors_wide + 1;
            if (read_narrow[8:0] !== expected_low[m])
                errors_narrow = errors_narrow + 1;
        end
        expect_true(errors_wide == 0, $sformatf("18-bit words read back, %0d wrong", errors_wide));
        expect_true(errors_narrow == 0, $sformatf("9-bit words read back, %0d wrong", errors_narrow));

        // check the OUTREG latency of two cycles
        step("read latency");
        @(negedge clk);
        rd_address_wide = {10'd7, 4'b0000};
        @(negedge clk);
        expect_true(read_wide !== expected[7], "no data after one cycle");
        @(negedge clk);
        expect_true(read_wide === expected[7], "data after two cycles");
        // read the preset word
        step("36 bit initial contents");
        @(negedge clk);
        rd_address_36 = {9'd511, 5'd0};
        @(negedge clk);
        expect_true(read_36 === 36'hAAAA95555, $sformatf("word 511 preset, read %h", read_36));

        // write 64 words in the 36 bit mode, all four bytes enabled
        step("writing 64 words of 36 bits");
        for (m = 0; m < 64; m = m + 1) begin
            @(negedge clk);
            expected_36[m] = {$urandom, $urandom};
            wide_data = expected_36[m];
            wide_address = {m[5:0], 3'd3, 1'b0, 4'b1111};
        end
        @(negedge clk);
        wide_address = 14'd0;

        // overwrite one byte in each of words 10 to 13
        step("36 bit byte-enable writes");
        for (b = 0; b < 4; b = b + 1) begin
            @(negedge clk);
            m = 10 + b;
            wide_data = ~expected_36[m];
            wide_address = {m[5:0], 3'd3, 1'b0, 4'b0001 << b};
            expected_36[m][b * 9 +: 9] = ~expected_36[m][b * 9 +: 9];
        end
        @(negedge clk);
        wide_address = 14'd0;

        // read back, the low half on DOA and the high half on DOB one cycle after the address
        step("reading 64 words of 36 bits");
        for (m = 0; m < 64; m = m + 1) begin
            @(negedge clk);
            rd_address_36 = {m[5:0], 3'd3, 5'd0};
            @(negedge clk);
            if (read_36 !== expected_36[m])
                errors_36 = errors_36 + 1;
        end
        expect_true(errors_36 == 0, $sformatf("36-bit words read back, %0d wrong", errors_36));

        // hold the output while CEB is low
        step("36 bit read enable");
        held = read_36;
        @(negedge clk);
        read_enable = 1'b0;
        rd_address_36 = {6'd20, 3'd3, 5'd0};
        @(negedge clk);
        expect_true(read_36 === held, "output held with CEB low");
        read_enable = 1'b1;
        @(negedge clk);
        expect_true(read_36 === expected_36[20], "word read once CEB is high");
        finish_test("dp16kd");
    end
endmodule
