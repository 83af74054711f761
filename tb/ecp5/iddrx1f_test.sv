`timescale 1ns / 1ps

// IDDRX1F test
module iddrx1f_test;
    `include "prim_check.svh"

    localparam real PERIOD = 12.5;

    reg  sclk = 1'b0;
    reg  rst = 1'b1;
    reg  d = 1'b0;
    wire q0;
    wire q1;
    reg  [255:0] bits;
    integer m;
    integer k;

    IDDRX1F dut (.D(d), .SCLK(sclk), .RST(rst), .Q0(q0), .Q1(q1));

    always #(PERIOD / 2) sclk = ~sclk;

    // Drive bit k centred on clock edge k, even bits on rising edges.
    initial begin
        bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        #(PERIOD * 2.5 - PERIOD / 4);
        for (k = 0; k < 256; k = k + 1) begin
            d = bits[k];
            #(PERIOD / 2);
        end
    end

    initial begin
        $display("iddrx1f: Q0 takes the rising-edge sample, Q1 the falling-edge sample, both on the next rising edge");
        $display("  documented in ECP5 and ECP5-5G High-Speed I/O Interface, IDDRX1F primitive");
        #(PERIOD * 1.5 + 1.0);
        rst = 1'b0;

        // check both outputs after every rising edge
        step("checking 120 rising edges");
        for (m = 0; m < 120; m = m + 1) begin
            @(posedge sclk);
            #1;
            if (m >= 1) begin
                expect_true(q0 == bits[2 * (m - 1)], $sformatf("Q0 after edge %0d", m));
                expect_true(q1 == bits[2 * (m - 1) + 1], $sformatf("Q1 after edge %0d", m));
            end
        end

        // check that reset clears the outputs at once
        step("asserting RST between edges");
        #2;
        rst = 1'b1;
        #0.1;
        expect_true(q0 == 1'b0 && q1 == 1'b0, "outputs cleared by RST");
        @(posedge sclk);
        #1;
        expect_true(q0 == 1'b0 && q1 == 1'b0, "outputs held by RST");
        finish_test("iddrx1f");
    end

    initial begin
        #100000;
        $display("FAIL iddrx1f: time-out");
        $finish;
    end
endmodule
