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

  typedef enum logic [2:0] {IDLE, DECODE, COMMAND_WAIT, SPY_READ, SPY_FETCH, RESPOND} access_t;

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
  logic        playback_write;
  access_t     access;
  logic        request_write;
  logic [11:0] request_offset;
  logic [31:0] request_data;
  logic        answer_error;
  logic [31:0] answer_data;
  logic [31:0] read_value;
  logic        read_known;
  logic        write_known;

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

  // Register decode
  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (request_offset)
      12'h000: read_value = {24'd0, unlock_failures, lock_frames};
      12'h001: read_value = {23'd0, status_eth[168:160]};
      12'h002: read_value = status_eth[31:0];
      12'h003: read_value = status_eth[63:32];
      12'h004: read_value = status_eth[95:64];
      12'h005: read_value = status_eth[127:96];
      12'h006: read_value = status_eth[159:128];
      12'h008: read_value = {5'd0, spy_post, 14'd0, spy_mode};
      12'h009: read_value = {5'd0, status_eth[183:173], 14'd0, status_eth[170:169]};
      12'h00A: read_value = {21'd0, spy_read_address};
      12'h00C: read_value = {21'd0, playback_address};
      default: begin
        if (request_offset[11:4] == 8'h01)
          read_value = {25'd0, delay[request_offset[3:0]]};
        else
          read_known = 1'b0;
      end
    endcase
  end

  assign write_known = request_offset == 12'h000 || request_offset == 12'h007
                       || request_offset == 12'h008 || request_offset == 12'h00A
                       || request_offset == 12'h00C || request_offset == 12'h00D
                       || request_offset[11:4] == 8'h01;

  // Issue both commands in the same cycle, so that neither is sent twice
  assign command_ready  = access == COMMAND_WAIT && wait_count == 6'd63 && status_valid
                          && !(pending_clear && clear_busy) && !(pending_arm && arm_busy);
  assign clear_request  = command_ready && pending_clear;
  assign arm_request    = command_ready && pending_arm;
  assign playback_write = access == DECODE && request_write && request_offset == 12'h00D
                          && status_valid;

  // Register access
  always_ff @(posedge clk_eth) begin
    reg_ack   <= 1'b0;
    reg_error <= 1'b0;
    reg_rdata <= '0;
    if (rst_eth) begin
      access           <= IDLE;
      lock_frames      <= 4'd4;
      unlock_failures  <= 4'd4;
      spy_mode         <= '0;
      spy_post         <= 11'd1024;
      spy_read_address <= '0;
      playback_address <= '0;
      pending_clear    <= 1'b0;
      pending_arm      <= 1'b0;
      wait_count       <= '0;
      arm_issued       <= '0;
      answer_error     <= 1'b0;
      answer_data      <= '0;
      request_write    <= 1'b0;
      request_offset   <= '0;
      request_data     <= '0;
      for (int l = 0; l < 16; l++)
        delay[l] <= '0;
    end else begin
      if (!status_valid)
        arm_issued <= '0;

      case (access)
        IDLE: if (reg_select) begin
          request_write  <= reg_write;
          request_offset <= reg_offset;
          request_data   <= reg_wdata;
          access         <= DECODE;
        end

        DECODE: begin
          access       <= RESPOND;
          answer_error <= 1'b0;
          answer_data  <= '0;
          if (!status_valid) begin
            answer_error <= 1'b1;
          end else if (!request_write) begin
            if (request_offset == 12'h00B) begin
              if (spy_busy)
                answer_error <= 1'b1;
              else
                access <= SPY_READ;
            end else begin
              answer_error <= !read_known;
              answer_data  <= read_value;
            end
          end else if (!write_known) begin
            answer_error <= 1'b1;
          end else begin
            case (request_offset)
              12'h000: begin
                lock_frames     <= request_data[3:0];
                unlock_failures <= request_data[7:4];
              end
              12'h007: begin
                pending_clear <= request_data[0];
                pending_arm   <= request_data[1];
                wait_count    <= '0;
                access        <= COMMAND_WAIT;
              end
              12'h008: begin
                spy_mode <= request_data[1:0];
                spy_post <= request_data[26:16];
              end
              12'h00A: spy_read_address <= request_data[10:0];
              12'h00C: playback_address <= request_data[10:0];
              12'h00D: playback_address <= playback_address + 1'b1;
              default: delay[request_offset[3:0]] <= request_data[6:0];
            endcase
          end
        end

        // Issue commands only after the settings have crossed at least twice, so that an
        // arm never meets the spy mode written just before it.
        COMMAND_WAIT: begin
          if (!status_valid) begin
            answer_error <= 1'b1;
            access       <= RESPOND;
          end else if (wait_count != 6'd63) begin
            wait_count <= wait_count + 1'b1;
          end else if (command_ready) begin
            if (pending_arm)
              arm_issued <= arm_issued + 1'b1;
            access <= RESPOND;
          end
        end

        SPY_READ: access <= SPY_FETCH;

        SPY_FETCH: begin
          answer_data      <= spy_rd_data;
          spy_read_address <= spy_read_address + 1'b1;
          access           <= RESPOND;
        end

        default: begin
          reg_ack   <= 1'b1;
          reg_error <= answer_error;
          reg_rdata <= answer_error ? 32'd0 : answer_data;
          access    <= IDLE;
        end
      endcase
    end
  end

endmodule
