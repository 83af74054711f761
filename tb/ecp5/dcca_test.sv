`timescale 1ns / 1ps

// DCCA test
module dcca_test;
    `include "prim_check.svh"

    localparam real PERIOD = 12.5;

    reg  clki = 1'b0;
    reg  ce = 1'b1;
    wire clko;
    real last_rise = 0.0;
    real shortest_high = 1000.0;
    integer rises = 0;
    integer m;

    DCCA dut (.CLKI(clki), .CE(ce), .CLKO(clko));

    always #(PERIOD / 2) clki = ~clki;

    // record every output pulse
    always @(posedge clko) begin
        last_rise = $realtime;
        rises = rises + 1;
    end
    always @(negedge clko)
        if ($realtime - last_rise < shortest_high)
            shortest_high = $realtime - last_rise;

    initial begin
        $display("dcca: CE low holds the clock output low, with whole pulses only");
        $display("  documented in ECP5 and ECP5-5G sysCLOCK PLL/DCS/DCC Design and Usage Guide, DCCA primitive");

        step("clock passes while CE is high");
        #20;
        m = rises;
        #(PERIOD * 10);
        expect_true(rises - m == 10, "ten edges in ten periods");

        step("CE dropped and raised ten times");
        for (m = 0; m < 10; m = m + 1) begin
            #(PERIOD * 3 + 1.1 * m);
            ce = 1'b0;
            #(PERIOD * 2);
            rises = 0;
            #(PERIOD * 6);
            expect_true(rises == 0 && clko == 1'b0, $sformatf("output held low, pass %0d", m));
            #(0.9 * m);
            ce = 1'b1;
        end
        #(PERIOD * 4);
        expect_true(rises > 0, "clock restarted");
        expect_near(shortest_high, PERIOD / 2, 0.0011, "shortest high pulse");
        finish_test("dcca");
    end

    initial begin
        #100000;
        $display("FAIL dcca: time-out");
        $finish;
    end
endmodule
