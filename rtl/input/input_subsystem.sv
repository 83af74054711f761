// Input subsystem

module input_subsystem (
  input  logic          clk_core,
  input  logic          rst_core,
  input  logic          clk_eth,
  input  logic          rst_eth,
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
  logic         request_valid;
  logic         request_write;
  logic [15:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         answer_ack;
  logic         answer_error;
  logic [31:0]  answer_rdata;

  // Register the bus at the boundary
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      request_valid <= 1'b0;
      reg_ack       <= 1'b0;
      reg_error     <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      request_valid <= reg_req;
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

    // Synchronize the Ethernet reset beside each node, which sits by its own bank
    logic rst_eth_node;
    reset_sync u_eth_reset (.clk(clk_eth), .arst(rst_eth), .rst(rst_eth_node));

    // Register the request once more per node, so that the decode sits beside the node
    // and only plain wires cross the die. Keep the copies apart in synthesis.
    logic        node_request;
    logic [3:0]  node_unit_number;
    logic        node_write;
    logic [11:0] node_offset;
    logic [31:0] node_wdata;
    logic        node_select;

    (* keep *) always_ff @(posedge clk_eth) begin
      if (rst_eth_node)
        node_request <= 1'b0;
      else
        node_request <= request_valid;
      node_unit_number <= request_addr[15:12];
      node_write       <= request_write;
      node_offset      <= request_addr[11:0];
      node_wdata       <= request_wdata;
    end

    assign node_select = node_request && node_unit_number == 4'(8 + n);

    node_unit u_node (
      .clk_node(node_clk[n]), .arst_node(node_arst[n]), .line(node_line[16*n +: 16]),
      .clk_core(clk_core), .clk_eth(clk_eth), .rst_eth(rst_eth_node),
      .reg_select(node_select), .reg_write(node_write),
      .reg_offset(node_offset), .reg_wdata(node_wdata),
      .reg_ack(unit_ack[n]), .reg_error(unit_error[n]), .reg_rdata(unit_rdata[n]),
      .word_rd_addr(word_rd_addr[5*n +: 5]), .word_rd_data(word_rd_data[32*n +: 32]),
      .tag_rd_addr(tag_rd_addr[n]), .tag_rd_data(tag_rd_data[15*n +: 15]),
      .playback_rd_addr(playback_rd_addr[11*n +: 11]),
      .playback_rd_data(playback_rd_data[32*n +: 32]),
      .locked_core(locked[n]), .written_gray_core(written_gray[5*n +: 5])
    );
  end

  // Aligner, unit 4
  aligner_registers u_aligner_registers (
    .clk_eth(clk_eth), .rst_eth(rst_eth), .clk_core(clk_core), .rst_core(rst_core),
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

  // Merge the answers, with status 2 for a missing unit
  always_comb begin
    answer_ack   = stray_ack;
    answer_error = stray_ack;
    answer_rdata = {30'd0, stray_ack, 1'b0};
    for (int u = 0; u < 9; u++) begin
      answer_ack   = answer_ack | unit_ack[u];
      answer_error = answer_error | unit_error[u];
      answer_rdata = answer_rdata | unit_rdata[u];
    end
  end

endmodule
