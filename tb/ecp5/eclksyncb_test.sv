`timescale 1ns / 1ps

// ECLKSYNCB test
module eclksyncb_test;
    `include "prim_check.svh"

    localparam real PERIOD = 25.0 / 6.0;

    reg  eclki = 1'b0;
    reg  stop = 1'b0;
    wire eclko;
    real last_rise = 0.0;
    real shortest_high = 1000.0;
    integer rises = 0;
    integer m;

    ECLKSYNCB dut (.ECLKI(eclki), .STOP(stop), .ECLKO(eclko));

    always #(PERIOD / 2) eclki = ~eclki;

    // record every output pulse
    always @(posedge eclko) begin
        last_rise = $realtime;
        rises = rises + 1;
    end
    always @(negedge eclko)
        if ($realtime - last_rise < shortest_high)
            shortest_high = $realtime - last_rise;

    initial begin
        $display("eclksyncb: STOP gates the edge clock low without a runt pulse and releases it cleanly");
        $display("  documented in ECP5 and ECP5-5G High-Speed I/O Interface, ECLKSYNCB primitive");

        step("clock passes while STOP is low");
        #20;
        m = rises;
        #(PERIOD * 10);
        expect_true(rises - m == 10, "ten edges in ten periods");

        // assert and release STOP at odd times in both clock halves
        step("STOP asserted and released ten times");
        for (m = 0; m < 10; m = m + 1) begin
            #(PERIOD * 3 + 0.37 * m);
            stop = 1'b1;
            #(PERIOD * 2);
            rises = 0;
            #(PERIOD * 6);
            expect_true(rises == 0 && eclko == 1'b0, $sformatf("output stopped low, pass %0d", m));
            #(0.41 * m);
            stop = 1'b0;
        end
        #(PERIOD * 4);
        expect_true(rises > 0, "clock restarted");
        expect_near(shortest_high, PERIOD / 2, 0.0011, "shortest high pulse");
        finish_test("eclksyncb");
    end

    initial begin
        #100000;
        $display("FAIL eclksyncb: time-out");
        $finish;
    end
endmodule
