// Merger board top level

module merger_top
  import merger_pkg::*;
#(
  parameter int WINDOW_CYCLES = 125000
) (
  input  logic         bunch_clk,
  input  logic         eth_osc,

  input  logic [127:0] node_line,
  input  logic [7:0]   node_clk,

  output logic [15:0]  link_data,
  output logic         link_clk,

  input  logic         rgmii_rxc,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,
  output logic         mdc,
  inout  wire          mdio,
  output logic         phy_reset_n,

  input  logic         accept,
  input  logic         bcr,
  input  logic         board_reset_n,
  output logic [3:0]   led
);

  // Clocks
  logic clk_bunch;
  logic clk_core;
  logic clk_link;
  logic eclk;
  logic clk_eth;
  logic clk_eth_tx90;
  logic clk_eth_rx;
  logic [7:0] clk_node;
  logic sys_pll_locked;
  logic eth_pll_locked;
  logic link_aligned;
  logic [1:0] link_phase;

  clock_gen clocks (
    .bunch_clk      (bunch_clk),
    .eth_osc        (eth_osc),
    .board_reset    (~board_reset_n),
    .clk_bunch      (clk_bunch),
    .clk_core       (clk_core),
    .eclk           (eclk),
    .clk_link       (clk_link),
    .clk_eth        (clk_eth),
    .clk_eth_tx90   (clk_eth_tx90),
    .sys_pll_locked (sys_pll_locked),
    .eth_pll_locked (eth_pll_locked),
    .link_aligned   (link_aligned),
    .link_phase     (link_phase)
  );

  // Buffer the forwarded clocks onto the global network
  for (genvar n = 0; n < NODE_COUNT; n++) begin : node_buffers
    DCCA node_buffer (.CLKI(node_clk[n]), .CE(1'b1), .CLKO(clk_node[n]));
  end

  DCCA rx_buffer (.CLKI(rgmii_rxc), .CE(1'b1), .CLKO(clk_eth_rx));

  // Domain resets and timing
  logic rst_core;
  logic rst_bunch;
  logic rst_link;
  logic rst_eth;
  logic rst_eth_inputs;
  logic rst_eth_core;
  logic rst_eth_readout;
  logic rst_eth_port;
  logic [7:0] node_arst;
  logic eth_rx_hold;
  logic core_phase;
  logic [11:0] core_bcn;
  logic [15:0] core_orbit;
  logic core_bcn_valid;
  logic core_bcr;
  logic core_accept;
  logic [11:0] core_accept_bcn;
  logic [1:0] core_accept_orbit;
  logic [11:0] clock_present;

  // Register bus
  logic [15:0] reg_req_unit;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [15:0] reg_ack_unit;
  logic [15:0] reg_error_unit;
  logic [511:0] reg_rdata_unit;

  logic timing_ack;
  logic timing_error;
  logic [31:0] timing_rdata;

  // Give every unit its own copy of the bus, registered twice and kept apart in synthesis.
  // The first register spans the distance from the port, and the second, whose only loads
  // are the unit's decode, can be placed beside the unit. An access may take 900 cycles,
  // so the two cycles cost nothing.
  logic        timing_far_req, core_far_req, link_far_req, inputs_far_req;
  logic        timing_far_write, core_far_write, link_far_write, inputs_far_write;
  logic [15:0] timing_far_addr, core_far_addr, link_far_addr, inputs_far_addr;
  logic [31:0] timing_far_wdata, core_far_wdata, link_far_wdata, inputs_far_wdata;
  logic        timing_bus_req, core_bus_req, link_bus_req, inputs_bus_req;
  logic        timing_bus_write, core_bus_write, link_bus_write, inputs_bus_write;
  logic [15:0] timing_bus_addr, core_bus_addr, link_bus_addr, inputs_bus_addr;
  logic [31:0] timing_bus_wdata, core_bus_wdata, link_bus_wdata, inputs_bus_wdata;

  // Unit 1
  (* keep *) always_ff @(posedge clk_eth) begin
    timing_far_req <= !rst_eth && reg_req_unit[UNIT_TIMING];
    {timing_far_write, timing_far_addr, timing_far_wdata} <= {reg_write, reg_addr, reg_wdata};
  end

  (* keep *) always_ff @(posedge clk_eth) begin
    timing_bus_req <= !rst_eth && timing_far_req;
    {timing_bus_write, timing_bus_addr, timing_bus_wdata} <=
      {timing_far_write, timing_far_addr, timing_far_wdata};
  end

  // Unit 2
  (* keep *) always_ff @(posedge clk_eth) begin
    core_far_req <= !rst_eth && reg_req_unit[UNIT_CORE];
    {core_far_write, core_far_addr, core_far_wdata} <= {reg_write, reg_addr, reg_wdata};
  end

  (* keep *) always_ff @(posedge clk_eth) begin
    core_bus_req <= !rst_eth && core_far_req;
    {core_bus_write, core_bus_addr, core_bus_wdata} <= {core_far_write, core_far_addr, core_far_wdata};
  end

  // Unit 3
  (* keep *) always_ff @(posedge clk_eth) begin
    link_far_req <= !rst_eth && reg_req_unit[UNIT_LINK];
    {link_far_write, link_far_addr, link_far_wdata} <= {reg_write, reg_addr, reg_wdata};
  end

  (* keep *) always_ff @(posedge clk_eth) begin
    link_bus_req <= !rst_eth && link_far_req;
    {link_bus_write, link_bus_addr, link_bus_wdata} <= {link_far_write, link_far_addr, link_far_wdata};
  end

  // Units 4 and 8 to 15. The input subsystem registers the request again at its
  // boundary and once more beside each node unit.
  (* keep *) always_ff @(posedge clk_eth) begin
    inputs_far_req <= !rst_eth && (reg_req_unit[UNIT_ALIGNER] || reg_req_unit[15:UNIT_NODE0] != '0);
    {inputs_far_write, inputs_far_addr, inputs_far_wdata} <= {reg_write, reg_addr, reg_wdata};
  end

  (* keep *) always_ff @(posedge clk_eth) begin
    inputs_bus_req <= !rst_eth && inputs_far_req;
    {inputs_bus_write, inputs_bus_addr, inputs_bus_wdata} <=
      {inputs_far_write, inputs_far_addr, inputs_far_wdata};
  end

  timing_control #(
    .WINDOW_CYCLES (WINDOW_CYCLES)
  ) timing (
    .clk_bunch         (clk_bunch),
    .clk_core          (clk_core),
    .clk_eth           (clk_eth),
    .clk_link          (clk_link),
    .clk_eth_rx        (clk_eth_rx),
    .clk_node          (clk_node),
    .board_reset       (~board_reset_n),
    .accept_in         (accept),
    .bcr_in            (bcr),
    .sys_pll_locked    (sys_pll_locked),
    .eth_pll_locked    (eth_pll_locked),
    .link_aligned      (link_aligned),
    .rst_core          (rst_core),
    .rst_bunch         (rst_bunch),
    .rst_link          (rst_link),
    .rst_eth           (rst_eth),
    .node_arst         (node_arst),
    .eth_rx_hold       (eth_rx_hold),
    .core_phase        (core_phase),
    .core_bcn          (core_bcn),
    .core_orbit        (core_orbit),
    .core_bcn_valid    (core_bcn_valid),
    .core_bcr          (core_bcr),
    .core_accept       (core_accept),
    .core_accept_bcn   (core_accept_bcn),
    .core_accept_orbit (core_accept_orbit),
    .clock_present     (clock_present),
    .reg_req           (timing_bus_req),
    .reg_write         (timing_bus_write),
    .reg_addr          (timing_bus_addr),
    .reg_wdata         (timing_bus_wdata),
    .reg_ack           (timing_ack),
    .reg_error         (timing_error),
    .reg_rdata         (timing_rdata)
  );

  // Node inputs and event aligner
  logic ev_jets_valid;
  logic [347:0] ev_jets;
  logic [11:0] ev_bcn;
  logic ev_test;
  logic ev_sums_valid;
  logic [81:0] ev_towers;
  logic [13:0] ev_forward_x;
  logic [13:0] ev_forward_y;
  logic ev_forward_saturated;
  logic ev_verdict_valid;
  logic ev_good;
  logic [FRAME_BITS-1:0] ev_frame;

  logic input_ack;
  logic input_error;
  logic [31:0] input_rdata;

  // Give every subsystem its own Ethernet reset synchronizer. One shared reset register
  // drove every Ethernet-domain flip-flop across the die and limited clk_eth.
  reset_sync u_eth_reset_inputs  (.clk(clk_eth), .arst(rst_eth), .rst(rst_eth_inputs));
  reset_sync u_eth_reset_core    (.clk(clk_eth), .arst(rst_eth), .rst(rst_eth_core));
  reset_sync u_eth_reset_readout (.clk(clk_eth), .arst(rst_eth), .rst(rst_eth_readout));
  reset_sync u_eth_reset_port    (.clk(clk_eth), .arst(rst_eth), .rst(rst_eth_port));

  // Settings that must survive an Ethernet reset alone are cleared by the board reset only
  logic rst_eth_board_inputs;
  logic rst_eth_board_core;
  logic rst_eth_board_port;
  logic rst_eth_board_readout;

  reset_sync u_eth_board_reset_inputs  (.clk(clk_eth), .arst(~board_reset_n), .rst(rst_eth_board_inputs));
  reset_sync u_eth_board_reset_core    (.clk(clk_eth), .arst(~board_reset_n), .rst(rst_eth_board_core));
  reset_sync u_eth_board_reset_port    (.clk(clk_eth), .arst(~board_reset_n), .rst(rst_eth_board_port));
  reset_sync u_eth_board_reset_readout (.clk(clk_eth), .arst(~board_reset_n), .rst(rst_eth_board_readout));

  // Record layout copies in the core and the link are cleared by the board reset only
  logic rst_core_board;
  logic rst_link_board;

  reset_sync u_core_board_reset (.clk(clk_core), .arst(~board_reset_n), .rst(rst_core_board));
  reset_sync u_link_board_reset (.clk(clk_link), .arst(~board_reset_n), .rst(rst_link_board));

  input_subsystem inputs (
    .node_line        (node_line),
    .node_clk         (clk_node),
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .clk_eth          (clk_eth),
    .rst_eth          (rst_eth_inputs),
    .rst_eth_board    (rst_eth_board_inputs),
    .node_arst        (node_arst),
    .core_phase       (core_phase),
    .core_bcn         (core_bcn),
    .core_orbit       (core_orbit),
    .core_bcn_valid   (core_bcn_valid),
    .core_bcr         (core_bcr),
    .ev_jets_valid    (ev_jets_valid),
    .ev_jets          (ev_jets),
    .ev_bcn           (ev_bcn),
    .ev_test          (ev_test),
    .ev_sums_valid    (ev_sums_valid),
    .ev_towers        (ev_towers),
    .ev_forward_x     (ev_forward_x),
    .ev_forward_y     (ev_forward_y),
    .ev_forward_saturated (ev_forward_saturated),
    .ev_verdict_valid (ev_verdict_valid),
    .ev_good          (ev_good),
    .ev_frame         (ev_frame),
    .reg_req          (inputs_bus_req),
    .reg_write        (inputs_bus_write),
    .reg_addr         (inputs_bus_addr),
    .reg_wdata        (inputs_bus_wdata),
    .reg_ack          (input_ack),
    .reg_error        (input_error),
    .reg_rdata        (input_rdata)
  );

  // The aligner holds ev_bcn in cycle J only, and the core takes it with the
  // verdict at J+6, when it already belongs to the event three crossings later.
  // Delay it here by the six cycles, so each unit keeps its own timing.
  logic [5:0][11:0] verdict_bcn;

  always_ff @(posedge clk_core)
    verdict_bcn <= {verdict_bcn[4:0], ev_bcn};

  // Core
  logic rec_valid;
  logic [RECORD_BITS-1:0] rec_data;
  logic [11:0] rec_bcn;
  logic [FRAME_BITS-1:0] rec_frame;
  logic rec_layout;
  logic [2:0] rec_ahead;
  logic ro_busy;

  logic core_ack;
  logic core_error;
  logic [31:0] core_rdata;

  core core_unit (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .clk_eth          (clk_eth),
    .rst_eth          (rst_eth_core),
    .rst_eth_board    (rst_eth_board_core),
    .rst_core_board   (rst_core_board),
    .ev_jets_valid    (ev_jets_valid),
    .ev_jets          (ev_jets),
    .ev_bcn           (verdict_bcn[5]),
    .ev_test          (ev_test),
    .ev_sums_valid    (ev_sums_valid),
    .ev_towers        (ev_towers),
    .ev_forward_x     (ev_forward_x),
    .ev_forward_y     (ev_forward_y),
    .ev_forward_saturated (ev_forward_saturated),
    .ev_verdict_valid (ev_verdict_valid),
    .ev_good          (ev_good),
    .ev_frame         (ev_frame),
    .ro_busy          (ro_busy),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_bcn          (rec_bcn),
    .rec_frame        (rec_frame),
    .rec_layout       (rec_layout),
    .rec_ahead        (rec_ahead),
    .reg_req          (core_bus_req),
    .reg_write        (core_bus_write),
    .reg_addr         (core_bus_addr),
    .reg_wdata        (core_bus_wdata),
    .reg_ack          (core_ack),
    .reg_error        (core_error),
    .reg_rdata        (core_rdata)
  );

  // Output link and readout
  logic ro_rd_en;
  logic [32:0] ro_rd_data;
  logic ro_rd_empty;

  logic link_ack;
  logic link_error;
  logic [31:0] link_rdata;

  link_readout readout (
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .rst_core_board    (rst_core_board),
    .core_phase        (core_phase),
    .clk_link          (clk_link),
    .rst_link          (rst_link),
    .rst_link_board    (rst_link_board),
    .link_phase        (link_phase),
    .eclk              (eclk),
    .clk_eth           (clk_eth),
    .rst_eth           (rst_eth_readout),
    .rst_eth_board     (rst_eth_board_readout),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_bcn           (rec_bcn),
    .rec_frame         (rec_frame),
    .rec_layout        (rec_layout),
    .rec_ahead         (rec_ahead),
    .ro_busy           (ro_busy),
    .core_bcn          (core_bcn),
    .core_orbit        (core_orbit),
    .core_bcn_valid    (core_bcn_valid),
    .core_accept       (core_accept),
    .core_accept_bcn   (core_accept_bcn),
    .core_accept_orbit (core_accept_orbit),
    .link_data         (link_data),
    .link_clk          (link_clk),
    .ro_rd_en          (ro_rd_en),
    .ro_rd_data        (ro_rd_data),
    .ro_rd_empty       (ro_rd_empty),
    .reg_req           (link_bus_req),
    .reg_write         (link_bus_write),
    .reg_addr          (link_bus_addr),
    .reg_wdata         (link_bus_wdata),
    .reg_ack           (link_ack),
    .reg_error         (link_error),
    .reg_rdata         (link_rdata)
  );

  // Slice the readout words between the readout stage and the Ethernet port, which are
  // placed far apart
  logic port_rd_en;
  logic [32:0] port_rd_data;
  logic port_rd_empty;

  fifo_slice #(.WIDTH(33)) u_readout_slice (
    .clk      (clk_eth),
    .rst      (rst_eth_port),
    .up_rd_en (ro_rd_en),
    .up_data  (ro_rd_data),
    .up_empty (ro_rd_empty),
    .dn_rd_en (port_rd_en),
    .dn_data  (port_rd_data),
    .dn_empty (port_rd_empty)
  );

  // Ethernet port and register engine
  logic mdio_out;
  logic mdio_enable;

  eth_port ethernet (
    .clk_eth        (clk_eth),
    .rst_eth        (rst_eth),
    .rst_board      (rst_eth_board_port),
    .rx_hold        (eth_rx_hold),
    .clk_eth_tx90   (clk_eth_tx90),
    .rgmii_rxc      (clk_eth_rx),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_txc      (rgmii_txc),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_txd      (rgmii_txd),
    .mdc            (mdc),
    .mdio_i         (mdio),
    .mdio_o         (mdio_out),
    .mdio_oe        (mdio_enable),
    .phy_rst_n      (phy_reset_n),
    .ro_rd_en       (port_rd_en),
    .ro_rd_data     (port_rd_data),
    .ro_rd_empty    (port_rd_empty),
    .reg_req_unit   (reg_req_unit),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack_unit   (reg_ack_unit),
    .reg_error_unit (reg_error_unit),
    .reg_rdata_unit (reg_rdata_unit)
  );

  assign mdio = mdio_enable ? mdio_out : 1'bz;

  // Gather the unit answers. Units 0, 5, 6 and 7 have no slot here, and the
  // input subsystem answers for its aligner and all eight receivers.
  always_comb begin
    reg_ack_unit = '0;
    reg_error_unit = '0;
    reg_rdata_unit = '0;
    reg_ack_unit[UNIT_TIMING] = timing_ack;
    reg_error_unit[UNIT_TIMING] = timing_error;
    reg_rdata_unit[32*UNIT_TIMING +: 32] = timing_rdata;
    reg_ack_unit[UNIT_CORE] = core_ack;
    reg_error_unit[UNIT_CORE] = core_error;
    reg_rdata_unit[32*UNIT_CORE +: 32] = core_rdata;
    reg_ack_unit[UNIT_LINK] = link_ack;
    reg_error_unit[UNIT_LINK] = link_error;
    reg_rdata_unit[32*UNIT_LINK +: 32] = link_rdata;
    for (int unit = UNIT_ALIGNER; unit < 16; unit++) begin
      if (unit == UNIT_ALIGNER || unit >= UNIT_NODE0) begin
        reg_ack_unit[unit] = input_ack;
        reg_error_unit[unit] = input_error;
        reg_rdata_unit[32*unit +: 32] = input_rdata;
      end
    end
  end

  // Status LEDs
  assign led = {~rst_core, link_aligned, sys_pll_locked, eth_pll_locked};

  // Only the presence flags of the timing unit leave through its registers
  logic unused;
  assign unused = rst_bunch ^ (^clock_present);

endmodule
