// Ethernet port

module eth_port
  import eth_pkg::*;
#(
  parameter logic [15:0] UNITS_PRESENT = 16'hFF1F,
  parameter int unsigned STARTUP_CYCLES = 1_250_000
) (
  input  logic         clk_eth,
  // Taken by the blocks through synchronizers of their own
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_eth,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         rst_board,
  input  logic         rx_hold,
  input  logic         clk_eth_tx90,
  input  logic         rgmii_rxc,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,
  output logic         mdc,
  input  logic         mdio_i,
  output logic         mdio_o,
  output logic         mdio_oe,
  output logic         phy_rst_n,
  output logic         ro_rd_en,
  input  logic [32:0]  ro_rd_data,
  input  logic         ro_rd_empty,
  output logic [15:0]  reg_req_unit,
  output logic         reg_write,
  output logic [15:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [15:0]  reg_ack_unit,
  input  logic [15:0]  reg_error_unit,
  input  logic [511:0] reg_rdata_unit
);

  // Block resets
  // Each block takes the Ethernet reset from a synchronizer of its own, kept apart in
  // synthesis, so that no reset register drives blocks at both ends of the port.
  logic rst_port;
  logic rst_rx_frame;
  logic rst_proto;
  logic rst_regs;
  logic rst_mdio;
  logic rst_readout;
  logic rst_tx;

  reset_sync u_port_reset     (.clk(clk_eth), .arst(rst_eth), .rst(rst_port));
  reset_sync u_rx_frame_reset (.clk(clk_eth), .arst(rst_eth), .rst(rst_rx_frame));
  reset_sync u_proto_reset    (.clk(clk_eth), .arst(rst_eth), .rst(rst_proto));
  reset_sync u_regs_reset     (.clk(clk_eth), .arst(rst_eth), .rst(rst_regs));
  reset_sync u_mdio_reset     (.clk(clk_eth), .arst(rst_eth), .rst(rst_mdio));
  reset_sync u_readout_reset  (.clk(clk_eth), .arst(rst_eth), .rst(rst_readout));
  reset_sync u_tx_reset       (.clk(clk_eth), .arst(rst_eth), .rst(rst_tx));

  // Receive clock domain
  logic       clk_eth_rx;
  logic       rst_rx;
  logic       rx_wr_en;
  logic [9:0] rx_wr_data;
  logic       rx_wr_full;
  logic [9:0] rx_rd_data;
  logic       rx_rd_empty;
  logic       rx_rd_en;

  assign clk_eth_rx = rgmii_rxc;

  // Register the host's receive reset twice here, because it comes from the timing unit.
  // The second register lets the placer keep the hold beside the receive path. The receive
  // reset takes a copy of its own, with a reset synchronizer of its own, kept apart so that
  // the read side and the receive clock domain do not pull one register between them.
  logic rx_hold_in;
  logic rx_hold_q;
  (* keep *) logic rx_hold_reset_q;
  logic rst_rx_source;
  logic rx_fifo_empty;
  logic [9:0] rx_fifo_data;
  logic frame_open;

  reset_sync u_rx_source_reset (.clk(clk_eth), .arst(rst_eth), .rst(rst_rx_source));

  always_ff @(posedge clk_eth) begin
    if (rst_port) begin
      rx_hold_in <= 1'b0;
      rx_hold_q  <= 1'b0;
    end else begin
      rx_hold_in <= rx_hold;
      rx_hold_q  <= rx_hold_in;
    end
  end

  (* keep *) always_ff @(posedge clk_eth) begin
    if (rst_rx_source)
      rx_hold_reset_q <= 1'b0;
    else
      rx_hold_reset_q <= rx_hold_in;
  end

  reset_sync u_rx_reset (.clk(clk_eth_rx), .arst(rst_rx_source || rx_hold_reset_q), .rst(rst_rx));

  eth_rgmii_rx u_rgmii_rx (
    .clk_eth_rx   (clk_eth_rx),
    .rst_rx       (rst_rx),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .fifo_wr_en   (rx_wr_en),
    .fifo_wr_data (rx_wr_data),
    .fifo_wr_full (rx_wr_full)
  );

  // Received bytes into the Ethernet clock
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) u_rx_fifo (
    .wr_clk   (clk_eth_rx),
    .wr_rst   (rst_rx),
    .wr_en    (rx_wr_en),
    .wr_data  (rx_wr_data),
    .wr_full  (rx_wr_full),
    .wr_level (),
    .rd_clk   (clk_eth),
    .rd_rst   (rst_port),
    .rd_en    (rx_rd_en),
    .rd_data  (rx_fifo_data),
    .rd_empty (rx_fifo_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Close a frame cut by the receive reset with one errored last byte. The parser then
  // drops the cut frame alone, and does not join its start to the next frame.
  assign rx_rd_data  = rx_hold_q ? 10'b11_0000_0000 : rx_fifo_data;
  assign rx_rd_empty = rx_hold_q ? !frame_open : rx_fifo_empty;

  always_ff @(posedge clk_eth) begin
    if (rst_port)
      frame_open <= 1'b0;
    else if (rx_rd_en && !rx_rd_empty)
      frame_open <= !rx_rd_data[9];
  end

  // Start-up hold
  // The PHY is held in reset and OPEN is refused until 10 ms after the Ethernet reset, so a
  // datagram sent before the reset can no longer arrive when sessions are issued again.
  logic [20:0] startup_count;
  logic        restarting;
  logic        phy_reset;

  always_ff @(posedge clk_eth) begin
    if (rst_port) begin
      startup_count <= '0;
      restarting    <= 1'b1;
    end else if (restarting) begin
      startup_count <= startup_count + 1'b1;
      if (startup_count == 21'(STARTUP_CYCLES - 1))
        restarting <= 1'b0;
    end
  end

  always_ff @(posedge clk_eth)
    phy_rst_n <= !(rst_port || restarting || phy_reset);

  // Give the protocol engine its own copy of the hold, one cycle later. The hold drives the
  // PHY reset pin, and a placement beside that pin left the engine's reject path 4.7 ns of
  // routing away from it.
  logic restarting_proto;

  always_ff @(posedge clk_eth)
    if (rst_port)
      restarting_proto <= 1'b1;
    else
      restarting_proto <= restarting;

  // Settings and counters
  logic [47:0] board_mac;
  logic [31:0] board_ip;
  logic [47:0] readout_mac;
  logic [31:0] readout_ip;
  logic [15:0] readout_port;
  logic        readout_enable;
  logic        mdio_start;
  logic        mdio_read;
  logic [4:0]  mdio_phy;
  logic [4:0]  mdio_register;
  logic [15:0] mdio_write_data;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;
  logic        count_received;
  logic        count_dropped;
  logic        count_fcs_error;
  logic        count_rejected;
  logic        count_discarded;
  logic        count_echo_dropped;
  logic        echo_pending;
  logic [47:0] echo_mac;
  logic [31:0] echo_ip;
  logic [9:0]  echo_length;
  logic [15:0] echo_checksum;
  logic        echo_done;
  logic [9:0]  echo_rd_addr;
  logic [7:0]  echo_rd_data;
  logic [15:0] session_issued;
  logic [15:0] session_current;
  logic        session_current_valid;
  logic        payload_ready;
  logic        payload_ready_other;
  logic        echo_pending_other;
  logic        payload_done;
  logic [4:0]  word_rd_addr;
  logic [31:0] word_rd_data;

  // Receive frames
  rx_request_t request;
  logic        request_valid;
  logic        request_release;
  logic [9:0]  slot_rd_addr;
  logic [7:0]  slot_rd_data;

  eth_rx_frame u_rx_frame (
    .clk_eth           (clk_eth),
    .rst_eth           (rst_rx_frame),
    .fifo_rd_data      (rx_rd_data),
    .fifo_rd_empty     (rx_rd_empty),
    .fifo_rd_en        (rx_rd_en),
    .board_setting_mac (board_mac),
    .board_setting_ip  (board_ip),
    .request_valid     (request_valid),
    .request           (request),
    .request_release   (request_release),
    .slot_rd_addr      (slot_rd_addr),
    .slot_rd_data      (slot_rd_data),
    .echo_pending      (echo_pending),
    .echo_pending_other (echo_pending_other),
    .echo_mac          (echo_mac),
    .echo_ip           (echo_ip),
    .echo_length       (echo_length),
    .echo_checksum     (echo_checksum),
    .echo_done         (echo_done),
    .echo_rd_addr      (echo_rd_addr),
    .echo_rd_data      (echo_rd_data),
    .count_received    (count_received),
    .count_dropped     (count_dropped),
    .count_fcs_error   (count_fcs_error),
    .count_echo_dropped (count_echo_dropped)
  );

  // Protocol and register engine
  logic         arp_pending;
  logic [47:0]  arp_mac;
  logic [31:0]  arp_ip;
  logic         arp_done;
  logic         reply_pending;
  logic         reply_cached;
  logic [47:0]  reply_mac;
  logic [31:0]  reply_ip;
  logic [15:0]  reply_port;
  logic [7:0]   reply_kind;
  logic [15:0]  reply_session;
  logic [15:0]  reply_sequence;
  logic [7:0]   reply_reason;
  logic [10:0]  cache_length;
  logic         reply_done;
  logic [10:0]  cache_rd_addr;
  logic [7:0]   cache_rd_data;
  logic [15:0]  bus_req;
  logic         board_ack;
  logic         board_error;
  logic [31:0]  board_rdata;

  // Unit 0 is answered inside the port, so its inputs from the top level are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic         unused_unit0;
  assign unused_unit0 = reg_ack_unit[0] ^ reg_error_unit[0] ^ (^reg_rdata_unit[31:0]);
  /* verilator lint_on UNUSEDSIGNAL */

  eth_proto #(.UNITS_PRESENT(UNITS_PRESENT)) u_proto (
    .clk_eth               (clk_eth),
    .rst_eth               (rst_proto),
    .restarting            (restarting_proto),
    .request_valid         (request_valid),
    .request               (request),
    .request_release       (request_release),
    .slot_rd_addr          (slot_rd_addr),
    .slot_rd_data          (slot_rd_data),
    .arp_pending           (arp_pending),
    .arp_mac               (arp_mac),
    .arp_ip                (arp_ip),
    .arp_done              (arp_done),
    .reply_pending         (reply_pending),
    .reply_cached          (reply_cached),
    .reply_mac             (reply_mac),
    .reply_ip              (reply_ip),
    .reply_port            (reply_port),
    .reply_kind            (reply_kind),
    .reply_session         (reply_session),
    .reply_sequence        (reply_sequence),
    .reply_reason          (reply_reason),
    .cache_length          (cache_length),
    .reply_done            (reply_done),
    .cache_rd_addr         (cache_rd_addr),
    .cache_rd_data         (cache_rd_data),
    .reg_req_unit          (bus_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack_unit          ({reg_ack_unit[15:1], board_ack}),
    .reg_error_unit        ({reg_error_unit[15:1], board_error}),
    .reg_rdata_unit        ({reg_rdata_unit[511:32], board_rdata}),
    .count_rejected        (count_rejected),
    .session_issued        (session_issued),
    .session_current       (session_current),
    .session_current_valid (session_current_valid)
  );

  assign reg_req_unit = {bus_req[15:1], 1'b0};

  eth_regs u_regs (
    .clk_eth                 (clk_eth),
    .rst_eth                 (rst_regs),
    .rst_board               (rst_board),
    .reg_req                 (bus_req[0]),
    .reg_write               (reg_write),
    .reg_addr                (reg_addr[11:0]),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (board_ack),
    .reg_error               (board_error),
    .reg_rdata               (board_rdata),
    .board_mac               (board_mac),
    .board_ip                (board_ip),
    .readout_mac             (readout_mac),
    .readout_ip              (readout_ip),
    .readout_port            (readout_port),
    .readout_enable          (readout_enable),
    .phy_reset               (phy_reset),
    .mdio_start              (mdio_start),
    .mdio_read               (mdio_read),
    .mdio_phy                (mdio_phy),
    .mdio_register           (mdio_register),
    .mdio_write_data         (mdio_write_data),
    .mdio_busy               (mdio_busy),
    .mdio_read_data          (mdio_read_data),
    .count_received          (count_received),
    .count_dropped           (count_dropped),
    .count_fcs_error         (count_fcs_error),
    .count_rejected          (count_rejected),
    .count_readout_sent      (payload_done),
    .count_readout_discarded (count_discarded),
    .count_echo_dropped      (count_echo_dropped),
    .session_issued          (session_issued),
    .session_current         (session_current),
    .session_current_valid   (session_current_valid),
    .restarting              (restarting),
    .phy_in_reset            (!phy_rst_n)
  );

  eth_mdio u_mdio (
    .clk_eth    (clk_eth),
    .rst_eth    (rst_mdio),
    .start      (mdio_start),
    .read       (mdio_read),
    .phy        (mdio_phy),
    .register   (mdio_register),
    .write_data (mdio_write_data),
    .busy       (mdio_busy),
    .read_data  (mdio_read_data),
    .mdc        (mdc),
    .mdio_i     (mdio_i),
    .mdio_o     (mdio_o),
    .mdio_oe    (mdio_oe)
  );

  // Readout datagrams
  eth_readout u_readout (
    .clk_eth         (clk_eth),
    .rst_eth         (rst_readout),
    .readout_enable  (readout_enable),
    .ro_rd_en        (ro_rd_en),
    .ro_rd_data      (ro_rd_data),
    .ro_rd_empty     (ro_rd_empty),
    .payload_ready   (payload_ready),
    .payload_ready_other (payload_ready_other),
    .payload_done    (payload_done),
    .word_rd_addr    (word_rd_addr),
    .word_rd_data    (word_rd_data),
    .count_discarded (count_discarded)
  );

  // Transmit
  logic       tx_en;
  logic [7:0] tx_byte;

  eth_tx_frame u_tx_frame (
    .clk_eth        (clk_eth),
    .rst_eth        (rst_tx),
    .board_mac      (board_mac),
    .board_ip       (board_ip),
    .arp_pending    (arp_pending),
    .arp_mac        (arp_mac),
    .arp_ip         (arp_ip),
    .arp_done       (arp_done),
    .reply_pending  (reply_pending),
    .reply_cached   (reply_cached),
    .reply_mac      (reply_mac),
    .reply_ip       (reply_ip),
    .reply_port     (reply_port),
    .reply_kind     (reply_kind),
    .reply_session  (reply_session),
    .reply_sequence (reply_sequence),
    .reply_reason   (reply_reason),
    .cache_length   (cache_length),
    .reply_done     (reply_done),
    .cache_rd_addr  (cache_rd_addr),
    .cache_rd_data  (cache_rd_data),
    .echo_pending   (echo_pending),
    .echo_pending_other (echo_pending_other),
    .echo_mac       (echo_mac),
    .echo_ip        (echo_ip),
    .echo_length    (echo_length),
    .echo_checksum  (echo_checksum),
    .echo_done      (echo_done),
    .echo_rd_addr   (echo_rd_addr),
    .echo_rd_data   (echo_rd_data),
    .payload_ready  (payload_ready),
    .payload_ready_other (payload_ready_other),
    .readout_mac    (readout_mac),
    .readout_ip     (readout_ip),
    .readout_port   (readout_port),
    .payload_done   (payload_done),
    .word_rd_addr   (word_rd_addr),
    .word_rd_data   (word_rd_data),
    .tx_en          (tx_en),
    .tx_byte        (tx_byte)
  );

  eth_rgmii_tx u_rgmii_tx (
    .clk_eth      (clk_eth),
    .clk_eth_tx90 (clk_eth_tx90),
    .tx_en        (tx_en),
    .tx_byte      (tx_byte),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

endmodule
