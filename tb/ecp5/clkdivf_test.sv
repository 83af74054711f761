`timescale 1ns / 1ps

// CLKDIVF test
module clkdivf_test;
    `include "prim_check.svh"

    localparam real PERIOD = 25.0 / 6.0;
    localparam integer RESETS = 40;

    reg  eclk = 1'b0;
    reg  rst = 1'b1;
    reg  alignwd = 1'b0;
    wire divided_a;
    wire divided_b;
    wire divided_c;
    integer eclk_count = 0;
    integer first_rise [0:2];
    reg  [RESETS-1:0] phases [0:2];
    real last_rise = 0.0;
    real divided_period = 0.0;
    integer parity_before;
    integer both_seen;
    integer m;

    // A and B take their seed from the plusarg, C from its own parameter.
    CLKDIVF #(.DIV("2.0")) divider_a (.CLKI(eclk), .RST(rst), .ALIGNWD(alignwd), .CDIVX(divided_a));
    CLKDIVF #(.DIV("2.0")) divider_b (.CLKI(eclk), .RST(rst), .ALIGNWD(alignwd), .CDIVX(divided_b));
    CLKDIVF #(.DIV("2.0"), .SEED(12345)) divider_c (.CLKI(eclk), .RST(rst), .ALIGNWD(1'b0), .CDIVX(divided_c));

    always #(PERIOD / 2) eclk = ~eclk;

    always @(posedge eclk)
        eclk_count <= eclk_count + 1;

    // note the ECLK count at each first rising edge after reset
    always @(posedge divided_a) begin
        if (first_rise[0] < 0)
            first_rise[0] = eclk_count;
        divided_period = $realtime - last_rise;
        last_rise = $realtime;
    end
    always @(posedge divided_b)
        if (first_rise[1] < 0)
            first_rise[1] = eclk_count;
    always @(posedge divided_c)
        if (first_rise[2] < 0)
            first_rise[2] = eclk_count;

    initial begin
        $display("clkdivf: DIV 2.0 halves ECLK, starts in either phase after RST, ALIGNWD slips one ECLK cycle");
        $display("  documented in ECP5 and ECP5-5G High-Speed I/O Interface, CLKDIVF primitive");

        // reset many times, releasing between edges at varying points
        step($sformatf("%0d resets", RESETS));
        for (m = 0; m < RESETS; m = m + 1) begin
            rst = 1'b1;
            #(PERIOD * (2 + m % 3) + 0.3);
            first_rise[0] = -1;
            first_rise[1] = -1;
            first_rise[2] = -1;
            @(negedge eclk);
            parity_before = eclk_count;
            rst = 1'b0;
            #(PERIOD * 6);
            phases[0][m] = (first_rise[0] - parity_before) % 2;
            phases[1][m] = (first_rise[1] - parity_before) % 2;
            phases[2][m] = (first_rise[2] - parity_before) % 2;
            expect_true(first_rise[0] >= 0 && first_rise[0] - parity_before <= 2,
                        $sformatf("divider starts within two ECLK cycles, reset %0d", m));
        end
        $display("  start phases A %b", phases[0]);
        $display("  start phases B %b", phases[1]);
        $display("  start phases C %b", phases[2]);
        both_seen = (phases[0] != {RESETS{1'b0}}) && (phases[0] != {RESETS{1'b1}});
        expect_true(both_seen != 0, "both start phases occur");
        expect_true(phases[0] == phases[1], "same seed gives the same phases");
        expect_true(phases[0] != phases[2], "another seed gives other phases");

        step("divided period");
        #(PERIOD * 10);
        expect_near(divided_period, 2 * PERIOD, 0.003, "CDIVX period");

        // one ALIGNWD pulse moves the rising edges to the other ECLK phase
        step("ALIGNWD pulse");
        @(posedge divided_a);
        #0.01;
        parity_before = eclk_count % 2;
        @(negedge eclk);
        alignwd = 1'b1;
        repeat (2) @(negedge eclk);
        alignwd = 1'b0;
        repeat (8) @(negedge eclk);
        @(posedge divided_a);
        #0.01;
        expect_true(eclk_count % 2 != parity_before, "rising edges slip by one ECLK cycle");
        repeat (3) @(posedge divided_a);
        #0.01;
        expect_true(eclk_count % 2 != parity_before, "one slip per ALIGNWD pulse");
        expect_near(divided_period, 2 * PERIOD, 0.003, "CDIVX period after the slip");
        finish_test("clkdivf");
    end

    initial begin
        #100000;
        $display("FAIL clkdivf: time-out");
        $finish;
    end
endmodule
