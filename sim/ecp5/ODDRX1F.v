`timescale 1ns / 1ps

// ECP5 ODDRX1F model
module ODDRX1F (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);
    parameter GSR = "ENABLED";

    reg low_bit = 1'b0;
    reg q_reg = 1'b0;

    // Drive D0 from the rising edge and the held D1 from the falling edge. One
    // register drives Q, so the output never glitches at an SCLK edge.
    always @(SCLK or posedge RST)
        if (RST) begin
            low_bit <= 1'b0;
            q_reg <= 1'b0;
        end else if (SCLK) begin
            low_bit <= D1;
            q_reg <= D0;
        end else begin
            q_reg <= low_bit;
        end

    assign Q = q_reg;
endmodule
