`timescale 1ns / 1ps

// ODDRX1F test
module oddrx1f_test;
    `include "prim_check.svh"

    localparam real PERIOD = 8.0;

    reg  sclk = 1'b0;
    reg  rst = 1'b1;
    reg  d0 = 1'b0;
    reg  d1 = 1'b0;
    wire q;
    reg  captured0;
    reg  captured1;
    integer m;
    integer glitches = 0;
    real    last_change = -1.0;

    // count output changes that undo each other within one time step
    always @(q) begin
        if ($realtime == last_change)
            glitches = glitches + 1;
        last_change = $realtime;
    end

    ODDRX1F dut (.SCLK(sclk), .RST(rst), .D0(d0), .D1(d1), .Q(q));

    always #(PERIOD / 2) sclk = ~sclk;

    // change the data just after each rising edge, as a fabric register would
    always @(posedge sclk) begin
        d0 <= #0.5 $urandom;
        d1 <= #0.5 $urandom;
    end

    initial begin
        $display("oddrx1f: D0 leaves while SCLK is high, D1 while SCLK is low");
        $display("  documented in ECP5 and ECP5-5G High-Speed I/O Interface, ODDRX1F primitive");
        #(PERIOD * 2.5);
        rst = 1'b0;

        // check both halves of 100 cycles
        step("checking 100 cycles");
        for (m = 0; m < 100; m = m + 1) begin
            @(posedge sclk);
            captured0 = d0;
            captured1 = d1;
            #(PERIOD / 4);
            expect_true(q == captured0, $sformatf("D0 in high half of cycle %0d", m));
            #(PERIOD / 2);
            expect_true(q == captured1, $sformatf("D1 in low half of cycle %0d", m));
        end

        expect_true(glitches == 0, $sformatf("no zero-width output pulses (%0d seen)", glitches));

        // check that reset clears the output
        step("asserting RST");
        rst = 1'b1;
        #(PERIOD * 2);
        expect_true(q == 1'b0, "output cleared by RST");
        finish_test("oddrx1f");
    end

    initial begin
        #100000;
        $display("FAIL oddrx1f: time-out");
        $finish;
    end
endmodule
