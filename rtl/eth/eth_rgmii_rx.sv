// RGMII receive capture

module eth_rgmii_rx (
  input  logic       clk_eth_rx,
  input  logic       rst_rx,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       fifo_wr_en,
  output logic [9:0] fifo_wr_data,
  input  logic       fifo_wr_full
);

  logic [3:0] rise_data;
  logic [3:0] fall_data;
  logic       rise_ctl;
  logic       fall_ctl;

  // Capture both edges of RXC
  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_iddr (.D(rgmii_rxd[i]), .SCLK(clk_eth_rx), .RST(1'b0), .Q0(rise_data[i]), .Q1(fall_data[i]));
  end
  IDDRX1F u_iddr_ctl (.D(rgmii_rx_ctl), .SCLK(clk_eth_rx), .RST(1'b0), .Q0(rise_ctl), .Q1(fall_ctl));

  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;

  // Register the received byte
  always_ff @(posedge clk_eth_rx) begin
    rx_byte <= {fall_data, rise_data};
    rx_dv   <= rise_ctl;
    rx_er   <= rise_ctl ^ fall_ctl;
  end

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} rx_state_t;

  rx_state_t  state;
  logic [7:0] held_byte;
  logic       held;
  logic       error;
  logic       refused;

  // Note a byte the full FIFO did not take
  always_ff @(posedge clk_eth_rx)
    refused <= fifo_wr_en && fifo_wr_full;

  // Strip preamble and SFD, mark the last byte
  // A frame byte is held for one cycle, so the byte pushed when RX_DV falls carries the
  // last flag. The error bit of that byte covers RX_ER and any byte the FIFO refused.
  always_ff @(posedge clk_eth_rx) begin
    fifo_wr_en <= 1'b0;
    if (rst_rx) begin
      state <= IDLE;
      held  <= 1'b0;
      error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          held  <= 1'b0;
          error <= 1'b0;
          if (rx_dv && rx_byte == 8'h55)
            state <= PREAMBLE;
          else if (rx_dv && rx_byte == 8'hD5)
            state <= DATA;
          else if (rx_dv)
            state <= DISCARD;
        end
        PREAMBLE: begin
          if (!rx_dv)
            state <= IDLE;
          else if (rx_byte == 8'hD5)
            state <= DATA;
          else if (rx_byte != 8'h55)
            state <= DISCARD;
        end
        DATA: begin
          if (rx_dv) begin
            held_byte <= rx_byte;
            held      <= 1'b1;
            if (rx_er || refused)
              error <= 1'b1;
            if (held) begin
              fifo_wr_en   <= 1'b1;
              fifo_wr_data <= {1'b0, 1'b0, held_byte};
            end
          end else begin
            if (held) begin
              fifo_wr_en   <= 1'b1;
              fifo_wr_data <= {1'b1, error | refused, held_byte};
            end
            state <= IDLE;
          end
        end
        default: begin
          if (!rx_dv)
            state <= IDLE;
        end
      endcase
    end
  end

endmodule
