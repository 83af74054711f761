// Board register unit

module eth_regs (
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        rst_board,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  // Start from the reset values at configuration, because the board reset pin may stay
  // high from power-up
  /* verilator lint_off PROCASSINIT */
  output logic [47:0] board_mac = 48'h0200_4D52_0001,
  output logic [31:0] board_ip = 32'hC0A8_010A,
  output logic [47:0] readout_mac = '0,
  output logic [31:0] readout_ip = '0,
  output logic [15:0] readout_port = 16'h4D45,
  output logic        readout_enable = 1'b0,
  /* verilator lint_on PROCASSINIT */
  output logic        phy_reset,
  output logic        mdio_start,
  output logic        mdio_read,
  output logic [4:0]  mdio_phy,
  output logic [4:0]  mdio_register,
  output logic [15:0] mdio_write_data,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data,
  input  logic        count_received,
  input  logic        count_dropped,
  input  logic        count_fcs_error,
  input  logic        count_rejected,
  input  logic        count_readout_sent,
  input  logic        count_readout_discarded,
  input  logic        count_echo_dropped,
  input  logic [15:0] session_issued,
  input  logic [15:0] session_current,
  input  logic        session_current_valid,
  input  logic        restarting,
  input  logic        phy_in_reset
);

  localparam logic [31:0] FIRMWARE_ID      = 32'h4D45_5247;
  localparam logic [31:0] FIRMWARE_VERSION = 32'h0002_0005;

  // Error code in reg_rdata that the engine reports as bad address
  localparam logic [31:0] ERROR_BAD_ADDRESS = 32'd2;

  /* verilator lint_off PROCASSINIT */
  logic [31:0] scratch = '0;
  /* verilator lint_on PROCASSINIT */
  logic [31:0] mdio_command;
  logic [31:0] counters [7];
  logic [6:0]  count_events;

  assign count_events = {count_echo_dropped, count_readout_discarded, count_readout_sent, count_rejected,
                         count_fcs_error, count_dropped, count_received};

  assign mdio_read       = mdio_command[26];
  assign mdio_phy        = mdio_command[25:21];
  assign mdio_register   = mdio_command[20:16];
  assign mdio_write_data = mdio_command[15:0];

  // Count events
  always_ff @(posedge clk_eth) begin
    for (int i = 0; i < 7; i++) begin
      if (rst_eth)
        counters[i] <= '0;
      else if (count_events[i])
        counters[i] <= counters[i] + 1'b1;
    end
  end

  // Values for reading, by offset
  logic [31:0] read_value [25];
  logic [24:0] read_exists;
  logic [24:0] read_select;
  logic        read_pending;
  logic [31:0] read_data;

  assign read_exists = 25'h1FF_3FFF;

  assign read_value[0]  = FIRMWARE_ID;
  assign read_value[1]  = FIRMWARE_VERSION;
  assign read_value[2]  = scratch;
  assign read_value[3]  = {16'd0, board_mac[47:32]};
  assign read_value[4]  = board_mac[31:0];
  assign read_value[5]  = board_ip;
  assign read_value[6]  = {16'd0, readout_mac[47:32]};
  assign read_value[7]  = readout_mac[31:0];
  assign read_value[8]  = readout_ip;
  assign read_value[9]  = {16'd0, readout_port};
  assign read_value[10] = {31'd0, readout_enable};
  assign read_value[11] = {31'd0, phy_reset};
  assign read_value[12] = mdio_command;
  assign read_value[13] = {mdio_busy, 15'd0, mdio_read_data};
  assign read_value[14] = '0;
  assign read_value[15] = '0;
  assign read_value[16] = counters[0];
  assign read_value[17] = counters[1];
  assign read_value[18] = counters[2];
  assign read_value[19] = counters[3];
  assign read_value[20] = counters[4];
  assign read_value[21] = counters[5];
  assign read_value[22] = {session_issued, session_current};
  assign read_value[23] = {29'd0, phy_in_reset, restarting, session_current_valid};
  assign read_value[24] = counters[6];

  // Select within five groups of five offsets, then join the groups a cycle later
  logic [31:0] group_value [5];
  logic [31:0] group_data [5];

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      group_value[group] = '0;
      for (int i = 0; i < 5; i++)
        if (read_select[5 * group + i])
          group_value[group] = group_value[group] | read_value[5 * group + i];
    end
  end

  always_ff @(posedge clk_eth) begin
    for (int group = 0; group < 5; group++)
      group_data[group] <= group_value[group];
  end

  assign read_data = group_data[0] | group_data[1] | group_data[2] | group_data[3] | group_data[4];

  logic        reading;
  logic        bad_access;
  logic        answer_pending;
  logic [24:0] address_select;
  logic [12:2] write_select;

  // Decode the offset ahead of the strobe
  // The engine sets reg_addr one cycle before it raises reg_req, so the decode registered
  // here is ready in the cycle of the strobe.
  always_ff @(posedge clk_eth) begin
    for (int i = 0; i < 25; i++)
      address_select[i] <= read_exists[i] && reg_addr == 12'(i);
    for (int i = 2; i <= 12; i++)
      write_select[i] <= reg_addr == 12'(i);
  end

  // Write in the cycle of the request, answer two cycles later
  // The offset is judged in the cycle of the request, and the read value is selected
  // over the next two cycles, which keeps the wide read multiplexer in two short steps.
  always_ff @(posedge clk_eth) begin
    answer_pending <= read_pending;
    reg_ack        <= answer_pending;
    read_pending   <= 1'b0;
    mdio_start     <= 1'b0;
    if (answer_pending) begin
      reg_error <= bad_access;
      if (bad_access)
        reg_rdata <= ERROR_BAD_ADDRESS;
      else
        reg_rdata <= reading ? read_data : 32'd0;
    end
    if (rst_eth) begin
      reg_ack        <= 1'b0;
      answer_pending <= 1'b0;
      phy_reset      <= 1'b0;
      mdio_command   <= '0;
    end else if (reg_req) begin
      read_pending <= 1'b1;
      reading      <= !reg_write;
      read_select  <= address_select;
      bad_access   <= reg_write ? !(|write_select && !(write_select[12] && mdio_busy))
                                : (address_select == '0);
      if (reg_write) begin
        if (write_select[11])
          phy_reset <= reg_wdata[0];
        if (write_select[12] && !mdio_busy) begin
          mdio_command <= reg_wdata;
          mdio_start   <= 1'b1;
        end
      end
    end
  end

  // Register the write strobe of each setting
  // The write lands one cycle after the request, from one flip-flop per setting, so the
  // decode of the request never reaches the clock enables. reg_wdata is held until the
  // answer, and a request taken before an Ethernet reset still completes its write.
  logic [10:2] write_strobe;

  always_ff @(posedge clk_eth) begin
    for (int i = 2; i <= 10; i++)
      write_strobe[i] <= reg_req && reg_write && !rst_eth && write_select[i];
  end

  // Keep the addresses and the readout switch through an Ethernet reset alone, so that
  // readout resumes without the host. Only the board reset returns them to defaults.
  always_ff @(posedge clk_eth) begin
    if (rst_board) begin
      scratch        <= '0;
      board_mac      <= 48'h0200_4D52_0001;
      board_ip       <= 32'hC0A8_010A;
      readout_mac    <= '0;
      readout_ip     <= '0;
      readout_port   <= 16'h4D45;
      readout_enable <= 1'b0;
    end else begin
      if (write_strobe[2])
        scratch <= reg_wdata;
      if (write_strobe[3])
        board_mac[47:32] <= reg_wdata[15:0];
      if (write_strobe[4])
        board_mac[31:0] <= reg_wdata;
      if (write_strobe[5])
        board_ip <= reg_wdata;
      if (write_strobe[6])
        readout_mac[47:32] <= reg_wdata[15:0];
      if (write_strobe[7])
        readout_mac[31:0] <= reg_wdata;
      if (write_strobe[8])
        readout_ip <= reg_wdata;
      if (write_strobe[9])
        readout_port <= reg_wdata[15:0];
      if (write_strobe[10])
        readout_enable <= reg_wdata[0];
    end
  end

endmodule
