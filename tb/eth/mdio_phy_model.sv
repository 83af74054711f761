// PHY management model

module mdio_phy_model (
  input  logic mdc,
  input  logic enable,
  input  logic board_bit,
  output logic drive,
  output logic data
);

  int          bits = 0;
  bit          reading = 1'b0;
  logic [4:0]  register;
  logic [15:0] answer;

  initial begin
    drive = 1'b0;
    data = 1'b1;
  end

  // Count bits from the start of frame
  always @(posedge mdc) begin
    if (bits == 0) begin
      if (enable && board_bit === 1'b0)
        bits <= 1;
    end else begin
      if (bits == 2)
        reading <= board_bit;
      if (bits >= 9 && bits <= 13)
        register <= {register[3:0], board_bit};
      bits <= (bits == 31) ? 0 : bits + 1;
    end
  end

  // Drive the turnaround zero and the data, answering every read with 0x1234 + register
  always @(negedge mdc) begin
    drive <= 1'b0;
    if (reading && bits == 15) begin
      drive  <= 1'b1;
      data   <= 1'b0;
      answer <= 16'h1234 + 16'(register);
    end else if (reading && bits >= 16) begin
      drive  <= 1'b1;
      data   <= answer[15];
      answer <= {answer[14:0], 1'b0};
    end
  end

endmodule
