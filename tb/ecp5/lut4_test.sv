`timescale 1ns / 1ps

// LUT4 test
module lut4_test;
    `include "prim_check.svh"

    reg  [3:0] inputs = 4'd0;
    wire       buffer;
    wire       random;
    reg  [15:0] table_bits;
    integer m;

    // A is the least significant address bit of INIT
    LUT4 #(.INIT(16'hAAAA)) dut_buffer (.A(inputs[0]), .B(inputs[1]), .C(inputs[2]), .D(inputs[3]), .Z(buffer));
    LUT4 #(.INIT(16'h6CB1)) dut_random (.A(inputs[0]), .B(inputs[1]), .C(inputs[2]), .D(inputs[3]), .Z(random));

    initial begin
        $display("lut4: Z is bit {D, C, B, A} of INIT");
        $display("  documented in FPGA Libraries Reference Guide, LUT4 primitive");

        step("every input combination");
        table_bits = 16'h6CB1;
        for (m = 0; m < 16; m = m + 1) begin
            inputs = m[3:0];
            #1;
            expect_true(buffer == inputs[0], $sformatf("INIT 0xAAAA passes A at inputs %b", inputs));
            expect_true(random == table_bits[m], $sformatf("INIT 0x6CB1 bit %0d at inputs %b", m, inputs));
        end
        finish_test("lut4");
    end
endmodule
