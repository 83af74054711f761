// Core with stand-in input registers

module core_ooc (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         clk_eth,
  input  logic         rst_eth,
  input  logic         rst_eth_board,
  input  logic         rst_core_board,

  input  logic         ev_jets_valid,
  input  logic [347:0] ev_jets,
  input  logic [11:0]  ev_bcn,
  input  logic         ev_test,
  input  logic         ev_sums_valid,
  input  logic [81:0]  ev_towers,
  input  logic [13:0]  ev_forward_x,
  input  logic [13:0]  ev_forward_y,
  input  logic         ev_forward_saturated,
  input  logic         ev_verdict_valid,
  input  logic         ev_good,
  input  logic [511:0] ev_frame,

  input  logic         ro_busy,

  output logic         rec_valid,
  output logic [191:0] rec_data,
  output logic [11:0]  rec_bcn,
  output logic [511:0] rec_frame,
  output logic         rec_layout,
  output logic [2:0]   rec_ahead,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [31:0]  reg_rdata
);

  logic         rst_core_q, rst_core_board_q;
  logic         jets_valid_q, test_q, sums_valid_q, verdict_valid_q, good_q, forward_saturated_q;
  logic [347:0] jets_q;
  logic [11:0]  bcn_q;
  logic [81:0]  towers_q;
  logic [13:0]  forward_x_q, forward_y_q;
  logic [511:0] frame_q;
  logic         busy_q;

  // Stand in for the core-clock registers that drive the core in the full device: the
  // aligner's event stream, the BCN delay, busy and the core resets. Out of context a path
  // from a port is not timed. The register bus and the Ethernet resets stay ports.
  always_ff @(posedge clk_core) begin
    rst_core_q          <= rst_core;
    rst_core_board_q    <= rst_core_board;
    jets_valid_q        <= ev_jets_valid;
    jets_q              <= ev_jets;
    bcn_q               <= ev_bcn;
    test_q              <= ev_test;
    sums_valid_q        <= ev_sums_valid;
    towers_q            <= ev_towers;
    forward_x_q         <= ev_forward_x;
    forward_y_q         <= ev_forward_y;
    forward_saturated_q <= ev_forward_saturated;
    verdict_valid_q     <= ev_verdict_valid;
    good_q              <= ev_good;
    frame_q             <= ev_frame;
    busy_q              <= ro_busy;
  end

  core core_unit (
    .clk_core         (clk_core),
    .rst_core         (rst_core_q),
    .clk_eth          (clk_eth),
    .rst_eth          (rst_eth),
    .rst_eth_board    (rst_eth_board),
    .rst_core_board   (rst_core_board_q),
    .ev_jets_valid    (jets_valid_q),
    .ev_jets          (jets_q),
    .ev_bcn           (bcn_q),
    .ev_test          (test_q),
    .ev_sums_valid    (sums_valid_q),
    .ev_towers        (towers_q),
    .ev_forward_x     (forward_x_q),
    .ev_forward_y     (forward_y_q),
    .ev_forward_saturated (forward_saturated_q),
    .ev_verdict_valid (verdict_valid_q),
    .ev_good          (good_q),
    .ev_frame         (frame_q),
    .ro_busy          (busy_q),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_bcn          (rec_bcn),
    .rec_frame        (rec_frame),
    .rec_layout       (rec_layout),
    .rec_ahead        (rec_ahead),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata)
  );

endmodule
