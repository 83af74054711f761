// Node receiver unit

module node_unit (
  input  logic        clk_node,
  input  logic        arst_node,
  input  logic [15:0] line,
  input  logic        clk_core,
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        rst_settings,

  // Register access, Ethernet clock. reg_ready is the status flag as the request saw it
  // where it entered the node's stages.
  input  logic        reg_select,
  input  logic        reg_ready,
  input  logic        reg_write,
  input  logic [11:0] reg_offset,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic        status_ready,

  // Aligner side, core clock
  input  logic [4:0]  word_rd_addr,
  output logic [31:0] word_rd_data,
  input  logic        tag_rd_addr,
  output logic [14:0] tag_rd_data,
  input  logic [10:0] playback_rd_addr,
  output logic [31:0] playback_rd_data,
  output logic        locked_core,
  output logic [4:0]  written_gray_core
);

  localparam int SETTINGS_BITS = 133;
  localparam int STATUS_BITS   = 184;

  // Error answers for the register engine
  localparam logic [31:0] ANSWER_IN_RESET = 32'd1;
  localparam logic [31:0] ANSWER_REFUSED  = 32'd2;

  typedef enum logic [3:0] {
    IDLE, DECODE, SELECT, JUDGE, EXECUTE, COMMAND_WAIT, SPY_READ, SPY_FETCH, RESPOND
  } access_t;

  // Node domain
  // The lock flag register takes the node reset asynchronously
  /* verilator lint_off SYNCASYNCNET */
  logic        rst_node;
  /* verilator lint_on SYNCASYNCNET */
  logic [SETTINGS_BITS-1:0] settings_node;
  logic [SETTINGS_BITS-1:0] settings_held;
  logic        settings_node_valid;
  logic        settings_seen;
  logic [15:0] rise_bits;
  logic [15:0] fall_bits;
  logic        delays_ready;
  logic        clear_node;
  logic        arm_node;
  logic        spy_write;
  logic [10:0] spy_address;
  logic [31:0] spy_word;
  logic [1:0]  spy_state;
  logic [1:0]  spy_arm_count;
  logic [10:0] spy_trigger_address;
  logic        locked;
  logic        locked_node;
  logic [1:0]  state_code;
  logic [4:0]  offset;
  logic [4:0]  written_gray;
  logic [31:0] frame_count;
  logic [31:0] crc_error_count;
  logic [31:0] bcn_error_count;
  logic [31:0] lock_count;
  logic [31:0] lock_loss_count;
  logic [STATUS_BITS-1:0] status_node;

  // Ethernet domain. The master copy starts from its reset values at configuration,
  // because the board reset pin may stay high from power-up.
  /* verilator lint_off PROCASSINIT */
  logic [15:0][6:0] delay = '0;
  logic [3:0]  lock_frames = 4'd4;
  logic [3:0]  unlock_failures = 4'd4;
  logic [1:0]  spy_mode = '0;
  logic [10:0] spy_post = 11'd1024;
  logic [10:0] spy_read_address = '0;
  logic [10:0] playback_address = '0;
  /* verilator lint_on PROCASSINIT */
  logic [111:0] delay_vector;
  logic [SETTINGS_BITS-1:0] settings_eth;
  logic [STATUS_BITS-1:0] status_eth;
  logic        status_valid;
  logic        command_ready;
  logic        clear_request;
  logic        arm_request;
  logic        clear_busy;
  logic        arm_busy;
  logic        pending_clear;
  logic        pending_arm;
  logic [6:0]  wait_count;
  logic [1:0]  arm_issued;
  logic        arm_resync;
  logic        spy_busy;
  logic [31:0] spy_rd_data;
  logic [31:0] spy_data;
  logic        playback_write;
  access_t     access;
  logic        respond;
  logic        request_write;
  logic [11:0] request_offset;
  logic [31:0] request_data;
  logic        answer_error;
  logic [31:0] answer_data;
  logic [31:0] status_read_low;
  logic [31:0] status_read_high;
  logic [31:0] status_low_held;
  logic [31:0] status_high_held;
  logic [31:0] read_value_held;
  logic        answer_in_reset;
  logic        answer_refused;
  logic        start_spy_read;
  logic        start_command;
  logic [6:0]  delay_read;
  logic [6:0]  delay_pick;
  logic [15:0] offset_select;
  logic        base_page;
  logic        read_known;
  logic        write_known;
  logic        read_known_seen;
  logic        write_known_seen;
  logic        delay_page;
  logic        status_ok;
  logic        request_ready;
  logic        spy_busy_seen;
  logic        select_command;
  logic        select_spy_data;
  logic        write_control;
  logic        write_spy_control;
  logic        write_spy_address;
  logic        write_playback_address;
  logic        write_delay;

  // Node domain reset, released in the node clock
  reset_sync u_node_reset (.clk(clk_node), .arst(arst_node), .rst(rst_node));

  // Settings into the node domain. The source side follows the master copy's own reset,
  // so an Ethernet reset alone never interrupts the crossing or re-applies a default.
  cdc_bus #(.WIDTH(SETTINGS_BITS)) u_settings (
    .src_clk(clk_eth), .src_rst(rst_settings), .src_data(settings_eth),
    .dst_clk(clk_node), .dst_rst(rst_node), .dst_data(settings_node), .dst_valid(settings_node_valid)
  );

  always_ff @(posedge clk_node) begin
    if (settings_node_valid)
      settings_held <= settings_node;
    if (rst_node)
      settings_seen <= 1'b0;
    else if (settings_node_valid)
      settings_seen <= 1'b1;
  end

  cdc_pulse u_clear (
    .src_clk(clk_eth), .src_rst(rst_eth), .src_pulse(clear_request), .src_busy(clear_busy),
    .dst_clk(clk_node), .dst_rst(rst_node), .dst_pulse(clear_node)
  );

  cdc_pulse u_arm (
    .src_clk(clk_eth), .src_rst(rst_eth), .src_pulse(arm_request), .src_busy(arm_busy),
    .dst_clk(clk_node), .dst_rst(rst_node), .dst_pulse(arm_node)
  );

  // Capture and receiver
  node_capture u_capture (
    .clk(clk_node), .rst(rst_node), .line(line),
    .settings_valid(settings_seen), .delay_target(settings_held[111:0]),
    .rise_bits(rise_bits), .fall_bits(fall_bits), .delays_ready(delays_ready)
  );

  node_receiver u_receiver (
    .clk(clk_node), .rst(rst_node), .enable(delays_ready),
    .rise_bits(rise_bits), .fall_bits(fall_bits),
    .lock_frames(settings_held[115:112]), .unlock_failures(settings_held[119:116]),
    .clear_counters(clear_node),
    .spy_arm(arm_node), .spy_mode(settings_held[121:120]), .spy_post(settings_held[132:122]),
    .spy_write(spy_write), .spy_address(spy_address), .spy_word(spy_word),
    .spy_state(spy_state), .spy_arm_count(spy_arm_count), .spy_trigger_address(spy_trigger_address),
    .rd_clk(clk_core), .word_rd_addr(word_rd_addr), .word_rd_data(word_rd_data),
    .tag_rd_addr(tag_rd_addr), .tag_rd_data(tag_rd_data),
    .locked(locked), .state_code(state_code), .offset(offset), .written_gray(written_gray),
    .frame_count(frame_count), .crc_error_count(crc_error_count),
    .bcn_error_count(bcn_error_count), .lock_count(lock_count), .lock_loss_count(lock_loss_count)
  );

  // Status back to the Ethernet domain
  assign status_node = {spy_trigger_address, spy_arm_count, spy_state, offset, delays_ready, locked,
                        state_code, lock_loss_count, lock_count, bcn_error_count, crc_error_count,
                        frame_count};

  cdc_bus #(.WIDTH(STATUS_BITS)) u_status (
    .src_clk(clk_node), .src_rst(rst_node), .src_data(status_node),
    .dst_clk(clk_eth), .dst_rst(rst_eth), .dst_data(status_eth), .dst_valid(status_valid)
  );

  assign status_ready = status_valid;

  // Lock flag and write position into the core domain
  // The flag is cleared asynchronously by the node reset, so that it drops even when the
  // node clock has stopped, and the synchronizer then starts from a node register.
  always_ff @(posedge clk_node or posedge rst_node) begin
    if (rst_node)
      locked_node <= 1'b0;
    else
      locked_node <= locked;
  end

  sync_bit u_lock_sync (.clk(clk_core), .d(locked_node), .q(locked_core));
  sync_bit #(.WIDTH(5)) u_gray_sync (.clk(clk_core), .d(written_gray), .q(written_gray_core));

  // Spy memory, read by the host
  ram_sdp #(.WIDTH(32), .DEPTH_LOG2(11), .OUTPUT_REG(1'b1)) u_spy (
    .wr_clk(clk_node), .wr_en(spy_write), .wr_addr(spy_address), .wr_data(spy_word),
    .rd_clk(clk_eth), .rd_en(1'b1), .rd_addr(spy_read_address), .rd_data(spy_rd_data)
  );

  // Playback memory, written by the host and read by the aligner
  ram_sdp #(.WIDTH(32), .DEPTH_LOG2(11)) u_playback (
    .wr_clk(clk_eth), .wr_en(playback_write), .wr_addr(playback_address), .wr_data(request_data),
    .rd_clk(clk_core), .rd_en(1'b1), .rd_addr(playback_rd_addr), .rd_data(playback_rd_data)
  );

  // Master copy of the settings
  for (genvar l = 0; l < 16; l++) begin : g_delay
    assign delay_vector[7*l +: 7] = delay[l];
  end

  assign settings_eth = {spy_post, spy_mode, unlock_failures, lock_frames, delay_vector};

  // Spy memory is refused to the host from arming to the end of the capture
  assign spy_busy = arm_issued != status_eth[172:171] || status_eth[170:169] == 2'd1
                    || status_eth[170:169] == 2'd2;

  // Select the read values by one-hot offset, in two halves
  always_comb begin
    status_read_low = '0;
    if (offset_select[0])  status_read_low |= {24'd0, unlock_failures, lock_frames};
    if (offset_select[1])  status_read_low |= {23'd0, status_eth[168:160]};
    if (offset_select[2])  status_read_low |= status_eth[31:0];
    if (offset_select[3])  status_read_low |= status_eth[63:32];
    if (offset_select[4])  status_read_low |= status_eth[95:64];
    if (offset_select[5])  status_read_low |= status_eth[127:96];
  end

  always_comb begin
    status_read_high = '0;
    if (offset_select[6])  status_read_high |= status_eth[159:128];
    if (offset_select[8])  status_read_high |= {5'd0, spy_post, 14'd0, spy_mode};
    if (offset_select[9])  status_read_high |= {5'd0, status_eth[183:173], 14'd0, status_eth[170:169]};
    if (offset_select[10]) status_read_high |= {21'd0, spy_read_address};
    if (offset_select[12]) status_read_high |= {21'd0, playback_address};
  end

  always_comb begin
    delay_pick = '0;
    for (int l = 0; l < 16; l++)
      if (offset_select[l])
        delay_pick |= delay[l];
  end

  assign read_known  = delay_page || (base_page && (offset_select & 16'h177F) != 16'd0);
  assign write_known = delay_page || (base_page && (offset_select & 16'h3581) != 16'd0);

  // Issue both commands in the same cycle, so that neither is sent twice. The ready flag
  // is registered, so the busy flags it saw are a cycle old. Only this unit raises them,
  // and a reset that raises them in that cycle also drops the pulse in the crossing.
  always_ff @(posedge clk_eth) begin
    if (rst_eth)
      command_ready <= 1'b0;
    else
      command_ready <= access == COMMAND_WAIT && wait_count[6] && !command_ready
                       && !(pending_clear && clear_busy) && !(pending_arm && arm_busy);
  end

  assign clear_request = command_ready && status_valid && pending_clear;
  assign arm_request   = command_ready && status_valid && pending_arm;

  // Register the spy word beside the block RAM. With the output register the word
  // for an address is in spy_data three cycles after the address, which the access
  // states leave between a new address and SPY_FETCH.
  always_ff @(posedge clk_eth)
    spy_data <= spy_rd_data;

  // Drive the answer from its own flag. It takes no reset, because respond is reset and
  // the answer register is placed towards the merge, far from the reset synchronizer.
  always_ff @(posedge clk_eth) begin
    reg_ack   <= respond;
    reg_error <= respond && answer_error;
    reg_rdata <= respond ? answer_data : 32'd0;
  end

  // Master copy of the settings. Only rst_settings clears it, which a board reset
  // asserts and an Ethernet reset alone does not. The strobes are cleared by rst_eth,
  // so no write reaches the copy while the Ethernet domain is in reset.
  always_ff @(posedge clk_eth) begin
    if (rst_settings) begin
      lock_frames      <= 4'd4;
      unlock_failures  <= 4'd4;
      spy_mode         <= '0;
      spy_post         <= 11'd1024;
      spy_read_address <= '0;
      playback_address <= '0;
      for (int l = 0; l < 16; l++)
        delay[l] <= '0;
    end else begin
      if (write_control) begin
        lock_frames     <= request_data[3:0];
        unlock_failures <= request_data[7:4];
      end
      if (write_spy_control) begin
        spy_mode <= request_data[1:0];
        spy_post <= request_data[26:16];
      end
      if (write_spy_address)
        spy_read_address <= request_data[10:0];
      else if (access == SPY_FETCH)
        spy_read_address <= spy_read_address + 1'b1;
      if (write_playback_address)
        playback_address <= request_data[10:0];
      else if (playback_write)
        playback_address <= playback_address + 1'b1;
      for (int l = 0; l < 16; l++)
        if (write_delay && offset_select[l])
          delay[l] <= request_data[6:0];
    end
  end

  // Register access
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      access                  <= IDLE;
      respond                 <= 1'b0;
      playback_write          <= 1'b0;
      pending_clear           <= 1'b0;
      pending_arm             <= 1'b0;
      wait_count              <= '0;
      arm_issued              <= '0;
      arm_resync              <= 1'b1;
      answer_error            <= 1'b0;
      answer_data             <= '0;
      request_write           <= 1'b0;
      request_offset          <= '0;
      request_data            <= '0;
      status_low_held         <= '0;
      status_high_held        <= '0;
      read_value_held         <= '0;
      answer_in_reset         <= 1'b0;
      answer_refused          <= 1'b0;
      start_spy_read          <= 1'b0;
      start_command           <= 1'b0;
      delay_read              <= '0;
      delay_page              <= 1'b0;
      base_page               <= 1'b0;
      offset_select           <= '0;
      read_known_seen         <= 1'b0;
      write_known_seen        <= 1'b0;
      status_ok               <= 1'b0;
      request_ready           <= 1'b0;
      spy_busy_seen           <= 1'b0;
      select_command          <= 1'b0;
      select_spy_data         <= 1'b0;
      write_control           <= 1'b0;
      write_spy_control       <= 1'b0;
      write_spy_address       <= 1'b0;
      write_playback_address  <= 1'b0;
      write_delay             <= 1'b0;
    end else begin
      playback_write         <= 1'b0;
      write_control          <= 1'b0;
      write_spy_control      <= 1'b0;
      write_spy_address      <= 1'b0;
      write_playback_address <= 1'b0;
      write_delay            <= 1'b0;
      respond                <= 1'b0;
      // Take the node's arm count from the first status copy after a reset of either side,
      // because an Ethernet reset alone leaves the node's count as it was
      if (!status_valid) begin
        arm_resync <= 1'b1;
      end else if (arm_resync) begin
        arm_resync <= 1'b0;
        arm_issued <= status_eth[172:171];
      end

      case (access)
        // Take the bus in every idle cycle, so that the select drives no enable
        IDLE: begin
          request_write  <= reg_write;
          request_offset <= reg_offset;
          request_data   <= reg_wdata;
          request_ready  <= reg_ready;
          if (reg_select)
            access <= DECODE;
        end

        // Decode the page and the offset
        DECODE: begin
          base_page     <= request_offset[11:4] == 8'h00;
          delay_page    <= request_offset[11:4] == 8'h01;
          offset_select <= 16'd1 << request_offset[3:0];
          status_ok     <= status_valid && request_ready;
          spy_busy_seen <= spy_busy;
          access        <= SELECT;
        end

        // Select the register and raise the write strobe
        SELECT: begin
          status_low_held        <= status_read_low;
          status_high_held       <= status_read_high;
          delay_read             <= delay_pick;
          read_known_seen        <= read_known;
          write_known_seen       <= write_known;
          select_command         <= base_page && offset_select[7];
          select_spy_data        <= base_page && offset_select[11];
          write_control          <= request_write && status_ok && base_page && offset_select[0];
          write_spy_control      <= request_write && status_ok && base_page && offset_select[8];
          write_spy_address      <= request_write && status_ok && base_page && offset_select[10];
          write_playback_address <= request_write && status_ok && base_page && offset_select[12];
          playback_write         <= request_write && status_ok && base_page && offset_select[13];
          write_delay            <= request_write && status_ok && delay_page;
          access                 <= JUDGE;
        end

        // Judge the access and form the read value
        JUDGE: begin
          answer_in_reset <= !status_ok;
          answer_refused  <= status_ok && (request_write ? !write_known_seen
                                           : select_spy_data ? spy_busy_seen : !read_known_seen);
          start_spy_read  <= status_ok && !request_write && select_spy_data && !spy_busy_seen;
          start_command   <= status_ok && request_write && write_known_seen && select_command;
          if (request_write)
            read_value_held <= '0;
          else if (delay_page)
            read_value_held <= {25'd0, delay_read};
          else
            read_value_held <= status_low_held | status_high_held;
          access <= EXECUTE;
        end

        // Answer the access
        EXECUTE: begin
          answer_error <= answer_in_reset || answer_refused;
          if (answer_in_reset)
            answer_data <= ANSWER_IN_RESET;
          else if (answer_refused)
            answer_data <= ANSWER_REFUSED;
          else
            answer_data <= read_value_held;
          if (start_spy_read) begin
            access <= SPY_READ;
          end else if (start_command) begin
            pending_clear <= request_data[0];
            pending_arm   <= request_data[1];
            wait_count    <= '0;
            access        <= COMMAND_WAIT;
          end else begin
            access  <= RESPOND;
            respond <= 1'b1;
          end
        end

        // Issue commands only after the settings have crossed at least twice, so that an
        // arm never meets the spy mode written just before it.
        COMMAND_WAIT: begin
          if (!status_valid) begin
            answer_error <= 1'b1;
            answer_data  <= ANSWER_IN_RESET;
            access       <= RESPOND;
            respond      <= 1'b1;
          end else if (command_ready) begin
            if (pending_arm)
              arm_issued <= arm_issued + 1'b1;
            access  <= RESPOND;
            respond <= 1'b1;
          end else if (!wait_count[6]) begin
            wait_count <= wait_count + 1'b1;
          end
        end

        SPY_READ: access <= SPY_FETCH;

        SPY_FETCH: begin
          answer_data <= spy_data;
          access      <= RESPOND;
          respond     <= 1'b1;
        end

        default: access <= IDLE;
      endcase
    end
  end

endmodule
