`timescale 1ns / 1ps

// ECP5 IDDRX1F model
module IDDRX1F (
    input  D,
    input  SCLK,
    input  RST,
    output Q0,
    output Q1
);
    parameter GSR = "ENABLED";

    reg rise_sample = 1'b0;
    reg fall_sample = 1'b0;
    reg q0_reg = 1'b0;
    reg q1_reg = 1'b0;

    // sample on both edges
    always @(posedge SCLK or posedge RST)
        if (RST) rise_sample <= 1'b0;
        else     rise_sample <= D;

    always @(negedge SCLK or posedge RST)
        if (RST) fall_sample <= 1'b0;
        else     fall_sample <= D;

    // present both samples on the next rising edge
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            q0_reg <= 1'b0;
            q1_reg <= 1'b0;
        end else begin
            q0_reg <= rise_sample;
            q1_reg <= fall_sample;
        end

    assign Q0 = q0_reg;
    assign Q1 = q1_reg;
endmodule
