// Node receiver unit

module node_unit (
  input  logic        clk_node,
  input  logic        arst_node,
  input  logic [15:0] line,
  input  logic        clk_core,
  input  logic        clk_eth,
  input  logic        rst_eth,

  // Register access, Ethernet clock
  input  logic        reg_select,
  input  logic        reg_write,
  input  logic [11:0] reg_offset,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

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

  typedef enum logic [2:0] {IDLE, DECODE, SELECT, EXECUTE, COMMAND_WAIT, SPY_READ, SPY_FETCH, RESPOND} access_t;

  // Node domain
  logic        rst_node;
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
  logic [1:0]  state_code;
  logic [4:0]  offset;
  logic [4:0]  written_gray;
  logic [31:0] frame_count;
  logic [31:0] crc_error_count;
  logic [31:0] bcn_error_count;
  logic [31:0] lock_count;
  logic [31:0] lock_loss_count;
  logic [STATUS_BITS-1:0] status_node;

  // Ethernet domain
  logic [6:0]  delay [16];
  logic [3:0]  lock_frames;
  logic [3:0]  unlock_failures;
  logic [1:0]  spy_mode;
  logic [10:0] spy_post;
  logic [10:0] spy_read_address;
  logic [10:0] playback_address;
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
  logic [5:0]  wait_count;
  logic [1:0]  arm_issued;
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
  logic [31:0] read_value;
  logic [31:0] status_read;
  logic [31:0] status_read_held;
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

  // Settings into the node domain. Keep the last complete copy, so that an Ethernet
  // reset alone leaves the receiver running on its old settings.
  cdc_bus #(.WIDTH(SETTINGS_BITS)) u_settings (
    .src_clk(clk_eth), .src_rst(rst_eth), .src_data(settings_eth),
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

  // Lock flag and write position into the core domain
  sync_bit u_lock_sync (.clk(clk_core), .d(locked & ~rst_node), .q(locked_core));
  sync_bit #(.WIDTH(5)) u_gray_sync (.clk(clk_core), .d(written_gray), .q(written_gray_core));

  // Spy memory, read by the host
  ram_sdp #(.WIDTH(32), .DEPTH_LOG2(11)) u_spy (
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

  // Select the read values by one-hot offset
  always_comb begin
    status_read = '0;
    if (offset_select[0])  status_read |= {24'd0, unlock_failures, lock_frames};
    if (offset_select[1])  status_read |= {23'd0, status_eth[168:160]};
    if (offset_select[2])  status_read |= status_eth[31:0];
    if (offset_select[3])  status_read |= status_eth[63:32];
    if (offset_select[4])  status_read |= status_eth[95:64];
    if (offset_select[5])  status_read |= status_eth[127:96];
    if (offset_select[6])  status_read |= status_eth[159:128];
    if (offset_select[8])  status_read |= {5'd0, spy_post, 14'd0, spy_mode};
    if (offset_select[9])  status_read |= {5'd0, status_eth[183:173], 14'd0, status_eth[170:169]};
    if (offset_select[10]) status_read |= {21'd0, spy_read_address};
    if (offset_select[12]) status_read |= {21'd0, playback_address};
  end

  always_comb begin
    delay_pick = '0;
    for (int l = 0; l < 16; l++)
      if (offset_select[l])
        delay_pick |= delay[l];
  end

  assign read_known  = delay_page || (base_page && (offset_select & 16'h177F) != 16'd0);
  assign write_known = delay_page || (base_page && (offset_select & 16'h3581) != 16'd0);
  assign read_value = delay_page ? {25'd0, delay_read} : status_read_held;

  // Issue both commands in the same cycle, so that neither is sent twice
  assign command_ready = access == COMMAND_WAIT && wait_count == 6'd63 && status_valid
                         && !(pending_clear && clear_busy) && !(pending_arm && arm_busy);
  assign clear_request = command_ready && pending_clear;
  assign arm_request   = command_ready && pending_arm;

  // Register the spy word alone, because the block RAM leaves no time for logic in
  // the Ethernet clock
  always_ff @(posedge clk_eth)
    spy_data <= spy_rd_data;

  // Drive the answer from its own flag
  always_ff @(posedge clk_eth) begin
    reg_ack   <= respond;
    reg_error <= respond && answer_error;
    reg_rdata <= respond ? answer_data : 32'd0;
    if (rst_eth) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // Register access
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      access                  <= IDLE;
      respond                 <= 1'b0;
      lock_frames             <= 4'd4;
      unlock_failures         <= 4'd4;
      spy_mode                <= '0;
      spy_post                <= 11'd1024;
      spy_read_address        <= '0;
      playback_address        <= '0;
      playback_write          <= 1'b0;
      pending_clear           <= 1'b0;
      pending_arm             <= 1'b0;
      wait_count              <= '0;
      arm_issued              <= '0;
      answer_error            <= 1'b0;
      answer_data             <= '0;
      request_write           <= 1'b0;
      request_offset          <= '0;
      request_data            <= '0;
      status_read_held        <= '0;
      delay_read              <= '0;
      delay_page              <= 1'b0;
      base_page               <= 1'b0;
      offset_select           <= '0;
      read_known_seen         <= 1'b0;
      write_known_seen        <= 1'b0;
      status_ok               <= 1'b0;
      spy_busy_seen           <= 1'b0;
      select_command          <= 1'b0;
      select_spy_data         <= 1'b0;
      write_control           <= 1'b0;
      write_spy_control       <= 1'b0;
      write_spy_address       <= 1'b0;
      write_playback_address  <= 1'b0;
      write_delay             <= 1'b0;
      for (int l = 0; l < 16; l++)
        delay[l] <= '0;
    end else begin
      playback_write         <= 1'b0;
      write_control          <= 1'b0;
      write_spy_control      <= 1'b0;
      write_spy_address      <= 1'b0;
      write_playback_address <= 1'b0;
      write_delay            <= 1'b0;
      respond                <= 1'b0;
      if (!status_valid)
        arm_issued <= '0;

      // Carry out the plain writes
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
      if (write_playback_address)
        playback_address <= request_data[10:0];
      if (playback_write)
        playback_address <= playback_address + 1'b1;
      for (int l = 0; l < 16; l++)
        if (write_delay && offset_select[l])
          delay[l] <= request_data[6:0];

      case (access)
        IDLE: if (reg_select) begin
          request_write  <= reg_write;
          request_offset <= reg_offset;
          request_data   <= reg_wdata;
          access         <= DECODE;
        end

        // Decode the page and the offset
        DECODE: begin
          base_page     <= request_offset[11:4] == 8'h00;
          delay_page    <= request_offset[11:4] == 8'h01;
          offset_select <= 16'd1 << request_offset[3:0];
          status_ok     <= status_valid;
          spy_busy_seen <= spy_busy;
          access        <= SELECT;
        end

        // Select the register and raise the write strobe
        SELECT: begin
          status_read_held       <= status_read;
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
          access                 <= EXECUTE;
        end

        // Answer the access
        EXECUTE: begin
          access       <= RESPOND;
          respond      <= 1'b1;
          answer_error <= 1'b0;
          answer_data  <= '0;
          if (!status_ok) begin
            answer_error <= 1'b1;
            answer_data  <= ANSWER_IN_RESET;
          end else if (!request_write) begin
            if (select_spy_data) begin
              if (spy_busy_seen) begin
                answer_error <= 1'b1;
                answer_data  <= ANSWER_REFUSED;
              end else begin
                access  <= SPY_READ;
                respond <= 1'b0;
              end
            end else if (!read_known_seen) begin
              answer_error <= 1'b1;
              answer_data  <= ANSWER_REFUSED;
            end else begin
              answer_data <= read_value;
            end
          end else if (!write_known_seen) begin
            answer_error <= 1'b1;
            answer_data  <= ANSWER_REFUSED;
          end else if (select_command) begin
            pending_clear <= request_data[0];
            pending_arm   <= request_data[1];
            wait_count    <= '0;
            access        <= COMMAND_WAIT;
            respond       <= 1'b0;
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
          end else if (wait_count != 6'd63) begin
            wait_count <= wait_count + 1'b1;
          end else if (command_ready) begin
            if (pending_arm)
              arm_issued <= arm_issued + 1'b1;
            access  <= RESPOND;
            respond <= 1'b1;
          end
        end

        SPY_READ: access <= SPY_FETCH;

        SPY_FETCH: begin
          answer_data      <= spy_data;
          spy_read_address <= spy_read_address + 1'b1;
          access           <= RESPOND;
          respond          <= 1'b1;
        end

        default: access <= IDLE;
      endcase
    end
  end

endmodule
