// Transmit frame builder

module eth_tx_frame
  import eth_pkg::*;
(
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic        arp_pending,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_done,
  input  logic        reply_pending,
  input  logic        reply_cached,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  input  logic [7:0]  reply_kind,
  input  logic [15:0] reply_session,
  input  logic [15:0] reply_sequence,
  input  logic [7:0]  reply_reason,
  input  logic [10:0] cache_length,
  output logic        reply_done,
  output logic [10:0] cache_rd_addr,
  input  logic [7:0]  cache_rd_data,
  input  logic        echo_pending,
  input  logic        echo_pending_other,
  input  logic [47:0] echo_mac,
  input  logic [31:0] echo_ip,
  input  logic [9:0]  echo_length,
  input  logic [15:0] echo_checksum,
  output logic        echo_done,
  output logic [9:0]  echo_rd_addr,
  input  logic [7:0]  echo_rd_data,
  input  logic        payload_ready,
  input  logic        payload_ready_other,
  input  logic [47:0] readout_mac,
  input  logic [31:0] readout_ip,
  input  logic [15:0] readout_port,
  output logic        payload_done,
  output logic [4:0]  word_rd_addr,
  input  logic [31:0] word_rd_data,
  output logic        tx_en,
  output logic [7:0]  tx_byte
);

  typedef enum logic [3:0] {IDLE, LOAD, PREPARE, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP} tx_state_t;
  localparam logic [1:0] SOURCE_ARP     = 2'd0;
  localparam logic [1:0] SOURCE_REPLY   = 2'd1;
  localparam logic [1:0] SOURCE_READOUT = 2'd2;
  localparam logic [1:0] SOURCE_ECHO    = 2'd3;

  localparam int HEADER_BYTES = 42;
  localparam int ECHO_HEADER_BYTES = 38;
  localparam int MIN_FRAME    = 60;

  tx_state_t state;
  logic [1:0] source;
  logic [1:0] last_other;
  logic [1:0] grant;
  logic      grant_valid;
  logic      any_done;
  logic      gap_ending;

  // Register the waiting flags beside the transmitter
  // Each copy takes the value its flag will have after a done pulse, one cycle before
  // the owner updates it, so the copy is never older than the flag. The echo and
  // readout flags then come from the other half or slot.
  logic arp_waiting;
  logic reply_waiting;
  logic echo_waiting;
  logic payload_waiting;
  logic any_waiting;
  logic arp_next;
  logic reply_next;
  logic echo_next;
  logic payload_next;

  assign arp_next     = arp_pending && !arp_done;
  assign reply_next   = reply_pending && !reply_done;
  assign echo_next    = echo_done ? echo_pending_other : echo_pending;
  assign payload_next = payload_done ? payload_ready_other : payload_ready;

  always_ff @(posedge clk_eth) begin
    arp_waiting     <= arp_next;
    reply_waiting   <= reply_next;
    echo_waiting    <= echo_next;
    payload_waiting <= payload_next;
    any_waiting     <= arp_next || reply_next || echo_next || payload_next;
  end

  // Send a staged readout payload first, then the other kinds in turn
  always_comb begin
    grant_valid = any_waiting;
    if (payload_waiting)
      grant = SOURCE_READOUT;
    else
      case (last_other)
        SOURCE_ARP:   grant = reply_waiting ? SOURCE_REPLY : echo_waiting ? SOURCE_ECHO : SOURCE_ARP;
        SOURCE_REPLY: grant = echo_waiting ? SOURCE_ECHO : arp_waiting ? SOURCE_ARP : SOURCE_REPLY;
        default:      grant = arp_waiting ? SOURCE_ARP : reply_waiting ? SOURCE_REPLY : SOURCE_ECHO;
      endcase
  end

  // Flag the done cycle and the idle state in registers of their own
  logic idle;

  always_ff @(posedge clk_eth) begin
    if (idle && grant_valid && !any_done)
      source <= grant;
    any_done <= !rst_eth && gap_ending;
    if (rst_eth || gap_ending)
      idle <= 1'b1;
    else if (idle && grant_valid && !any_done)
      idle <= 1'b0;
  end

  // Frame parameters
  logic [47:0] target_mac;
  logic [31:0] target_ip;
  logic [15:0] source_port;
  logic [15:0] target_port;
  logic        arp;
  logic        readout;
  logic        echo;
  logic [7:0]  ip_protocol;
  logic [17:0] sum_constant;
  logic [5:0]  header_length;
  logic [10:0] ram_length;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [17:0] sum_a;
  logic [17:0] sum_b;
  logic [18:0] sum;
  logic [16:0] fold;
  logic [15:0] checksum;
  logic [3:0]  step;
  logic [10:0] remaining;
  logic        count_end;
  logic        has_payload;
  logic        data_end_one;
  logic [10:0] reload;
  logic        reload_one;
  tx_state_t   reload_state;
  logic [10:0] frame_length;
  logic [415:0] header;
  logic [79:0] short_payload;
  logic [10:0] fetch;
  logic [1:0]  lane_ahead;
  logic [1:0]  lane;

  assign checksum  = ~(fold[15:0] + 16'(fold[16]));
  assign cache_rd_addr = fetch;
  assign echo_rd_addr  = fetch[9:0];
  assign word_rd_addr  = fetch[6:2];

  // Stage A, one byte of the frame per cycle
  logic       a_en;
  logic       a_sfd;
  logic       a_fcs;
  logic       a_crc;
  logic [7:0] a_byte;
  logic       fetching;

  // Pad to the minimum frame after the data
  tx_state_t   data_end_state;
  logic [10:0] data_end_remaining;
  logic        padding;
  logic [10:0] pad_length;

  always_comb begin
    if (padding) begin
      data_end_state     = PAD;
      data_end_remaining = pad_length;
    end else begin
      data_end_state     = FCS;
      data_end_remaining = 11'd4;
    end
  end

  // Read the payload two cycles ahead of its bytes
  // The read address advances in the last two header cycles and in every payload cycle
  // but the last two. The flag is registered from the counter one cycle ahead, so the
  // address counter sees one flip-flop as its enable.
  always_ff @(posedge clk_eth)
    fetching <= (state == HEADER && has_payload && remaining <= 11'd3 && remaining != 11'd0)
                || (state == PAYLOAD && remaining >= 11'd4);

  always_ff @(posedge clk_eth)
    gap_ending <= !rst_eth && state == GAP && remaining == 11'd2;

  always_ff @(posedge clk_eth) begin
    arp_done     <= 1'b0;
    reply_done   <= 1'b0;
    payload_done <= 1'b0;
    echo_done    <= 1'b0;
    a_en  <= 1'b0;
    a_sfd <= 1'b0;
    a_fcs <= 1'b0;
    a_crc <= 1'b0;
    a_byte <= 8'h00;
    if (step[0])
      fetch <= echo ? 11'(ECHO_HEADER_BYTES) : '0;
    else if (fetching)
      fetch <= fetch + 1'b1;
    lane_ahead <= fetch[1:0];
    lane       <= lane_ahead;

    if (rst_eth) begin
      state       <= IDLE;
      step        <= '0;
      last_other  <= SOURCE_ECHO;
    end else begin
      case (state)
        IDLE: begin
          if (idle && grant_valid && !any_done)
            state <= LOAD;
        end

        LOAD: begin
          step  <= 4'b0001;
          state <= PREPARE;
        end

        // Header checksum and the whole header
        PREPARE: begin
          step <= {step[2:0], 1'b0};
          if (step[3])
            state <= PREAMBLE;
        end

        PREAMBLE: begin
          a_en      <= 1'b1;
          a_byte    <= count_end ? 8'hD5 : 8'h55;
          a_sfd     <= count_end;
          if (count_end)
            state <= reload_state;
        end

        HEADER: begin
          a_en      <= 1'b1;
          a_crc     <= 1'b1;
          a_byte    <= header[415:408];
          if (count_end)
            state <= reload_state;
        end

        PAYLOAD: begin
          a_en      <= 1'b1;
          a_crc     <= 1'b1;
          a_byte    <= readout ? word_rd_data[{~lane, 3'b000} +: 8] : echo ? echo_rd_data : cache_rd_data;
          if (count_end)
            state <= reload_state;
        end

        PAD: begin
          a_en      <= 1'b1;
          a_crc     <= 1'b1;
          if (count_end)
            state <= reload_state;
        end

        FCS: begin
          a_en      <= 1'b1;
          a_fcs     <= 1'b1;
          if (count_end)
            state <= reload_state;
        end

        // End the gap from a flag registered a cycle ahead, so the done pulses are one
        // gate from registers
        default: begin
          if (gap_ending) begin
            arp_done     <= arp;
            reply_done   <= !arp && !readout && !echo;
            payload_done <= readout;
            echo_done    <= echo;
            if (!readout)
              last_other <= source;
            state        <= IDLE;
          end
        end
      endcase
    end
  end

  // Take the addresses and lengths of the chosen source
  // The echo reply takes its identifier, sequence and data from the request as stored.
  // The reply lengths are chosen while the reply waits, and the load is flagged by its
  // own register, so these registers see a clock enable and a three-way choice.
  logic        loading;
  logic [5:0]  reply_header_length;
  logic [15:0] reply_ip_length;
  logic [15:0] reply_udp_length;
  logic [10:0] reply_ram_length;
  logic        reply_has_payload;
  logic        reply_reject;
  logic [10:0] echo_ram_length;

  assign reply_reject = (reply_kind == TYPE_REJECT);

  always_ff @(posedge clk_eth) begin
    loading <= !rst_eth && idle && grant_valid && !any_done;

    if (reply_cached) begin
      reply_header_length <= 6'(HEADER_BYTES);
      reply_ip_length     <= 16'(cache_length) + 16'd28;
      reply_udp_length    <= 16'(cache_length) + 16'd8;
      reply_ram_length    <= cache_length;
      reply_has_payload   <= (cache_length != 11'd0);
    end else begin
      reply_header_length <= reply_reject ? 6'(HEADER_BYTES + 9) : 6'(HEADER_BYTES + 8);
      reply_ip_length     <= reply_reject ? 16'd37 : 16'd36;
      reply_udp_length    <= reply_reject ? 16'd17 : 16'd16;
      reply_ram_length    <= '0;
      reply_has_payload   <= 1'b0;
    end

    echo_ram_length <= 11'(echo_length) - 11'd24;

    if (loading) begin
      arp     <= (source == SOURCE_ARP);
      readout <= (source == SOURCE_READOUT);
      echo    <= (source == SOURCE_ECHO);
      ip_protocol  <= (source == SOURCE_ECHO) ? 8'd1 : 8'd17;
      sum_constant <= (source == SOURCE_ECHO) ? 18'h0C501 : 18'h0C511;
      short_payload <= {REGISTER_MAGIC, PROTOCOL_VERSION, reply_kind, reply_session, reply_sequence,
                        reply_reason, 8'h00};
      case (source)
        SOURCE_ARP: begin
          target_mac    <= arp_mac;
          target_ip     <= arp_ip;
          header_length <= 6'(HEADER_BYTES);
          ram_length    <= '0;
          has_payload   <= 1'b0;
        end
        SOURCE_REPLY: begin
          target_mac    <= reply_mac;
          target_ip     <= reply_ip;
          source_port   <= REGISTER_PORT;
          target_port   <= reply_port;
          header_length <= reply_header_length;
          ip_length     <= reply_ip_length;
          udp_length    <= reply_udp_length;
          ram_length    <= reply_ram_length;
          has_payload   <= reply_has_payload;
        end
        SOURCE_ECHO: begin
          target_mac    <= echo_mac;
          target_ip     <= echo_ip;
          source_port   <= 16'h0000;
          target_port   <= echo_checksum;
          header_length <= 6'(ECHO_HEADER_BYTES);
          ip_length     <= 16'(echo_length);
          ram_length    <= echo_ram_length;
          has_payload   <= 1'b1;
        end
        default: begin
          target_mac    <= readout_mac;
          target_ip     <= readout_ip;
          source_port   <= READOUT_PORT;
          target_port   <= readout_port;
          header_length <= 6'(HEADER_BYTES);
          ip_length     <= 16'(READOUT_WORDS * 4 + 28);
          udp_length    <= 16'(READOUT_WORDS * 4 + 8);
          ram_length    <= 11'(READOUT_WORDS * 4);
          has_payload   <= 1'b1;
        end
      endcase
    end
  end

  // Lengths and states of the parts after the header, chosen once per frame
  logic [10:0] after_header_reload;
  logic        after_header_one;
  tx_state_t   after_header_state;
  logic [10:0] after_payload_reload;
  logic        after_payload_one;
  tx_state_t   after_payload_state;

  // Prepare the checksum and the lengths in four one-hot steps
  always_ff @(posedge clk_eth) begin
    if (step[0]) begin
      sum_a        <= sum_constant + 18'(ip_length) + 18'(board_ip[31:16]);
      sum_b        <= 18'(board_ip[15:0]) + 18'(target_ip[31:16]) + 18'(target_ip[15:0]);
      frame_length <= 11'(header_length) + ram_length;
    end
    if (step[1]) begin
      sum            <= 19'(sum_a) + 19'(sum_b);
      padding        <= frame_length < 11'(MIN_FRAME);
      pad_length     <= 11'(MIN_FRAME) - frame_length;
      data_end_one   <= frame_length == 11'(MIN_FRAME - 1);
    end
    if (step[2]) begin
      fold <= 17'(sum[15:0]) + 17'(sum[18:16]);
      after_header_reload  <= has_payload ? ram_length : data_end_remaining;
      after_header_one     <= !has_payload && data_end_one;
      if (has_payload)
        after_header_state <= PAYLOAD;
      else
        after_header_state <= data_end_state;
      after_payload_reload <= data_end_remaining;
      after_payload_one    <= data_end_one;
      after_payload_state  <= data_end_state;
    end
  end

  // Load the header at the end of PREPARE and shift it out while in HEADER
  // Both controls are registered a cycle ahead and the header rotates instead of
  // filling with zeros, so its 416 flip-flops see only a clock enable and no reset.
  logic header_load;
  logic header_shift;

  always_ff @(posedge clk_eth) begin
    header_load  <= step[2];
    header_shift <= (state == PREAMBLE && count_end) || (state == HEADER && !count_end);
    if (header_load) begin
      if (arp)
        header <= {target_mac, board_mac, ETHERTYPE_ARP, 16'h0001, ETHERTYPE_IPV4, 8'd6, 8'd4,
                   16'h0002, board_mac, board_ip, target_mac, target_ip, 80'd0};
      else
        header <= {target_mac, board_mac, ETHERTYPE_IPV4, 8'h45, 8'h00, ip_length, 16'h0000,
                   16'h4000, 8'd64, ip_protocol, checksum, board_ip, target_ip, source_port,
                   target_port, udp_length, 16'h0000, short_payload};
    end else if (header_shift) begin
      header <= {header[407:0], header[415:408]};
    end
  end

  // Count the bytes of each part and load the next length at the last one
  // The length, its end flags and the next state are prepared in registers one part
  // ahead, so the counter only chooses between a decrement and a register.
  always_ff @(posedge clk_eth) begin
    remaining   <= remaining - 1'b1;
    count_end   <= (remaining == 11'd2);

    if (step[3]) begin
      remaining    <= 11'd8;
      count_end    <= 1'b0;
      reload       <= 11'(header_length);
      reload_one   <= 1'b0;
      reload_state <= HEADER;
    end else if (count_end) begin
      remaining    <= reload;
      count_end    <= reload_one;
      reload_one   <= 1'b0;
      case (reload_state)
        HEADER: begin
          reload       <= after_header_reload;
          reload_one   <= after_header_one;
          reload_state <= after_header_state;
        end
        PAYLOAD: begin
          reload       <= after_payload_reload;
          reload_one   <= after_payload_one;
          reload_state <= after_payload_state;
        end
        PAD: begin
          reload       <= 11'd4;
          reload_state <= FCS;
        end
        FCS: begin
          reload       <= 11'd12;
          reload_state <= GAP;
        end
        default: reload_state <= IDLE;
      endcase
    end
  end

  logic [31:0] crc;

  // Carry stage A one cycle further, so that the frame check sequence can be placed by the
  // transmit pins while stage A stays by the memories it reads. Without the stage the byte
  // took up to 4.8 ns of routing into the CRC.
  logic       carry_en;
  logic       carry_sfd;
  logic       carry_fcs;
  logic       carry_crc;
  logic [7:0] carry_byte;

  always_ff @(posedge clk_eth) begin
    carry_en   <= a_en;
    carry_sfd  <= a_sfd;
    carry_fcs  <= a_fcs;
    carry_crc  <= a_crc;
    carry_byte <= a_byte;
  end

  // Stage B, frame check sequence
  always_ff @(posedge clk_eth) begin
    tx_en   <= carry_en;
    tx_byte <= carry_byte;
    if (carry_sfd)
      crc <= 32'hFFFF_FFFF;
    else if (carry_crc)
      crc <= crc32_byte(crc, carry_byte);
    else if (carry_fcs) begin
      tx_byte <= ~crc[7:0];
      crc     <= {8'h00, crc[31:8]};
    end
  end

endmodule
