// Input subsystem

module input_subsystem (
  input  logic          clk_core,
  input  logic          rst_core,
  input  logic          clk_eth,
  input  logic          rst_eth,
  // Asserted by the board reset only, synchronized again here. Left open it follows
  // rst_eth, and the settings then return to their reset values on every Ethernet reset.
  input  logic          rst_eth_board = 1'b1,
  input  logic [7:0]    node_arst,

  // Node pads
  input  logic [7:0]    node_clk,
  input  logic [127:0]  node_line,

  // Timing, core clock
  input  logic          core_phase,
  input  logic [11:0]   core_bcn,
  // Only the low two bits place a crossing in the round robin and the tag orbit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   core_orbit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          core_bcn_valid,
  input  logic          core_bcr,

  // Event stream, core clock
  output logic          ev_jets_valid,
  output logic [347:0]  ev_jets,
  output logic [11:0]   ev_bcn,
  output logic          ev_test,
  output logic          ev_sums_valid,
  output logic [81:0]   ev_towers,
  output logic [51:0]   ev_forward,
  output logic          ev_verdict_valid,
  output logic          ev_good,
  output logic [511:0]  ev_frame,

  // Register bus, Ethernet clock
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic          reg_error,
  output logic [31:0]   reg_rdata
);

  logic [39:0]  word_rd_addr;
  logic [255:0] word_rd_data;
  logic [7:0]   tag_rd_addr;
  logic [119:0] tag_rd_data;
  logic [87:0]  playback_rd_addr;
  logic [255:0] playback_rd_data;
  logic [7:0]   locked;
  logic [39:0]  written_gray;

  logic         settings_valid;
  logic [7:0]   read_delay;
  logic         playback;
  logic         clear_monitor;
  logic [7:0]   entry_valid;
  logic [23:0]  entry_phase;
  logic [15:0]  entry_offset;
  logic [7:0]   conflict;
  logic [39:0]  margin_min;

  logic [8:0]   unit_ack;
  logic [8:0]   unit_error;
  logic [31:0]  unit_rdata [9];
  logic         stray_ack;
  logic         early_ack;
  logic         rst_units;
  logic         request_valid;
  logic         request_write;
  logic [15:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         answer_ack;
  logic         answer_error;
  logic [31:0]  answer_rdata;
  logic [2:0]   group_ack;
  logic [2:0]   group_error;
  logic [31:0]  group_rdata [3];

  // Answer a request with status 1 while the node units' own reset synchronizers still
  // hold them, because a request passed on in those two cycles would be lost there
  reset_sync u_units_reset (.clk(clk_eth), .arst(rst_eth), .rst(rst_units));

  // Register the bus at the boundary
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      request_valid <= 1'b0;
      early_ack     <= 1'b0;
      reg_ack       <= 1'b0;
      reg_error     <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      request_valid <= reg_req && !rst_units;
      early_ack     <= reg_req && rst_units;
      reg_ack       <= answer_ack;
      reg_error     <= answer_error;
      reg_rdata     <= answer_rdata;
    end
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // Node receivers, units 8 to 15
  for (genvar n = 0; n < 8; n++) begin : g_node

    // Synchronize the Ethernet and board resets beside each node, which sits by its own
    // bank, so that only register-to-register routes cross the die
    logic rst_eth_node;
    logic rst_board_node;
    reset_sync u_eth_reset (.clk(clk_eth), .arst(rst_eth), .rst(rst_eth_node));
    reset_sync u_board_reset (.clk(clk_eth), .arst(rst_eth_board), .rst(rst_board_node));

    // Clear the master copy only when a board reset and the Ethernet reset meet. Both
    // terms are the node's own copies, which release no later than rst_eth_node.
    logic rst_settings_node;
    reset_sync u_settings_reset (.clk(clk_eth), .arst(rst_board_node && rst_eth_node), .rst(rst_settings_node));

    // Register the request three times more per node, so that only plain wires cross the
    // die and the unit select is decoded beside the node. The first copy spans the
    // distance from the boundary, which out of context is the whole die. Keep the copies
    // apart in synthesis. The stages take no reset, because request_valid stays low from
    // the start of rst_eth until the node's own reset has ended.
    logic        far_request;
    logic        far_write;
    logic [15:0] far_addr;
    logic [31:0] far_wdata;
    logic        node_request;
    logic [3:0]  node_unit_number;
    logic        node_write;
    logic [11:0] node_offset;
    logic [31:0] node_wdata;
    logic        node_select;
    logic        select_write;
    logic [11:0] select_offset;
    logic [31:0] select_wdata;
    logic        node_ack;
    logic        node_error;
    logic [31:0] node_rdata;

    (* keep *) always_ff @(posedge clk_eth) begin
      far_request <= request_valid;
      far_write   <= request_write;
      far_addr    <= request_addr;
      far_wdata   <= request_wdata;
    end

    (* keep *) always_ff @(posedge clk_eth) begin
      node_request     <= far_request;
      node_select      <= node_request && node_unit_number == 4'(8 + n);
      node_unit_number <= far_addr[15:12];
      node_write       <= far_write;
      node_offset      <= far_addr[11:0];
      node_wdata       <= far_wdata;
      select_write     <= node_write;
      select_offset    <= node_offset;
      select_wdata     <= node_wdata;
    end

    node_unit u_node (
      .clk_node(node_clk[n]), .arst_node(node_arst[n]), .line(node_line[16*n +: 16]),
      .clk_core(clk_core), .clk_eth(clk_eth), .rst_eth(rst_eth_node),
      .rst_settings(rst_settings_node),
      .reg_select(node_select), .reg_write(select_write),
      .reg_offset(select_offset), .reg_wdata(select_wdata),
      .reg_ack(node_ack), .reg_error(node_error), .reg_rdata(node_rdata),
      .word_rd_addr(word_rd_addr[5*n +: 5]), .word_rd_data(word_rd_data[32*n +: 32]),
      .tag_rd_addr(tag_rd_addr[n]), .tag_rd_data(tag_rd_data[15*n +: 15]),
      .playback_rd_addr(playback_rd_addr[11*n +: 11]),
      .playback_rd_data(playback_rd_data[32*n +: 32]),
      .locked_core(locked[n]), .written_gray_core(written_gray[5*n +: 5])
    );

    // Register the answer twice on its way to the merge, so that its route across the die
    // is split. The stages need no reset, because the node unit's answer is low from the
    // second cycle of its reset on.
    logic        return_ack;
    logic        return_error;
    logic [31:0] return_rdata;
    logic        answer_ack_node;
    logic        answer_error_node;
    logic [31:0] answer_rdata_node;

    (* keep *) always_ff @(posedge clk_eth) begin
      return_ack        <= node_ack;
      return_error      <= node_error;
      return_rdata      <= node_rdata;
      answer_ack_node   <= return_ack;
      answer_error_node <= return_error;
      answer_rdata_node <= return_rdata;
    end

    assign unit_ack[n]   = answer_ack_node;
    assign unit_error[n] = answer_error_node;
    assign unit_rdata[n] = answer_rdata_node;
  end

  // Aligner, unit 4, with its settings reset formed from copies of its own
  logic rst_aligner_board;
  logic rst_aligner_settings;
  reset_sync u_aligner_board_reset (.clk(clk_eth), .arst(rst_eth_board), .rst(rst_aligner_board));
  reset_sync u_aligner_settings_reset (
    .clk(clk_eth), .arst(rst_aligner_board && rst_units), .rst(rst_aligner_settings)
  );

  aligner_registers u_aligner_registers (
    .clk_eth(clk_eth), .rst_eth(rst_eth), .rst_settings(rst_aligner_settings),
    .clk_core(clk_core), .rst_core(rst_core),
    .reg_select(request_valid && request_addr[15:12] == 4'd4), .reg_write(request_write),
    .reg_offset(request_addr[11:0]), .reg_wdata(request_wdata[8:0]),
    .reg_ack(unit_ack[8]), .reg_error(unit_error[8]), .reg_rdata(unit_rdata[8]),
    .settings_valid(settings_valid), .read_delay(read_delay), .playback(playback),
    .clear_monitor(clear_monitor), .locked(locked), .entry_valid(entry_valid),
    .entry_phase(entry_phase), .entry_offset(entry_offset), .conflict(conflict),
    .margin_min(margin_min)
  );

  event_aligner u_aligner (
    .clk(clk_core), .rst(rst_core),
    .core_phase(core_phase), .core_bcn(core_bcn), .core_orbit(core_orbit[1:0]),
    .core_bcn_valid(core_bcn_valid), .core_bcr(core_bcr),
    .settings_valid(settings_valid), .read_delay(read_delay), .playback(playback),
    .clear_monitor(clear_monitor),
    .locked(locked), .written_gray(written_gray),
    .word_rd_addr(word_rd_addr), .word_rd_data(word_rd_data),
    .tag_rd_addr(tag_rd_addr), .tag_rd_data(tag_rd_data),
    .playback_rd_addr(playback_rd_addr), .playback_rd_data(playback_rd_data),
    .ev_jets_valid(ev_jets_valid), .ev_jets(ev_jets), .ev_bcn(ev_bcn), .ev_test(ev_test),
    .ev_sums_valid(ev_sums_valid), .ev_towers(ev_towers), .ev_forward(ev_forward),
    .ev_verdict_valid(ev_verdict_valid), .ev_good(ev_good), .ev_frame(ev_frame),
    .entry_valid(entry_valid), .entry_phase(entry_phase), .entry_offset(entry_offset),
    .conflict(conflict), .margin_min(margin_min)
  );

  // Units 5 to 7 do not exist here: answer them as a bad address
  always_ff @(posedge clk_eth) begin
    if (rst_eth)
      stray_ack <= 1'b0;
    else
      stray_ack <= request_valid && request_addr[15:12] != 4'd4 && !request_addr[15];
  end

  // Merge the answers in two registered levels of one LUT each, with status 2 for a
  // missing unit
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      group_ack   <= '0;
      group_error <= '0;
      for (int g = 0; g < 3; g++)
        group_rdata[g] <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        group_ack[g]   <= |unit_ack[4*g +: 4];
        group_error[g] <= |unit_error[4*g +: 4];
        group_rdata[g] <= unit_rdata[4*g] | unit_rdata[4*g + 1] | unit_rdata[4*g + 2]
                          | unit_rdata[4*g + 3];
      end
      group_ack[2]   <= unit_ack[8] | stray_ack | early_ack;
      group_error[2] <= unit_error[8] | stray_ack | early_ack;
      group_rdata[2] <= unit_rdata[8] | {30'd0, stray_ack, early_ack};
    end
  end

  assign answer_ack   = |group_ack;
  assign answer_error = |group_error;
  assign answer_rdata = group_rdata[0] | group_rdata[1] | group_rdata[2];

endmodule
