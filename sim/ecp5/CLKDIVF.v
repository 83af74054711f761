`timescale 1ns / 1ps

// ECP5 CLKDIVF model
module CLKDIVF (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);
    parameter GSR = "DISABLED";
    parameter DIV = "2.0";
    parameter integer SEED = 0;

    reg [31:0] random_state = 32'd1;
    reg        divided = 1'b0;
    reg        skip = 1'b0;
    reg        align_seen = 1'b0;
    reg        align_armed = 1'b0;
    reg        skip_drawn = 1'b0;

    // seed the start-phase draw
    initial begin
        if (DIV != "2.0")
            $display("CLKDIVF %m: DIV %0s is not modelled, dividing by 2", DIV);
        if (SEED != 0)
            random_state = SEED;
        else if (!$value$plusargs("clkdivf_seed=%d", random_state))
            random_state = 32'd1;
        if (random_state == 32'd0)
            random_state = 32'd1;
        random_state = next_random(random_state);
        skip = random_state[0];
    end

    function [31:0] next_random(input [31:0] state);
        reg [31:0] value;
        begin
            value = state ^ (state << 13);
            value = value ^ (value >> 17);
            next_random = value ^ (value << 5);
        end
    endfunction

    // Draw the start phase at every reset, because the silicon divider can leave
    // reset on either edge-clock phase. Hold one cycle to start late or to slip.
    always @(posedge CLKI or posedge RST)
        if (RST) begin
            if (!skip_drawn) begin
                random_state = next_random(random_state);
                skip_drawn = 1'b1;
            end
            divided <= 1'b0;
            skip <= random_state[0];
            align_seen <= 1'b0;
            align_armed <= 1'b0;
        end else begin
            skip_drawn = 1'b0;
            align_seen <= ALIGNWD;
            if (ALIGNWD && !align_seen)
                align_armed <= 1'b1;
            if (skip) begin
                skip <= 1'b0;
            end else if (align_armed && !divided) begin
                align_armed <= 1'b0;
            end else begin
                divided <= ~divided;
            end
        end

    assign CDIVX = divided;
endmodule
