`timescale 1ns / 1ps

// ECP5 DELAYF model
module DELAYF (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;
    parameter real TAP_PS = 25.0;

    integer taps = DEL_VALUE;
    reg     z_reg = 1'b0;

    initial
        if (DEL_MODE != "USER_DEFINED")
            $display("DELAYF %m: DEL_MODE %0s is not modelled, using DEL_VALUE", DEL_MODE);

    // load and step the tap counter
    always @(negedge LOADN or posedge MOVE)
        if (!LOADN)
            taps <= DEL_VALUE;
        else if (!DIRECTION && taps < 127)
            taps <= taps + 1;
        else if (DIRECTION && taps > 0)
            taps <= taps - 1;

    // Queue every input edge with its due time, so that pulses shorter than the
    // delay still pass as they would on a transport delay.
    real    due_time [0:63];
    reg     due_value [0:63];
    integer head = 0;
    integer tail = 0;
    real    wait_time;

    always @(A) begin
        due_time[head % 64] = $realtime + taps * TAP_PS / 1000.0;
        due_value[head % 64] = A;
        head = head + 1;
    end

    initial forever begin
        wait (tail != head);
        wait_time = due_time[tail % 64] - $realtime;
        if (wait_time > 0.0)
            #(wait_time);
        z_reg = due_value[tail % 64];
        tail = tail + 1;
    end

    assign Z = z_reg;
    assign CFLAG = DIRECTION ? (taps == 0) : (taps == 127);
endmodule
