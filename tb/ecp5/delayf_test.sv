`timescale 1ns / 1ps

// DELAYF test
module delayf_test;
    `include "prim_check.svh"

    reg  a = 1'b0;
    reg  loadn = 1'b1;
    reg  move = 1'b0;
    reg  direction = 1'b0;
    wire z;
    wire cflag;
    wire z_coarse;
    wire cflag_coarse;
    real rise_in;
    real rise_out;
    integer m;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) dut (
        .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(cflag));

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(4), .TAP_PS(30.0)) coarse (
        .A(a), .LOADN(loadn), .MOVE(1'b0), .DIRECTION(1'b0), .Z(z_coarse), .CFLAG(cflag_coarse));

    always @(posedge z)
        rise_out = $realtime;

    // measure the delay of one rising edge in ps
    task automatic measure(output real delay_ps);
        #10;
        a = 1'b1;
        rise_in = $realtime;
        #10;
        a = 1'b0;
        delay_ps = (rise_out - rise_in) * 1000.0;
    endtask

    task automatic pulse_move(input integer count);
        integer n;
        for (n = 0; n < count; n = n + 1) begin
            #5 move = 1'b1;
            #5 move = 1'b0;
        end
    endtask

    real delay_ps;

    initial begin
        $display("delayf: DEL_VALUE taps at load, MOVE steps one tap, DIRECTION 0 adds delay, CFLAG at the ends");
        $display("  documented in ECP5 and ECP5-5G High-Speed I/O Interface, DELAYF primitive");

        step("initial DEL_VALUE of 10 taps");
        measure(delay_ps);
        expect_near(delay_ps, 250.0, 0.5, "delay at DEL_VALUE 10");
        expect_true(cflag == 1'b0, "CFLAG clear in range");

        step("five steps up");
        direction = 1'b0;
        pulse_move(5);
        measure(delay_ps);
        expect_near(delay_ps, 375.0, 0.5, "delay after five steps up");

        step("three steps down");
        direction = 1'b1;
        pulse_move(3);
        measure(delay_ps);
        expect_near(delay_ps, 300.0, 0.5, "delay after three steps down");

        step("LOADN reloads DEL_VALUE");
        #5 loadn = 1'b0;
        #5 loadn = 1'b1;
        measure(delay_ps);
        expect_near(delay_ps, 250.0, 0.5, "delay after LOADN");

        step("stepping up to the end of the range");
        direction = 1'b0;
        pulse_move(117);
        expect_true(cflag == 1'b1, "CFLAG at tap 127 moving up");
        pulse_move(3);
        measure(delay_ps);
        expect_near(delay_ps, 3175.0, 0.5, "delay held at tap 127");

        step("stepping down to the start of the range");
        direction = 1'b1;
        #1;
        expect_true(cflag == 1'b0, "CFLAG clear at tap 127 moving down");
        pulse_move(130);
        expect_true(cflag == 1'b1, "CFLAG at tap 0 moving down");
        measure(delay_ps);
        expect_near(delay_ps, 0.0, 0.5, "delay held at tap 0");

        step("tap size as a parameter");
        #10;
        a = 1'b1;
        rise_in = $realtime;
        @(posedge z_coarse);
        expect_near(($realtime - rise_in) * 1000.0, 120.0, 0.5, "four taps of 30 ps");
        #10 a = 1'b0;

        // a pulse shorter than the delay must pass unchanged
        step("short pulse through a long delay");
        direction = 1'b0;
        pulse_move(100);
        #20;
        a = 1'b1;
        rise_in = $realtime;
        #0.2 a = 1'b0;
        for (m = 0; m < 2600; m = m + 1) begin
            #0.001;
            if (z) m = 100000;
        end
        expect_true(m > 2600, "short pulse reaches Z");
        #1;
        expect_near((rise_out - rise_in) * 1000.0, 2500.0, 0.5, "short pulse delay");
        finish_test("delayf");
    end

    initial begin
        #100000;
        $display("FAIL delayf: time-out");
        $finish;
    end
endmodule
