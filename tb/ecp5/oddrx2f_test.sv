`timescale 1ns / 1ps

// ODDRX2F test
module oddrx2f_test;
    `include "prim_check.svh"

    localparam real ECLK_PERIOD = 25.0 / 6.0;

    reg  eclk = 1'b0;
    reg  sclk = 1'b0;
    reg  rst = 1'b1;
    reg  [3:0] data = 4'd0;
    wire q;
    reg  [3:0] word;
    real edge_time;
    integer m;
    integer glitches = 0;
    real    last_change = -1.0;

    // count output changes that undo each other within one time step
    always @(q) begin
        if ($realtime == last_change)
            glitches = glitches + 1;
        last_change = $realtime;
    end
    integer b;

    ODDRX2F dut (.SCLK(sclk), .ECLK(eclk), .RST(rst), .D3(data[3]), .D2(data[2]), .D1(data[1]),
                 .D0(data[0]), .Q(q));

    always #(ECLK_PERIOD / 2) eclk = ~eclk;

    // divide ECLK by two, as CLKDIVF does
    always @(posedge eclk)
        sclk <= ~sclk;

    always @(posedge sclk)
        data <= #0.3 $urandom;

    initial begin
        $display("oddrx2f: D0, D1, D2, D3 leave in that order on ECLK edges, one ECLK cycle after SCLK rises");
        $display("  documented in ECP5 and ECP5-5G High-Speed I/O Interface, ODDRX2F primitive");
        #(ECLK_PERIOD * 4.25);
        rst = 1'b0;
        @(posedge sclk);

        // check every bit of 80 words at the middle of its bit time
        step("checking 80 words");
        for (m = 0; m < 80; m = m + 1) begin
            @(posedge sclk);
            word = data;
            edge_time = $realtime;
            for (b = 0; b < 4; b = b + 1) begin
                #(edge_time + ECLK_PERIOD + (b + 0.5) * ECLK_PERIOD / 2 - $realtime);
                expect_true(q == word[b], $sformatf("bit D%0d of word %0d", b, m));
            end
        end

        expect_true(glitches == 0, $sformatf("no zero-width output pulses (%0d seen)", glitches));

        // check that reset clears the output
        step("asserting RST");
        rst = 1'b1;
        #(ECLK_PERIOD * 3);
        expect_true(q == 1'b0, "output cleared by RST");
        finish_test("oddrx2f");
    end

    initial begin
        #100000;
        $display("FAIL oddrx2f: time-out");
        $finish;
    end
endmodule
