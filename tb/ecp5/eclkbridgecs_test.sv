`timescale 1ns / 1ps

// ECLKBRIDGECS test
module eclkbridgecs_test;
    `include "prim_check.svh"

    reg  clk0 = 1'b0;
    reg  clk1 = 1'b0;
    reg  sel = 1'b0;
    wire ecsout;
    integer m;
    integer mismatches;

    ECLKBRIDGECS dut (.CLK0(clk0), .CLK1(clk1), .SEL(sel), .ECSOUT(ecsout));

    always #2.08 clk0 = ~clk0;
    always #1.7 clk1 = ~clk1;

    // compare the output with the selected input every 100 ps
    task automatic compare(input integer count, input bit selected, input string what);
        integer n;
        mismatches = 0;
        for (n = 0; n < count; n = n + 1) begin
            #0.1;
            if (ecsout !== (selected ? clk1 : clk0))
                mismatches = mismatches + 1;
        end
        expect_true(mismatches == 0, $sformatf("%s: %0d mismatches", what, mismatches));
    endtask

    // Sample halfway between the 100 ps grid points, where no input edge falls.
    initial begin
        $display("eclkbridgecs: SEL 0 passes CLK0, SEL 1 passes CLK1");
        $display("  documented in ECP5 and ECP5-5G High-Speed I/O Interface, ECLKBRIDGECS primitive");
        #0.05;
        step("SEL low");
        compare(500, 1'b0, "SEL low");
        step("SEL high");
        sel = 1'b1;
        compare(500, 1'b1, "SEL high");
        finish_test("eclkbridgecs");
    end

    initial begin
        #100000;
        $display("FAIL eclkbridgecs: time-out");
        $finish;
    end
endmodule
