// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  // Start asserted at configuration, so that the domain is released normally when the
  // board reset is never asserted
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] stages = 2'b11;
  /* verilator lint_on PROCASSINIT */

  // Assert at once, release after two clock edges. Keep every copy, because synthesis
  // would otherwise merge the local reset synchronizers back into one far-reaching net.
  (* keep *) always_ff @(posedge clk or posedge arst) begin
    if (arst)
      stages <= 2'b11;
    else
      stages <= {stages[0], 1'b0};
  end

  assign rst = stages[1];

endmodule
