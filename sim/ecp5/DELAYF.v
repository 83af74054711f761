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

    // Send every input edge on with its own due time, so that pulses shorter than
    // the delay still pass as they would on a transport delay. A delayed edge gets a
    // process of its own, and an edge never overtakes an earlier one.
    integer in_flight = 0;
    real    last_due = 0.0;
    real    due;

    task automatic deliver(input reg value, input real wait_ns);
        begin
            #(wait_ns);
            z_reg = value;
            in_flight = in_flight - 1;
        end
    endtask

    always @(A) begin
        // pass the edge at once at zero taps with nothing in flight
        if (taps == 0 && in_flight == 0) begin
            z_reg = A;
        end else begin
            due = $realtime + taps * TAP_PS / 1000.0;
            if (in_flight > 0 && due < last_due)
                due = last_due;
            last_due = due;
            in_flight = in_flight + 1;
            fork
                deliver(A, due - $realtime);
            join_none
        end
    end

    assign Z = z_reg;
    assign CFLAG = DIRECTION ? (taps == 0) : (taps == 127);
endmodule
