`timescale 1ns / 1ps

// ECP5 ODDRX2F model
module ODDRX2F (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output Q
);
    parameter GSR = "ENABLED";

    reg [3:0] hold = 4'd0;
    reg       hold_toggle = 1'b0;
    reg [3:0] pending = 4'd0;
    reg       pending_toggle = 1'b0;
    reg       loaded_toggle = 1'b0;
    reg [3:0] word = 4'd0;
    reg       second_pair = 1'b0;
    reg       q_reg = 1'b0;

    // capture the word in the SCLK domain
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            hold <= 4'd0;
            hold_toggle <= 1'b0;
        end else begin
            hold <= {D3, D2, D1, D0};
            hold_toggle <= ~hold_toggle;
        end

    // Transfer on the falling ECLK edge. SCLK is divided from ECLK, so its rising
    // edge shares a time step with an ECLK rising edge and would race with it.
    always @(negedge ECLK or posedge RST)
        if (RST) begin
            pending <= 4'd0;
            pending_toggle <= 1'b0;
        end else if (pending_toggle != hold_toggle) begin
            pending <= hold;
            pending_toggle <= hold_toggle;
        end

    // Shift out D0 and D2 on rising ECLK edges, D1 and D3 on falling ones. One
    // register drives Q, so the output never glitches at an ECLK edge.
    always @(ECLK or posedge RST)
        if (RST) begin
            word <= 4'd0;
            loaded_toggle <= 1'b0;
            second_pair <= 1'b0;
            q_reg <= 1'b0;
        end else if (ECLK) begin
            if (loaded_toggle != pending_toggle) begin
                word <= pending;
                loaded_toggle <= pending_toggle;
                second_pair <= 1'b0;
                q_reg <= pending[0];
            end else begin
                second_pair <= ~second_pair;
                q_reg <= second_pair ? word[0] : word[2];
            end
        end else begin
            q_reg <= second_pair ? word[3] : word[1];
        end

    assign Q = q_reg;
endmodule
