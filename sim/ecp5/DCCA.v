`timescale 1ns / 1ps

// ECP5 DCCA model
module DCCA (
    input  CLKI,
    input  CE,
    output CLKO
);
    reg enabled = 1'b1;

    // change the gate only while the clock is low
    always @(negedge CLKI)
        enabled <= CE;

    assign CLKO = CLKI & enabled;
endmodule
