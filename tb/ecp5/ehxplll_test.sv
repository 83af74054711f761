`timescale 1ns / 1ps

// EHXPLLL test
module ehxplll_test;
    `include "prim_check.svh"

    real input_period = 25.0;
    reg  input_running = 1'b1;
    reg  clki = 1'b0;
    reg  rst = 1'b0;
    wire clkop;
    wire clkos;
    wire clkos2;
    wire clkos3;
    wire lock;

    reg  osc = 1'b0;
    wire eth_op;
    wire eth_os;
    wire eth_lock;

    real last_rise [0:3];
    real period_seen [0:3];
    integer rises [0:3];
    real last_input_rise;
    real eth_op_rise;
    real eth_os_rise;
    real lock_time;
    real start_time;
    integer m;
    integer mismatches;

    // Zero phase needs CPHASE = DIV - 1. CLKOS3 is one VCO cycle and a half late.
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"),
        .CLKOS2_DIV(12), .CLKOS2_CPHASE(11), .CLKOS2_FPHASE(0), .CLKOS2_ENABLE("ENABLED"),
        .CLKOS3_DIV(4), .CLKOS3_CPHASE(4), .CLKOS3_FPHASE(4), .CLKOS3_ENABLE("ENABLED"),
        .LOCK_CYCLES(40)
    ) system_pll (
        .CLKI(clki), .CLKFB(clkop), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(rst),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clkop), .CLKOS(clkos), .CLKOS2(clkos2), .CLKOS3(clkos3), .LOCK(lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    // 25 MHz to 125 MHz with a second output at 90 degrees (2 ns, 1.25 VCO cycles)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2), .CLKOS_ENABLE("ENABLED"),
        .LOCK_CYCLES(40)
    ) ethernet_pll (
        .CLKI(osc), .CLKFB(eth_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(eth_op), .CLKOS(eth_os), .CLKOS2(), .CLKOS3(), .LOCK(eth_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    // input clocks
    initial forever begin
        if (input_running) begin
            #(input_period / 2) clki = 1'b1;
            last_input_rise = $realtime;
            #(input_period / 2) clki = 1'b0;
        end else begin
            #1;
        end
    end

    always #20 osc = ~osc;

    // record rising edges of every output
    always @(posedge clkop) begin
        period_seen[0] = $realtime - last_rise[0];
        last_rise[0] = $realtime;
        rises[0] = rises[0] + 1;
    end
    always @(posedge clkos) begin
        period_seen[1] = $realtime - last_rise[1];
        last_rise[1] = $realtime;
        rises[1] = rises[1] + 1;
    end
    always @(posedge clkos2) begin
        period_seen[2] = $realtime - last_rise[2];
        last_rise[2] = $realtime;
        rises[2] = rises[2] + 1;
    end
    always @(posedge clkos3) begin
        period_seen[3] = $realtime - last_rise[3];
        last_rise[3] = $realtime;
        rises[3] = rises[3] + 1;
    end
    always @(posedge eth_op) eth_op_rise = $realtime;
    always @(posedge eth_os) eth_os_rise = $realtime;
    always @(posedge lock) lock_time = $realtime;

    // Check that CLKOP, CLKOS and CLKOS2 rise together on every input edge.
    task automatic check_coincident(input integer count, input string what);
        integer n;
        mismatches = 0;
        for (n = 0; n < count; n = n + 1) begin
            @(posedge clki);
            #0.001;
            if (last_rise[0] != last_input_rise || last_rise[1] != last_input_rise ||
                last_rise[2] != last_input_rise)
                mismatches = mismatches + 1;
        end
        expect_true(mismatches == 0, $sformatf("%s: %0d of %0d input edges without coincident outputs",
                                               what, mismatches, count));
    endtask

    task automatic check_periods(input real reference, input string what);
        @(posedge clkos2);
        #0.5;
        expect_near(period_seen[0], reference / 6.0, 0.0011, {what, ": CLKOP period"});
        expect_near(period_seen[1], reference / 2.0, 0.0011, {what, ": CLKOS period"});
        expect_near(period_seen[2], reference, 0.0011, {what, ": CLKOS2 period"});
        expect_near(period_seen[3], reference / 3.0, 0.0011, {what, ": CLKOS3 period"});
    endtask

    initial begin
        for (m = 0; m < 4; m = m + 1) begin
            last_rise[m] = 0.0;
            rises[m] = 0;
        end
        lock_time = -1.0;
        $display("ehxplll: output dividers and phases from the VCO, LOCK after the lock time, tracking and loss of the input");
        $display("  documented in ECP5 and ECP5-5G sysCLOCK PLL/DCS/DCC Design and Usage Guide, EHXPLLL primitive");

        // lock
        step("waiting for LOCK");
        start_time = $realtime;
        wait (lock);
        #0.001;
        expect_near(lock_time - start_time, 25.0 * 42, 25.0 * 2, "lock time of 40 reference cycles");

        step("frequencies after lock");
        check_periods(25.0, "40 MHz input");
        check_coincident(50, "40 MHz input");

        // CLKOS3 lags the input by 1.5 VCO cycles (3.125 ns)
        step("phase of CLKOS3");
        @(posedge clkos3);
        #0.001;
        expect_near(last_rise[3] - last_input_rise, 1.5 * 25.0 / 12.0, 0.0011, "CLKOS3 phase");

        step("90 degree output of the Ethernet PLL");
        wait (eth_lock);
        @(posedge eth_os);
        #0.001;
        expect_near(eth_os_rise - eth_op_rise, 2.0, 0.0011, "CLKOS lags CLKOP by 2 ns");

        // slow the input by 300 ppm
        step("input slowed by 300 ppm");
        input_period = 25.0 * 1.0003;
        repeat (4) @(posedge clki);
        check_periods(input_period, "slowed input");
        check_coincident(50, "slowed input");
        expect_true(lock == 1'b1, "LOCK kept through 300 ppm");

        // stop the input
        step("input stopped");
        input_running = 1'b0;
        #100;
        expect_true(lock == 1'b0, "LOCK dropped when the input stops");
        m = rises[0] + rises[1] + rises[2];
        #200;
        expect_true(rises[0] + rises[1] + rises[2] == m, "outputs stopped with the input");

        step("input restarted");
        input_period = 25.0;
        input_running = 1'b1;
        start_time = $realtime;
        wait (lock);
        #0.001;
        expect_near(lock_time - start_time, 25.0 * 42, 25.0 * 2, "relock time");
        check_coincident(20, "after restart");

        // RST stops the outputs and restarts the lock time
        step("RST asserted");
        #3.3 rst = 1'b1;
        #1;
        expect_true(lock == 1'b0, "LOCK dropped by RST");
        m = rises[0];
        #200;
        expect_true(rises[0] == m, "outputs stopped in RST");
        rst = 1'b0;
        start_time = $realtime;
        wait (lock);
        #0.001;
        expect_near(lock_time - start_time, 25.0 * 42, 25.0 * 2, "lock time after RST");
        check_periods(25.0, "after RST");
        check_coincident(20, "after RST");

        // a lock time longer than LOCK_CYCLES holds LOCK back
        step("lock time of 3 us");
        system_pll.lock_ns = 3000.0;
        rst = 1'b1;
        #100;
        rst = 1'b0;
        start_time = $realtime;
        wait (lock);
        #0.001;
        expect_near(lock_time - start_time, 3000.0 + 25.0 * 2, 25.0 * 2, "lock time of 3 us after RST");
        system_pll.lock_ns = 0.0;
        finish_test("ehxplll");
    end

    initial begin
        #100000;
        $display("FAIL ehxplll: time-out");
        $finish;
    end
endmodule
