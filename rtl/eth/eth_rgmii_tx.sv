// RGMII transmit output

module eth_rgmii_tx (
  input  logic       clk_eth,
  input  logic       clk_eth_tx90,
  input  logic       tx_en,
  input  logic [7:0] tx_byte,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // Send bits 3:0 while the clock is high, bits 7:4 while it is low
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_oddr (.SCLK(clk_eth), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[4+i]), .Q(rgmii_txd[i]));
  end
  ODDRX1F u_oddr_ctl (.SCLK(clk_eth), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl));

  // Forward TXC a quarter period late, so its edges fall in the middle of each nibble
  ODDRX1F u_oddr_clk (.SCLK(clk_eth_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
