// Ethernet port testbench

`timescale 1ns / 1ps

`include "tb/top/host_pkg.sv"
`include "tb/top/rgmii_host.sv"

module eth_port_tb;
  import host_pkg::*;

  localparam int STARTUP_CYCLES = 3000;
  localparam logic [47:0] BOARD_MAC = 48'h0200_4D52_0001;
  localparam logic [31:0] BOARD_IP  = 32'hC0A8_010A;
  localparam logic [47:0] HOST_MAC  = 48'h0250_5600_0010;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_0101;
  localparam logic [15:0] HOST_PORT = 16'hC350;
  localparam logic [47:0] DAQ_MAC   = 48'h0250_5600_0020;
  localparam logic [31:0] DAQ_IP    = 32'hC0A8_0102;
  localparam logic [15:0] DAQ_PORT  = 16'hC351;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0t] pass: %s", $time, name);
    end else begin
      failed++;
      $display("[%0t] FAIL: %s", $time, name);
    end
  endtask

  // Clocks
  logic clk_eth = 1'b0;
  logic clk_eth_tx90 = 1'b0;
  logic rgmii_rxc;
  logic clk_core = 1'b0;

  always #4.000 clk_eth = !clk_eth;
  initial begin
    #2.000;
    forever #4.000 clk_eth_tx90 = !clk_eth_tx90;
  end
  always #6.25 clk_core = !clk_core;

  logic rst_eth = 1'b1;
  logic rx_hold = 1'b0;
  // Every reset of this testbench is a board reset
  wire  rst_board = rst_eth;
  logic rst_core = 1'b1;

  // Device under test
  logic         rgmii_rx_ctl;
  logic [3:0]   rgmii_rxd;
  logic         rgmii_txc;
  logic         rgmii_tx_ctl;
  logic [3:0]   rgmii_txd;
  logic         mdc;
  logic         mdio_i;
  logic         mdio_o;
  logic         mdio_oe;
  logic         phy_rst_n;
  logic         ro_rd_en;
  logic [32:0]  ro_rd_data;
  logic         ro_rd_empty;
  logic [15:0]  reg_req_unit;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [15:0]  reg_ack_unit;
  logic [15:0]  reg_error_unit;
  logic [511:0] reg_rdata_unit;

  // Take the netlist's parameters from its synthesis
`ifdef NETLIST
  eth_port dut (.*);
`else
  eth_port #(.UNITS_PRESENT(16'h001F), .STARTUP_CYCLES(STARTUP_CYCLES)) dut (.*);
`endif

  // Readout FIFO, written in the core clock
  logic        ro_wr_en = 1'b0;
  logic [32:0] ro_wr_data = '0;
  logic        ro_wr_full;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(33), .DEPTH_LOG2(9), .OUTPUT_REG(1'b1)) u_readout_fifo (
    .wr_clk (clk_core), .wr_rst (rst_core), .wr_en (ro_wr_en), .wr_data (ro_wr_data),
    .wr_full (ro_wr_full), .wr_level (),
    .rd_clk (clk_eth), .rd_rst (rst_eth), .rd_en (ro_rd_en), .rd_data (ro_rd_data),
    .rd_empty (ro_rd_empty));
  /* verilator lint_on PINCONNECTEMPTY */

  // Register units of the test
  // Unit 1 answers after 4 cycles and counts its writes, or answers in-reset while held.
  // Unit 2 never answers. Unit 3 answers bad address. Unit 4 answers after 900 cycles.
  logic [31:0] unit1_memory [16];
  int          unit1_writes = 0;
  bit          unit1_in_reset = 1'b0;
  int          unit_delay [16];
  bit          unit_write [16];
  logic [15:0] unit_address [16];
  logic [31:0] unit_data [16];

  initial begin
    reg_ack_unit   = '0;
    reg_error_unit = '0;
    reg_rdata_unit = '0;
    for (int u = 0; u < 16; u++)
      unit_delay[u] = 0;
    for (int i = 0; i < 16; i++)
      unit1_memory[i] = 32'h1000_0000 + i;
  end

  always @(posedge clk_eth) begin
    reg_ack_unit   <= '0;
    reg_error_unit <= '0;
    for (int u = 1; u < 5; u++) begin
      if (reg_req_unit[u]) begin
        unit_delay[u]   <= (u == 1) ? 4 : (u == 3) ? 2 : (u == 4) ? 900 : -1;
        unit_write[u]   <= reg_write;
        unit_address[u] <= reg_addr;
        unit_data[u]    <= reg_wdata;
      end else if (unit_delay[u] > 1) begin
        unit_delay[u] <= unit_delay[u] - 1;
      end else if (unit_delay[u] == 1) begin
        unit_delay[u] <= 0;
        reg_ack_unit[u] <= 1'b1;
        reg_rdata_unit[32*u +: 32] <= 32'hDEAD_0000 | 32'(u);
        if (u == 3 || (u == 1 && unit1_in_reset)) begin
          reg_error_unit[u] <= 1'b1;
          reg_rdata_unit[32*u +: 32] <= (u == 3) ? 32'd2 : 32'd1;
        end else if (u == 1 && unit_write[u]) begin
          unit1_memory[unit_address[u][3:0]] <= unit_data[u];
          unit1_writes <= unit1_writes + 1;
        end else if (u == 1) begin
          reg_rdata_unit[32*u +: 32] <= unit1_memory[unit_address[u][3:0]];
        end else begin
          reg_rdata_unit[32*u +: 32] <= 32'h4444_0000 | 32'(unit_address[u]);
        end
      end
    end
  end

  // PHY management model
  logic mdio_drive;
  logic mdio_data;

  mdio_phy_model phy (.mdc(mdc), .enable(1'b1), .board_bit(mdio_oe ? mdio_o : 1'b1), .drive(mdio_drive),
                      .data(mdio_data));

  assign mdio_i = mdio_drive ? mdio_data : 1'b1;

  // Host side of RGMII
  rgmii_host host (.rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd), .txc(rgmii_txc),
                   .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));

  function automatic bytes_t host_frame(input bytes_t payload, input bit corrupt);
    return udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, 16'h4D52, payload, corrupt);
  endfunction

  function automatic bytes_t board_frame(input bytes_t payload);
    return udp_frame(HOST_MAC, BOARD_MAC, BOARD_IP, HOST_IP, 16'h4D52, HOST_PORT, payload, 1'b0);
  endfunction

  function automatic bytes_t reject_frame(input logic [15:0] session, input logic [15:0] sequence_number,
                                          input logic [7:0] reason);
    return board_frame(reject_payload(session, sequence_number, reason));
  endfunction

  function automatic bytes_t response_frame(input logic [15:0] session, input logic [15:0] sequence_number,
                                            input logic [71:0] answers[$]);
    return board_frame(response_payload(session, sequence_number, answers));
  endfunction

  task automatic send_frame(input bytes_t frame);
    host.send_frame(frame);
  endtask

  task automatic receive_frame(output bytes_t frame, output bit preamble_ok, input int timeout_cycles);
    host.receive_frame(frame, preamble_ok, 8.0 * timeout_cycles);
  endtask

  task automatic expect_frame(input bytes_t expected, input string name);
    bytes_t frame;
    bit preamble_ok;
    receive_frame(frame, preamble_ok, 40000);
    check(preamble_ok && frame == expected, name);
    if (!(preamble_ok && frame == expected)) begin
      $display("  expected %s", show(expected));
      $display("  received %s", show(frame));
    end
  endtask

  task automatic expect_silence(input int cycles, input string name);
    repeat (cycles) @(posedge clk_eth);
    check(host.pending() == 0, name);
    host.discard_pending();
  endtask

  // Register access tasks
  logic [63:0] operations[$];
  logic [71:0] answers[$];
  int          frames_received = 0;
  int          frames_dropped = 0;
  int          frames_fcs_errors = 0;
  int          requests_rejected = 0;
  int          readout_sent = 0;
  int          readout_discarded = 0;

  task automatic send_host(input bytes_t payload);
    send_frame(host_frame(payload, 1'b0));
    frames_received++;
  endtask

  task automatic open_session(input logic [15:0] sequence_number, input logic [15:0] expected_session);
    send_host(register_header(8'h01, 16'h0, sequence_number));
    expect_frame(board_frame(register_header(8'h81, expected_session, sequence_number)),
                 $sformatf("OPEN with sequence %0d issues session %0d", sequence_number, expected_session));
  endtask

  task automatic request(input logic [15:0] session, input logic [15:0] sequence_number, input string name);
    send_host(request_payload(session, sequence_number, operations));
    expect_frame(response_frame(session, sequence_number, answers), name);
  endtask

  task automatic expect_reject(input logic [15:0] session, input logic [15:0] sequence_number,
                               input logic [7:0] reason, input string name);
    send_host(request_payload(session, sequence_number, operations));
    requests_rejected++;
    expect_frame(reject_frame(session, sequence_number, reason), name);
  endtask

  // Readout payloads from the core clock
  task automatic push_payload(input int words, input logic [31:0] seed, input bit ends = 1'b1);
    @(posedge clk_core);
    for (int i = 0; i < words; i++) begin
      ro_wr_en   <= 1'b1;
      ro_wr_data <= {ends && i == words - 1, (i == 0) ? 32'h4D45_0110 : seed + 32'(i) * 32'h0101_0101};
      @(posedge clk_core);
      while (ro_wr_full)
        @(posedge clk_core);
    end
    ro_wr_en <= 1'b0;
  endtask

  function automatic bytes_t readout_frame(input logic [31:0] seed);
    bytes_t payload;
    for (int i = 0; i < eth_pkg::READOUT_WORDS; i++)
      put(payload, (i == 0) ? 64'h4D45_0110 : 64'(seed + 32'(i) * 32'h0101_0101), 4);
    return udp_frame(DAQ_MAC, BOARD_MAC, BOARD_IP, DAQ_IP, 16'h4D45, DAQ_PORT, payload, 1'b0);
  endfunction

  task automatic reset_ethernet();
    rst_eth = 1'b1;
    repeat (5) @(posedge clk_eth);
    rst_eth = 1'b0;
  endtask


  // ICMP echo requests of the host and the replies the board must send
  localparam logic [15:0] PING_IDENTIFIER = 16'h7A31;

  // A planted fault in the echo checks, to see each of them fail once (+plant=echo_reply,
  // echo_valid, echo_count, echo_order, echo_mixed, echo_cut)
  function automatic bit planted(input string name);
    string value;
    return $value$plusargs("plant=%s", value) && value == {"echo_", name};
  endfunction

  // Flip one data byte of an expected reply under the planted fault
  function automatic bytes_t expected_reply(input bytes_t frame);
    bytes_t result;
    result = frame;
    if (planted("reply"))
      result[40] = result[40] ^ 8'h01;
    return result;
  endfunction
  int          echo_dropped = 0;
  logic [15:0] ping_register_sequence = 16'h0100;

  function automatic bytes_t ping_data(input int length, input logic [15:0] sequence_number);
    bytes_t data;
    for (int i = 0; i < length; i++)
      data.push_back(8'(32'(sequence_number) * 97 + 32'(i) * 13 + 32'(i >> 7)));
    return data;
  endfunction

  function automatic bytes_t ping_body(input int length, input logic [15:0] sequence_number,
                                       input logic [15:0] fragment, input logic [15:0] checksum_flip);
    return icmp_echo_body(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, 16'h3300 + sequence_number, fragment, 8'd128,
                          8'd8, PING_IDENTIFIER, sequence_number, ping_data(length, sequence_number), checksum_flip);
  endfunction

  function automatic bytes_t ping(input int length, input logic [15:0] sequence_number);
    return finish_frame(ping_body(length, sequence_number, 16'h0000, 16'h0000), 1'b0);
  endfunction

  // Fill the frame to the minimum with a byte other than zero, which the board must ignore
  function automatic bytes_t padded(input bytes_t body, input logic [7:0] value);
    bytes_t frame;
    frame = body;
    while (frame.size() < 60)
      frame.push_back(value);
    return finish_frame(frame, 1'b0);
  endfunction

  // Reply as specified: from the board addresses, identification 0, don't fragment, TTL 64
  function automatic bytes_t pong(input int length, input logic [15:0] sequence_number);
    return expected_reply(icmp_echo_frame(HOST_MAC, BOARD_MAC, BOARD_IP, HOST_IP, 16'h0000, 16'h4000, 8'd64, 8'd0,
                                          PING_IDENTIFIER, sequence_number, ping_data(length, sequence_number),
                                          16'h0000));
  endfunction

  task automatic send_ping(input bytes_t frame);
    send_frame(frame);
    frames_received++;
  endtask

  // Read COUNT_ECHO_DROPPED and COUNT_DROPPED
  task automatic expect_drop_counts(input string name);
    operations = {read_op(24'h000018), read_op(24'h000011)};
    answers = {answer(read_op(24'h000018) | 64'(echo_dropped + int'(planted("count"))), 8'd0),
               answer(read_op(24'h000011) | 64'(frames_dropped), 8'd0)};
    request(16'd12, ping_register_sequence, name);
    ping_register_sequence++;
  endtask

  // Frames expected in any order between kinds, in the given order within one kind
  bytes_t mixed_frames [$];
  int     mixed_kinds [$];

  task automatic expect_mixed(input string name);
    int last_position [4];
    int missing = 0;
    int misplaced = 0;
    bytes_t received [$];
    bit used [$];
    for (int n = 0; n < mixed_frames.size(); n++) begin
      receive_frame(frame_a, preamble_ok, 40000);
      received.push_back(frame_a);
      used.push_back(1'b0);
    end
    for (int k = 0; k < 4; k++)
      last_position[k] = -1;
    foreach (mixed_frames[i]) begin
      int position = -1;
      foreach (received[j])
        if (position < 0 && !used[j] && received[j] == mixed_frames[i])
          position = j;
      if (position < 0) begin
        missing++;
        $display("  missing frame %0d: %s", i, show(mixed_frames[i]));
      end else begin
        used[position] = 1'b1;
        if (position < last_position[mixed_kinds[i]])
          misplaced++;
        last_position[mixed_kinds[i]] = position;
      end
    end
    check(missing == 0 && misplaced == 0,
          $sformatf("%s: %0d frames, each once, %0d missing, %0d out of order within their kind", name,
                    mixed_frames.size(), missing, misplaced));
    mixed_frames = {};
    mixed_kinds = {};
  endtask

  task automatic icmp_echo_cases();
    int          lengths [] = '{1, 17, 18, 19, 64, 501, 975, 976, 977};
    logic [15:0] sequence_number = 16'd1;
    logic [15:0] first;
    bytes_t      body;
    bytes_t      zeros;

    $display("eth_port_tb: ICMP echo, smallest data with padding that is not zero");
    send_ping(padded(ping_body(0, sequence_number, 16'h0000, 16'h0000), 8'hA5));
    expect_frame(pong(0, sequence_number), "echo request without data answered with a 64-byte reply");
    sequence_number++;

    // Short requests carry padding that is not zero, so a checksum over the padding fails
    $display("eth_port_tb: ICMP echo, odd and even lengths up to the largest");
    foreach (lengths[i]) begin
      if (lengths[i] < 18)
        send_ping(padded(ping_body(lengths[i], sequence_number, 16'h0000, 16'h0000), 8'hA5));
      else
        send_ping(ping(lengths[i], sequence_number));
      expect_frame(pong(lengths[i], sequence_number),
                   $sformatf("echo request of %0d data bytes answered", lengths[i]));
      sequence_number++;
    end

    $display("eth_port_tb: ICMP echo, header fields of the request not copied");
    body = ping_body(40, sequence_number, 16'h4000, 16'h0000);
    body[15] = 8'h28;
    body[22] = 8'd1;
    ip_checksum_again(body);
    send_ping(finish_frame(body, 1'b0));
    expect_frame(pong(40, sequence_number), "request with type of service 0x28, TTL 1 and don't fragment answered");
    sequence_number++;

    $display("eth_port_tb: ICMP echo, bytes after the IPv4 datagram");
    body = ping_body(30, sequence_number, 16'h0000, 16'h0000);
    for (int i = 0; i < 12; i++)
      body.push_back(8'h5A);
    send_ping(finish_frame(body, 1'b0));
    expect_frame(pong(30, sequence_number), "bytes after the IPv4 total length neither checked nor echoed");
    sequence_number++;

    // Equation 3 of RFC 1624 gives 0x0000 here, where a recomputation gives 0xFFFF
    $display("eth_port_tb: ICMP echo, message of zeros");
    zeros = {};
    for (int i = 0; i < 8; i++)
      zeros.push_back(8'h00);
    body = icmp_echo_body(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, 16'h0000, 16'h0000, 8'd64, 8'd8, 16'h0000,
                          16'h0000, zeros, 16'h0000);
    send_ping(finish_frame(body, 1'b0));
    expect_frame(expected_reply(icmp_echo_frame(HOST_MAC, BOARD_MAC, BOARD_IP, HOST_IP, 16'h0000, 16'h4000, 8'd64,
                                                8'd0, 16'h0000, 16'h0000, zeros, 16'hFFFF)),
                 "identifier, sequence and data of zeros answered with checksum 0x0000");

    $display("eth_port_tb: ICMP echo, one byte over the largest");
    send_ping(ping(planted("valid") ? 977 : 978, sequence_number));
    sequence_number++;
    echo_dropped++;
    frames_dropped++;
    expect_silence(12000, "echo request of 978 data bytes (1024-byte frame) not answered");
    expect_drop_counts("request over the limit counted in COUNT_ECHO_DROPPED and COUNT_DROPPED");

    $display("eth_port_tb: ICMP echo, bad checksum");
    send_ping(finish_frame(ping_body(100, sequence_number, 16'h0000, planted("valid") ? 16'h0000 : 16'h0001), 1'b0));
    sequence_number++;
    send_ping(padded(ping_body(7, sequence_number, 16'h0000, 16'h0100), 8'h00));
    sequence_number++;
    echo_dropped += 2;
    expect_silence(4000, "echo requests with a wrong ICMP checksum not answered");
    expect_drop_counts("two requests with a wrong checksum counted");

    $display("eth_port_tb: ICMP echo, fragments");
    send_ping(finish_frame(ping_body(200, sequence_number, planted("valid") ? 16'h4000 : 16'h2000, 16'h0000), 1'b0));
    sequence_number++;
    body = ping_body(200, sequence_number, 16'h00B9, 16'h0000);
    body[34] = 8'h55;
    send_ping(finish_frame(body, 1'b0));
    sequence_number++;
    echo_dropped += 2;
    expect_silence(4000, "first fragment and later fragment not answered");
    expect_drop_counts("two fragments counted, one of them with ICMP bytes that are not an echo request");

    $display("eth_port_tb: ICMP echo, frames ignored without a count");
    body = ping_body(20, sequence_number, 16'h0000, 16'h0000);
    body[34] = planted("valid") ? 8'd8 : 8'd13;
    icmp_checksum_again(body);
    send_ping(finish_frame(body, 1'b0));
    body = ping_body(20, sequence_number, 16'h0000, 16'h0000);
    body[35] = 8'd1;
    icmp_checksum_again(body);
    send_ping(finish_frame(body, 1'b0));
    send_ping(icmp_echo_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, 16'h0001, 16'h0000, 8'd64, 8'd0,
                              PING_IDENTIFIER, sequence_number, ping_data(20, sequence_number), 16'h0000));
    send_ping(icmp_echo_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP + 1, 16'h0002, 16'h0000, 8'd64, 8'd8,
                              PING_IDENTIFIER, sequence_number, ping_data(20, sequence_number), 16'h0000));
    send_frame(icmp_echo_frame(BOARD_MAC + 1, HOST_MAC, HOST_IP, BOARD_IP, 16'h0003, 16'h0000, 8'd64, 8'd8,
                               PING_IDENTIFIER, sequence_number, ping_data(20, sequence_number), 16'h0000));
    body = ping_body(20, sequence_number, 16'h0000, 16'h0000);
    body[25] = body[25] ^ 8'h01;
    send_ping(finish_frame(body, 1'b0));
    body = ping_body(20, sequence_number, 16'h0000, 16'h0000);
    body[17] = body[17] + 8'd1;
    ip_checksum_again(body);
    send_ping(finish_frame(body, 1'b0));
    body = ping_body(20, sequence_number, 16'h0000, 16'h0000);
    body[17] = 8'd27;
    ip_checksum_again(body);
    send_ping(finish_frame(body, 1'b0));
    expect_silence(4000, "timestamp request, code 1, echo reply, other IP, other MAC, bad IP checksum and bad lengths ignored");
    expect_drop_counts("ignored ICMP frames not counted");
    sequence_number++;

    $display("eth_port_tb: ICMP echo, back-to-back requests");
    send_ping(padded(ping_body(0, sequence_number, 16'h0000, 16'h0000), 8'h00));
    send_ping(padded(ping_body(0, sequence_number + 16'd1, 16'h0000, 16'h0000), 8'h00));
    expect_frame(pong(0, sequence_number), "first of two back-to-back smallest requests answered");
    expect_frame(pong(0, sequence_number + 16'd1), "second of two back-to-back smallest requests answered");
    sequence_number += 2;
    send_ping(ping(977, sequence_number));
    send_ping(ping(977, sequence_number + 16'd1));
    expect_frame(pong(977, sequence_number), "first of two back-to-back largest requests answered");
    expect_frame(pong(977, sequence_number + 16'd1), "second of two back-to-back largest requests answered");
    sequence_number += 2;

    // Both receive slots hold register requests, the first one for 2,700 cycles
    $display("eth_port_tb: ICMP echo while both receive slots wait");
    operations = {read_op(24'h004000), read_op(24'h004001), read_op(24'h004002)};
    answers = {answer(read_op(24'h004000) | 64'h4444_4000, 8'd0), answer(read_op(24'h004001) | 64'h4444_4001, 8'd0),
               answer(read_op(24'h004002) | 64'h4444_4002, 8'd0)};
    send_host(request_payload(16'd12, ping_register_sequence, operations));
    send_host(request_payload(16'd12, ping_register_sequence + 16'd1, {read_op(24'h000002)}));
    send_ping(ping(300, sequence_number));
    expect_frame(pong(300, sequence_number), "echo request answered while a long request executes and another waits");
    expect_frame(response_frame(16'd12, ping_register_sequence, answers), "long request answered after the echo");
    expect_frame(response_frame(16'd12, ping_register_sequence + 16'd1,
                                {answer(read_op(24'h000002) | 64'h3333_3333, 8'd0)}),
                 "waiting request answered in turn");
    ping_register_sequence += 2;
    sequence_number++;
    expect_drop_counts("nothing dropped while both slots waited");

    // After that RESPONSE the register kind was sent last, so the turn starts with echo
    $display("eth_port_tb: ICMP echo, readout first and the turn of the other kinds");
    for (int k = 0; k < 12; k++)
      push_payload(eth_pkg::READOUT_WORDS, 32'h2000_0000 + 32'(k) * 32'h0100_0000);
    repeat (150) @(posedge clk_eth);
    first = sequence_number;
    send_ping(padded(ping_body(0, first, 16'h0000, 16'h0000), 8'h00));
    send_ping(padded(ping_body(0, first + 16'd1, 16'h0000, 16'h0000), 8'h00));
    send_host(request_payload(16'd12, ping_register_sequence, {read_op(24'h000002)}));
    send_frame(arp_frame(1'b1, HOST_MAC, HOST_IP, 48'h0, BOARD_IP));
    frames_received++;
    if (!planted("valid"))
      send_ping(padded(ping_body(0, first + 16'd2, 16'h0000, 16'h0000), 8'h00));
    echo_dropped++;
    for (int k = 0; k < 12; k++)
      expect_frame(readout_frame(32'h2000_0000 + 32'(k) * 32'h0100_0000),
                   $sformatf("readout datagram %0d of 12 sent ahead of every reply", k + 1));
    readout_sent += 12;
    expect_frame(pong(0, first), "first echo reply after the readout, the turn after register");
    if (planted("order"))
      expect_frame(response_frame(16'd12, ping_register_sequence, {answer(read_op(24'h000002) | 64'h3333_3333, 8'd0)}),
                   "RESPONSE next in the turn");
    expect_frame(arp_frame(1'b0, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP), "ARP reply next in the turn");
    if (!planted("order"))
      expect_frame(response_frame(16'd12, ping_register_sequence, {answer(read_op(24'h000002) | 64'h3333_3333, 8'd0)}),
                   "RESPONSE next in the turn");
    expect_frame(pong(0, first + 16'd1), "second echo reply last");
    if (planted("valid"))
      send_ping(padded(ping_body(0, first + 16'd2, 16'h0000, 16'h0000), 8'h00));
    expect_silence(3000, "third echo request, which found both halves holding replies, not answered");
    ping_register_sequence++;
    sequence_number += 3;
    expect_drop_counts("echo request that found both halves full counted");

    $display("eth_port_tb: ICMP echo interleaved with register requests at line rate");
    for (int k = 0; k < 4; k++) begin
      send_ping(ping(200 + k, sequence_number + 16'(k)));
      if (k < 3)
        send_host(request_payload(16'd12, ping_register_sequence + 16'(k), {read_op(24'h000002)}));
      else begin
        send_frame(arp_frame(1'b1, HOST_MAC, HOST_IP, 48'h0, BOARD_IP));
        frames_received++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      mixed_frames.push_back(pong(200 + (planted("mixed") ? 3 - k : k), sequence_number + 16'(planted("mixed") ? 3 - k : k)));
      mixed_kinds.push_back(0);
      if (k < 3) begin
        mixed_frames.push_back(response_frame(16'd12, ping_register_sequence + 16'(k),
                                              {answer(read_op(24'h000002) | 64'h3333_3333, 8'd0)}));
        mixed_kinds.push_back(1);
      end
    end
    mixed_frames.push_back(arp_frame(1'b0, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP));
    mixed_kinds.push_back(2);
    expect_mixed("four echo requests between three register requests and an ARP request");
    ping_register_sequence += 3;
    sequence_number += 4;
    expect_drop_counts("no echo request dropped between register requests");
  endtask

  bytes_t saved_response;
  bytes_t frame_a;
  bytes_t held_duplicate;
  bit     preamble_ok;
  int     writes_before;

  // Protocol case 6. A restarted host sends 65,536 OPENs without a request, so issued
  // passes current and meets it again, and the board must skip it.
  task automatic open_wrap();
    logic [15:0] expected_session;
    int          wrong_replies;
    bytes_t      reply;
    bit          reply_preamble;

    $display("eth_port_tb: session 1 writes with sequence 0");
    open_session(16'd1000, 16'd1);
    operations = {write_op(24'h001007, 32'h0000_0001)};
    answers = {answer(operations[0], 8'd0)};
    writes_before = unit1_writes;
    request(16'd1, 16'd0, "session 1 sequence 0 executes");
    check(unit1_writes == writes_before + 1 && unit1_memory[7] == 32'h1, "session 1 wrote 1 once");

    $display("eth_port_tb: host restart, 65536 OPENs");
    expected_session = 16'd1;
    wrong_replies = 0;
    for (int n = 1; n <= 65536; n++) begin
      expected_session++;
      if (expected_session == 16'd1)
        expected_session++;
      send_host(register_header(8'h01, 16'h0, 16'(n)));
      receive_frame(reply, reply_preamble, 40000);
      if (!reply_preamble || reply != board_frame(register_header(8'h81, expected_session, 16'(n)))) begin
        wrong_replies++;
        if (wrong_replies <= 5)
          $display("  OPEN %0d: expected session %0d, received %s", n, expected_session, show(reply));
      end
      if (n % 8192 == 0) begin
        $display("[%0t] %0d OPENs, %0d wrong replies", $time, n, wrong_replies);
        $fflush();
      end
    end
    check(wrong_replies == 0, "every OPEN reply issues the next session and skips session 1");
    check(expected_session == 16'd2, "the last OPEN issues session 2");

    $display("eth_port_tb: write with sequence 0 in the wrapped session");
    operations = {write_op(24'h001007, 32'h0000_0002)};
    answers = {answer(operations[0], 8'd0)};
    writes_before = unit1_writes;
    request(expected_session, 16'd0, "sequence 0 of the new session is answered fresh");
    check(unit1_writes == writes_before + 1 && unit1_memory[7] == 32'h2, "sequence 0 of the new session wrote 2 once");
  endtask

  initial begin
    $display("eth_port_tb: start");
    repeat (20) @(posedge clk_eth);
    rst_eth = 1'b0;
    repeat (10) @(posedge clk_core);
    rst_core = 1'b0;

    $display("eth_port_tb: start-up hold");
    check(phy_rst_n == 1'b0, "PHY held in reset after the Ethernet reset");
    send_host(register_header(8'h01, 16'h0, 16'd40));
    requests_rejected++;
    expect_frame(reject_frame(16'h0, 16'd40, 8'd3), "OPEN during the start-up hold is rejected as restarting");
    repeat (STARTUP_CYCLES) @(posedge clk_eth);
    check(phy_rst_n == 1'b1, "PHY released after the start-up hold");
    if ($test$plusargs("open_wrap")) begin
      open_wrap();
      $finish;
      // Under Verilator the process runs on to its next wait after $finish
      wait (1'b0);
    end

    $display("eth_port_tb: ARP");
    send_frame(arp_frame(1'b1, HOST_MAC, HOST_IP, 48'h0, BOARD_IP));
    frames_received++;
    expect_frame(arp_frame(1'b0, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP), "ARP request for the board is answered");
    send_frame(arp_frame(1'b1, HOST_MAC, HOST_IP, 48'h0, BOARD_IP + 1));
    frames_received++;
    expect_silence(3000, "ARP request for another address is ignored");

    $display("eth_port_tb: sessions 1 to 5");
    operations = {read_op(24'h000002)};
    answers = {answer(read_op(24'h000002), 8'd0)};
    expect_reject(16'd0, 16'd0, 8'd2, "REQUEST before any OPEN is rejected as stale");
    for (int s = 1; s <= 5; s++)
      open_session(16'(100 + s), 16'(s));

    $display("eth_port_tb: session 5, sequence 7");
    operations = {write_op(24'h000002, 32'h1111_1111), read_op(24'h000002), write_op(24'h001003, 32'hA5A5_0005),
                  read_op(24'h001003), read_op(24'h000010)};
    answers = {answer(write_op(24'h000002, 32'h1111_1111), 8'd0), answer(read_op(24'h000002) | 64'h1111_1111, 8'd0),
               answer(write_op(24'h001003, 32'hA5A5_0005), 8'd0), answer(read_op(24'h001003) | 64'hA5A5_0005, 8'd0),
               answer(read_op(24'h000010) | 64'(frames_received + 1), 8'd0)};
    held_duplicate = host_frame(request_payload(16'd5, 16'd7, operations), 1'b0);
    writes_before = unit1_writes;
    request(16'd5, 16'd7, "session 5 sequence 7 executes");
    check(unit1_writes == writes_before + 1, "session 5 sequence 7 wrote unit 1 once");

    $display("eth_port_tb: host restart, session 6");
    open_session(16'd200, 16'd6);
    operations = {write_op(24'h000002, 32'h2222_2222), write_op(24'h001004, 32'h0000_0006),
                  read_op(24'h000010)};
    answers = {answer(write_op(24'h000002, 32'h2222_2222), 8'd0), answer(write_op(24'h001004, 32'h0000_0006), 8'd0),
               answer(read_op(24'h000010) | 64'(frames_received + 1), 8'd0)};
    writes_before = unit1_writes;
    request(16'd6, 16'd0, "session 6 sequence 0 executes after a restart");
    saved_response = response_frame(16'd6, 16'd0, answers);

    send_frame(held_duplicate);
    frames_received++;
    requests_rejected++;
    expect_frame(reject_frame(16'd5, 16'd7, 8'd2), "delayed session 5 duplicate is rejected as stale");

    send_host(request_payload(16'd6, 16'd0, operations));
    expect_frame(saved_response, "repeated session 6 request is answered from the cache");
    check(unit1_writes == writes_before + 1, "session 6 write executed exactly once");

    operations = {read_op(24'h000002), read_op(24'h001003)};
    answers = {answer(read_op(24'h000002) | 64'h2222_2222, 8'd0), answer(read_op(24'h001003) | 64'hA5A5_0005, 8'd0)};
    request(16'd6, 16'd1, "scratch reads 0x22222222 after the stale duplicate");
    expect_reject(16'd6, 16'd0, 8'd1, "sequence older than the last is rejected");

    $display("eth_port_tb: status codes and time-out");
    operations = {read_op(24'h002000), read_op(24'h007000), read_op(24'h0000FF), write_op(24'h000000, 32'h1),
                  read_op(24'h003000), read_op(24'h004010), read_op(24'h010002), 64'h0500_0002_0000_0000};
    answers = {answer(read_op(24'h002000), 8'd1), answer(read_op(24'h007000), 8'd2), answer(read_op(24'h0000FF), 8'd2),
               answer(write_op(24'h000000, 32'h0), 8'd2), answer(read_op(24'h003000), 8'd2),
               answer(read_op(24'h004010) | 64'h4444_4010, 8'd0), answer(read_op(24'h010002), 8'd2),
               answer(64'h0500_0002_0000_0000, 8'd2)};
    request(16'd6, 16'd2, "silent unit times out as in reset, others give their status");

    $display("eth_port_tb: serial arithmetic of sequence numbers");
    operations = {read_op(24'h000001)};
    answers = {answer(read_op(24'h000001) | 64'h0002_0005, 8'd0)};
    request(16'd6, 16'h8001, "sequence 0x8001 is newer than 2");
    request(16'd6, 16'h0000, "sequence 0 is newer than 0x8001");
    expect_reject(16'd6, 16'h8001, 8'd1, "sequence 0x8001 is older than 0 after the wrap");

    $display("eth_port_tb: unused sessions, then a new host with the old sequence");
    for (int s = 7; s <= 11; s++)
      open_session(16'(300 + s), 16'(s));
    open_session(16'd400, 16'd12);
    expect_reject(16'd11, 16'd5, 8'd2, "session issued before the latest is stale");
    operations = {write_op(24'h000002, 32'h3333_3333)};
    answers = {answer(write_op(24'h000002, 32'h3333_3333), 8'd0)};
    request(16'd12, 16'h0000, "new session executes with the old session's last sequence");

    $display("eth_port_tb: unit in reset");
    unit1_in_reset = 1'b1;
    writes_before = unit1_writes;
    operations = {write_op(24'h001005, 32'h0000_0009)};
    answers = {answer(write_op(24'h001005, 32'h0000_0009) & ~64'hFFFF_FFFF, 8'd1)};
    request(16'd12, 16'd1, "write to a unit in reset answers status 1");
    request(16'd12, 16'd1, "repeat of the in-reset write is answered from the cache");
    unit1_in_reset = 1'b0;
    answers = {answer(write_op(24'h001005, 32'h0000_0009), 8'd0)};
    request(16'd12, 16'd2, "write after the unit leaves reset executes");
    check(unit1_writes == writes_before + 1 && unit1_memory[5] == 32'h9, "only the third write took effect");

    $display("eth_port_tb: FCS error");
    send_frame(host_frame(request_payload(16'd12, 16'd3, operations), 1'b1));
    frames_fcs_errors++;
    expect_silence(4000, "frame with a bad FCS is not answered");

    $display("eth_port_tb: MDIO");
    operations = {write_op(24'h00000C, {5'd0, 1'b1, 5'd1, 5'd2, 16'd0})};
    answers = {answer(operations[0], 8'd0)};
    request(16'd12, 16'd3, "MDIO read started");
    repeat (64 * 66) @(posedge clk_eth);
    operations = {read_op(24'h00000D)};
    answers = {answer(read_op(24'h00000D) | 64'h1236, 8'd0)};
    request(16'd12, 16'd4, "MDIO read returns the PHY register");

    $display("eth_port_tb: readout");
    push_payload(eth_pkg::READOUT_WORDS, 32'h0100_0000);
    repeat (200) @(posedge clk_eth);
    readout_discarded++;
    operations = {write_op(24'h000006, 32'(DAQ_MAC[47:32])), write_op(24'h000007, DAQ_MAC[31:0]),
                  write_op(24'h000008, DAQ_IP), write_op(24'h000009, 32'(DAQ_PORT)),
                  write_op(24'h00000A, 32'h1)};
    answers = {};
    foreach (operations[i])
      answers.push_back(answer(operations[i], 8'd0));
    request(16'd12, 16'd5, "readout destination set and enabled");
    expect_silence(2000, "payload that arrived while readout was disabled is not sent");

    push_payload(eth_pkg::READOUT_WORDS, 32'h0200_0000);
    expect_frame(readout_frame(32'h0200_0000), "readout datagram sent byte for byte");
    readout_sent++;
    push_payload(eth_pkg::READOUT_WORDS - 1, 32'h0300_0000);
    readout_discarded++;
    push_payload(eth_pkg::READOUT_WORDS, 32'h0400_0000);
    expect_frame(readout_frame(32'h0400_0000), "short payload dropped, next payload sent");
    readout_sent++;
    expect_silence(2000, "no payload is sent twice");

    $display("eth_port_tb: readout against register traffic");
    push_payload(eth_pkg::READOUT_WORDS, 32'h0500_0000);
    push_payload(eth_pkg::READOUT_WORDS, 32'h0600_0000);
    push_payload(eth_pkg::READOUT_WORDS, 32'h0700_0000);
    operations = {read_op(24'h000002)};
    answers = {answer(read_op(24'h000002) | 64'h3333_3333, 8'd0)};
    fork
      send_host(request_payload(16'd12, 16'd6, operations));
      push_payload(eth_pkg::READOUT_WORDS, 32'h0800_0000);
    join
    begin
      bit seen [5];
      int response_position;
      response_position = -1;
      for (int n = 0; n < 5; n++) begin
        receive_frame(frame_a, preamble_ok, 40000);
        check(preamble_ok, $sformatf("frame %0d of the mixed burst arrived", n));
        for (int k = 0; k < 4; k++)
          if (frame_a == readout_frame(32'h0500_0000 + 32'(k) * 32'h0100_0000))
            seen[k] = 1'b1;
        if (frame_a == response_frame(16'd12, 16'd6, answers)) begin
          seen[4] = 1'b1;
          response_position = n;
        end
      end
      check(seen[0] && seen[1] && seen[2] && seen[3] && seen[4],
            "four datagrams and the response all sent, each once");
      check(response_position == 4, "response sent after every staged datagram");
    end
    readout_sent += 4;
    expect_silence(2000, "nothing else sent");

    $display("eth_port_tb: readout FIFO reset in the middle of a payload");
    push_payload(10, 32'h0900_0000, 1'b0);
    repeat (40) @(posedge clk_core);
    rst_core = 1'b1;
    repeat (10) @(posedge clk_core);
    rst_core = 1'b0;
    repeat (20) @(posedge clk_core);
    push_payload(eth_pkg::READOUT_WORDS, 32'h0A00_0000);
    push_payload(eth_pkg::READOUT_WORDS, 32'h0B00_0000);
    readout_discarded++;
    expect_frame(readout_frame(32'h0B00_0000), "after the reset the joined payload is dropped and the next one sent");
    readout_sent++;
    expect_silence(2000, "no part of the cut payload is sent");

    $display("eth_port_tb: largest request");
    operations = {};
    answers = {};
    for (int i = 0; i < 120; i++) begin
      operations.push_back(read_op(24'h000002));
      answers.push_back(answer(read_op(24'h000002) | 64'h3333_3333, 8'd0));
    end
    request(16'd12, 16'd7, "request of 120 operations answered in one 1450-byte response");
    operations.push_back(read_op(24'h000002));
    send_host(request_payload(16'd12, 16'd8, operations));
    frames_dropped++;
    expect_silence(6000, "request of 121 operations (1024 bytes) is dropped without an answer");

    icmp_echo_cases();

    check(host.shortest_gap >= 12, $sformatf("gap between transmitted frames at least 12 bytes (shortest %0d)",
                                           host.shortest_gap));

    $display("eth_port_tb: counters");
    operations = {read_op(24'h000010), read_op(24'h000011), read_op(24'h000012), read_op(24'h000013),
                  read_op(24'h000014), read_op(24'h000015), read_op(24'h000016), read_op(24'h000017)};
    answers = {answer(read_op(24'h000010) | 64'(frames_received + 1), 8'd0),
               answer(read_op(24'h000011) | 64'(frames_dropped), 8'd0),
               answer(read_op(24'h000012) | 64'(frames_fcs_errors), 8'd0),
               answer(read_op(24'h000013) | 64'(requests_rejected), 8'd0),
               answer(read_op(24'h000014) | 64'(readout_sent), 8'd0),
               answer(read_op(24'h000015) | 64'(readout_discarded), 8'd0),
               answer(read_op(24'h000016) | 64'h000C_000C, 8'd0),
               answer(read_op(24'h000017) | 64'h1, 8'd0)};
    operations.push_back(read_op(24'h000018));
    answers.push_back(answer(read_op(24'h000018) | 64'(echo_dropped), 8'd0));
    request(16'd12, ping_register_sequence, "counters match the traffic");
    ping_register_sequence++;

    $display("eth_port_tb: Ethernet reset in mid-request");
    operations = {read_op(24'h004000)};
    fork
      send_host(request_payload(16'd12, ping_register_sequence, operations));
      begin
        repeat (120) @(posedge clk_eth);
        reset_ethernet();
      end
    join
    frames_received = 1;
    frames_fcs_errors = 0;
    expect_silence(2000, "request cut by the reset gets no answer");
    send_frame(arp_frame(1'b1, HOST_MAC, HOST_IP, 48'h0, BOARD_IP));
    expect_frame(arp_frame(1'b0, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP), "ARP answered during the start-up hold");
    operations = {read_op(24'h000002)};
    expect_reject(16'd12, 16'd11, 8'd2, "old session is stale after the reset");
    repeat (STARTUP_CYCLES) @(posedge clk_eth);
    open_session(16'd500, 16'd1);
    answers = {answer(read_op(24'h000002), 8'd0)};
    request(16'd1, 16'd0, "scratch is back at its reset value");

    $display("eth_port_tb: skipped sequence numbers after a cached repeat");
    operations = {write_op(24'h000002, 32'h5CA7_0001), read_op(24'h000002)};
    answers = {answer(operations[0], 8'd0), answer(read_op(24'h000002) | 64'h5CA7_0001, 8'd0)};
    request(16'd1, 16'd1, "sequence 1 executes");
    request(16'd1, 16'd1, "repeat of sequence 1 is answered from the cache");
    writes_before = unit1_writes;
    operations = {write_op(24'h001006, 32'h0000_0004)};
    answers = {answer(operations[0], 8'd0)};
    request(16'd1, 16'd4, "sequence 4 after the repeat executes its own operation");
    check(unit1_writes == writes_before + 1 && unit1_memory[6] == 32'h4, "sequence 4 wrote unit 1 once");
    operations = {write_op(24'h001006, 32'h0000_0008)};
    send_host(request_payload(16'd1, 16'd4, operations));
    expect_frame(response_frame(16'd1, 16'd4, answers), "other operations under sequence 4 get the cached answer");
    check(unit1_writes == writes_before + 1 && unit1_memory[6] == 32'h4, "other operations under sequence 4 not executed");
    operations = {read_op(24'h000002), read_op(24'h001006)};
    answers = {answer(read_op(24'h000002) | 64'h5CA7_0001, 8'd0), answer(read_op(24'h001006) | 64'h4, 8'd0)};
    request(16'd1, 16'd9, "sequence 9 after sequence 4 executes");

    // A large reply is cut while a short one waits in the other half
    $display("eth_port_tb: Ethernet reset during an echo reply");
    send_ping(ping(978, 16'hE000));
    expect_silence(12000, "echo request over the limit not answered");
    operations = {read_op(24'h000018)};
    answers = {answer(read_op(24'h000018) | 64'h1, 8'd0)};
    request(16'd1, 16'd10, "COUNT_ECHO_DROPPED 1 before the reset");
    send_ping(ping(977, 16'hE001));
    send_ping(padded(ping_body(0, 16'hE002, 16'h0000, 16'h0000), 8'h00));
    repeat (250) @(posedge clk_eth);
    if (!planted("cut"))
      reset_ethernet();
    receive_frame(frame_a, preamble_ok, 2000);
    check(frame_a.size() > 0 && frame_a.size() < pong(977, 16'hE001).size(),
          $sformatf("reply in progress cut by the reset after %0d bytes", frame_a.size()));
    expect_silence(6000, "reply waiting in the other half not sent after the reset");
    repeat (STARTUP_CYCLES) @(posedge clk_eth);
    open_session(16'd600, 16'd1);
    answers = {answer(read_op(24'h000018), 8'd0)};
    request(16'd1, 16'd0, "COUNT_ECHO_DROPPED back at 0 after the reset");
    send_ping(ping(977, 16'hE003));
    expect_frame(pong(977, 16'hE003), "largest echo request answered after the reset");

    $display("eth_port_tb: access in the first cycle after a reset");
    reset_ethernet();
    send_frame(arp_frame(1'b1, HOST_MAC, HOST_IP, 48'h0, BOARD_IP));
    expect_frame(arp_frame(1'b0, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP),
                 "ARP starting with the reset release is answered");

    $finish;
  end

  // Overall time limit
  initial begin
    if ($test$plusargs("open_wrap"))
      #300ms;
    else
      #20ms;
    $display("eth_port_tb: time limit reached");
    failed++;
    $finish;
  end

  // Summary after the simulator's own end message
  final
    $display("%0d passed, %0d failed", passed, failed);

endmodule
