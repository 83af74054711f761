// MDIO management master

module eth_mdio (
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        mdc,
  input  logic        mdio_i,
  output logic        mdio_o,
  output logic        mdio_oe
);

  logic [5:0]  phase;
  logic [5:0]  bit_index;
  logic [63:0] frame;
  logic        reading;
  logic        mdio_in;
  logic        at_drive;
  logic        at_sample;
  logic        at_step;

  sync_bit u_mdio_sync (.clk(clk_eth), .d(mdio_i), .q(mdio_in));

  // MDC is clk_eth / 64 (1.95 MHz), data changes after the falling edge and is sampled
  // at the rising edge. The three phases of a bit are flagged one cycle ahead.
  always_ff @(posedge clk_eth) begin
    if (!busy) begin
      at_drive  <= start;
      at_sample <= 1'b0;
      at_step   <= 1'b0;
    end else begin
      at_drive  <= (phase == 6'd63);
      at_sample <= (phase == 6'd31);
      at_step   <= (phase == 6'd62);
    end
  end

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      busy      <= 1'b0;
      mdc       <= 1'b0;
      mdio_o    <= 1'b1;
      mdio_oe   <= 1'b0;
      phase     <= '0;
      read_data <= '0;
    end else if (!busy) begin
      mdc <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= read;
        bit_index <= '0;
        phase     <= '0;
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                      read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
      end
    end else begin
      phase <= phase + 1'b1;

      // Drive the next bit while MDC is low
      if (at_drive) begin
        mdc     <= 1'b0;
        mdio_o  <= frame[63];
        mdio_oe <= !(reading && bit_index >= 6'd46);
        frame   <= {frame[62:0], frame[63]};
      end

      // Raise MDC and sample
      if (at_sample) begin
        mdc <= 1'b1;
        if (reading && bit_index >= 6'd48)
          read_data <= {read_data[14:0], mdio_in};
      end

      if (at_step) begin
        bit_index <= bit_index + 1'b1;
        if (bit_index == 6'd63) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
        end
      end
    end
  end

endmodule
