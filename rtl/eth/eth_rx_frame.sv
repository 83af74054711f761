// Receive frame parser and slots

module eth_rx_frame
  import eth_pkg::*;
(
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic [9:0]  fifo_rd_data,
  input  logic        fifo_rd_empty,
  output logic        fifo_rd_en,
  input  logic [47:0] board_setting_mac,
  input  logic [31:0] board_setting_ip,
  output logic        request_valid,
  output rx_request_t request,
  input  logic        request_release,
  input  logic [9:0]  slot_rd_addr,
  output logic [7:0]  slot_rd_data,
  output logic        echo_pending,
  output logic        echo_pending_other,
  output logic [47:0] echo_mac,
  output logic [31:0] echo_ip,
  output logic [9:0]  echo_length,
  output logic [15:0] echo_checksum,
  input  logic        echo_done,
  input  logic [9:0]  echo_rd_addr,
  output logic [7:0]  echo_rd_data,
  output logic        count_received,
  output logic        count_dropped,
  output logic        count_fcs_error,
  output logic        count_echo_dropped
);

  typedef enum logic [1:0] {RECEIVE, CHECK, JUDGE, DECIDE} frame_state_t;

  frame_state_t state;
  logic [47:0]  board_mac;
  logic [31:0]  board_ip;
  logic         accepting;
  logic [9:0]   popped;
  logic         popped_valid;
  logic [9:0]   byte_data;
  logic [31:0]  byte_crc;
  logic [7:0]   data;
  logic         byte_valid;
  logic         byte_last;
  logic [9:0]   index;
  logic [9:0]   next_index;
  logic         index_at_checksum;
  logic         index_after_checksum;
  logic         index_at_end;
  logic         first_byte;
  logic         in_checksum;
  logic         in_destination;
  logic         in_source;
  logic [14:1]  field;
  logic [18:0]  request_bytes;
  logic         too_long;
  logic         error;
  logic [10:0]  frame_bytes;
  logic [31:0]  crc;
  logic [23:0]  shift;
  logic [31:0]  shift_next;
  logic [47:0]  destination_mac;

  assign data       = byte_data[7:0];
  assign byte_last  = byte_data[9];
  assign fifo_rd_en = accepting && !fifo_rd_empty;
  assign shift_next = {shift, data};

  // Keep a local copy of the board addresses
  always_ff @(posedge clk_eth) begin
    board_mac <= board_setting_mac;
    board_ip  <= board_setting_ip;
  end

  // Register each byte as it leaves the FIFO and once more beside the parser
  // Popping stops with the last byte of a frame and resumes once the frame is judged.
  // The second register carries the byte from the FIFO, which is placed by the receive
  // pins, to the parser, whose compares took up to 2.6 ns of routing from the first one.
  // The CRC is linear, so the part that the byte adds is formed on the way and the
  // update from the running CRC is one XOR level shallower.
  always_ff @(posedge clk_eth) begin
    popped_valid <= fifo_rd_en;
    popped       <= fifo_rd_data;
    byte_valid   <= popped_valid;
    byte_data    <= popped;
    byte_crc     <= crc32_byte(32'h0, popped[7:0]);
    if (rst_eth)
      accepting <= 1'b1;
    else if (fifo_rd_en && fifo_rd_data[9])
      accepting <= 1'b0;
    else if (state == DECIDE)
      accepting <= 1'b1;
  end

  // Header fields
  logic [15:0] ethertype;
  logic        ip_icmp;
  logic        icmp_echo;
  logic [15:0] icmp_checksum;
  logic [47:0] source_mac;
  logic        arp_fixed_a;
  logic        arp_fixed_b;
  logic [31:0] arp_sender_ip;
  logic        arp_target_ok;
  logic        ip_fixed_a;
  logic        ip_fixed_b;
  logic        ip_udp;
  logic [15:0] ip_length;
  logic [31:0] ip_source;
  logic        ip_target_ok;
  logic [19:0] checksum_sum;
  logic [15:0] udp_source;
  logic        udp_port_ok;
  logic [15:0] udp_length;
  logic        header_ok;
  logic [7:0]  kind;
  logic [15:0] session;
  logic [15:0] sequence_number;
  logic [15:0] count;

  // Slots
  logic [1:0]  slot_full;
  logic        write_slot;
  logic        read_slot;
  logic        slot_free;
  logic        slot_free_now;
  rx_request_t [1:0] slot_request;
  rx_request_t incoming;

  assign slot_free_now = first_byte ? !slot_full[write_slot] : slot_free;

  // Echo buffer halves
  logic [1:0]  echo_full;
  logic        echo_write_half;
  logic        echo_read_half;
  logic        echo_free;
  logic        echo_free_now;

  assign echo_free_now = first_byte ? !echo_full[echo_write_half] : echo_free;

  // Store bytes of the frame
  eth_ram #(.WIDTH(8), .DEPTH_LOG2(11)) u_slots (
    .clk     (clk_eth),
    .wr_en   (byte_valid && slot_free_now && !too_long),
    .wr_addr ({write_slot, index}),
    .wr_data (data),
    .rd_addr ({read_slot, slot_rd_addr}),
    .rd_data (slot_rd_data)
  );

  // Store every frame in a free echo half as well
  eth_ram #(.WIDTH(8), .DEPTH_LOG2(11)) u_echo (
    .clk     (clk_eth),
    .wr_en   (byte_valid && echo_free_now && !too_long),
    .wr_addr ({echo_write_half, index}),
    .wr_data (data),
    .rd_addr ({echo_read_half, echo_rd_addr}),
    .rd_data (echo_rd_data)
  );

  // Header fields that end at a byte position, one bit each
  function automatic logic [14:1] field_at(input logic [9:0] position);
    logic [14:1] fields;
    fields[1]  = (position == 10'd13);
    fields[2]  = (position == 10'd17);
    fields[3]  = (position == 10'd21);
    fields[4]  = (position == 10'd23);
    fields[5]  = (position == 10'd29);
    fields[6]  = (position == 10'd31);
    fields[7]  = (position == 10'd33);
    fields[8]  = (position == 10'd35);
    fields[9]  = (position == 10'd37);
    fields[10] = (position == 10'd39);
    fields[11] = (position == 10'd41);
    fields[12] = (position == 10'd45);
    fields[13] = (position == 10'd49);
    fields[14] = (position == 10'd51);
    return fields;
  endfunction

  // Match the fixed fields byte by byte as they pass
  // Bit k of each chain is set when the last k + 1 bytes equal the start of the field,
  // so a 32-bit compare never sits in one cycle.
  logic [2:0] arp_a_match;
  logic [2:0] arp_b_match;
  logic [2:0] header_match;

  always_ff @(posedge clk_eth) begin
    if (byte_valid) begin
      arp_a_match    <= {arp_a_match[1] && data == 8'h08, arp_a_match[0] && data == 8'h01, data == 8'h00};
      arp_b_match    <= {arp_b_match[1] && data == 8'h00, arp_b_match[0] && data == 8'h04, data == 8'h06};
      header_match   <= {header_match[1] && data == PROTOCOL_VERSION,
                         header_match[0] && data == REGISTER_MAGIC[7:0], data == REGISTER_MAGIC[15:8]};
    end
  end

  // Add the header lengths ahead of the length checks
  // The count of a request is its last field, and the checks run every cycle in two
  // registered steps, so they have settled before the FCS has passed.
  logic [16:0] udp_length_limit;
  logic [16:0] ip_length_limit;
  logic        kind_open;
  logic        kind_request;
  logic        count_ok;
  logic        count_fits;
  logic        icmp_length_ok;
  logic        ethertype_arp;
  logic        ethertype_ipv4;
  logic        udp_length_ok;
  logic [16:0] checksum_fold;
  logic        header_sum_ok;

  always_ff @(posedge clk_eth) begin
    udp_length_limit <= {1'b0, udp_length} + 17'd20;
    ip_length_limit  <= {1'b0, ip_length} + 17'd18;
    request_bytes    <= {count, 3'b000} + 19'd18;
    count_fits       <= {3'b0, udp_length} >= request_bytes;
    count_ok         <= count <= 16'(MAX_OPERATIONS);
    kind_open        <= (kind == TYPE_OPEN);
    kind_request     <= (kind == TYPE_REQUEST);
    icmp_length_ok   <= ip_length >= 16'd28;
    ethertype_arp    <= (ethertype == ETHERTYPE_ARP);
    ethertype_ipv4   <= (ethertype == ETHERTYPE_IPV4);
    udp_length_ok    <= udp_length >= 16'd16;
    checksum_fold    <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
    header_sum_ok    <= checksum_fold[16] ? checksum_fold[15:0] == 16'hFFFE : checksum_fold[15:0] == 16'hFFFF;
  end

  // Sum the ICMP message as it passes
  // Even and odd bytes are added apart and joined after the message, so an odd last
  // byte needs no special case. The join runs every cycle and settles during the FCS.
  logic [10:0] icmp_remaining;
  logic        icmp_active;
  logic        icmp_last;
  logic        icmp_odd;
  logic [16:0] icmp_sum_high;
  logic [16:0] icmp_sum_low;
  logic [24:0] icmp_total;
  logic [16:0] icmp_fold;
  logic        icmp_sum_ok;

  always_ff @(posedge clk_eth) begin
    icmp_total  <= {icmp_sum_high, 8'h00} + 25'(icmp_sum_low);
    icmp_fold   <= 17'(icmp_total[15:0]) + 17'(icmp_total[24:16]);
    icmp_sum_ok <= icmp_fold[16] ? (icmp_fold[15:0] == 16'hFFFE) : (icmp_fold[15:0] == 16'hFFFF);
    if (byte_valid) begin
      if (first_byte) begin
        icmp_active   <= 1'b0;
        icmp_odd      <= 1'b0;
        icmp_sum_high <= '0;
        icmp_sum_low  <= '0;
      end else if (field[7]) begin
        icmp_active <= (icmp_remaining != 11'd0);
        icmp_last   <= (icmp_remaining == 11'd1);
      end else if (icmp_active) begin
        if (icmp_odd)
          icmp_sum_low <= icmp_sum_low + 17'(data);
        else
          icmp_sum_high <= icmp_sum_high + 17'(data);
        icmp_odd       <= !icmp_odd;
        icmp_remaining <= icmp_remaining - 1'b1;
        icmp_last      <= (icmp_remaining == 11'd2);
        if (icmp_last)
          icmp_active <= 1'b0;
      end
      if (field[5])
        icmp_remaining <= ip_length[10:0] - 11'd20;
    end
  end

  // Compare the captured addresses with the board's, a byte at a time and then whole
  // The addresses are only stored as they pass, and the compares run every cycle in
  // registered steps, so they have settled long before the frame is judged.
  logic [31:0] ip_destination;
  logic [31:0] arp_target;
  logic [5:0]  unicast_bytes;
  logic [5:0]  broadcast_bytes;
  logic [3:0]  ip_target_bytes;
  logic [3:0]  arp_target_bytes;
  logic        unicast;
  logic        broadcast;

  always_ff @(posedge clk_eth) begin
    for (int i = 0; i < 6; i++) begin
      unicast_bytes[i]   <= destination_mac[8*i +: 8] == board_mac[8*i +: 8];
      broadcast_bytes[i] <= destination_mac[8*i +: 8] == 8'hFF;
    end
    for (int i = 0; i < 4; i++) begin
      ip_target_bytes[i]  <= ip_destination[8*i +: 8] == board_ip[8*i +: 8];
      arp_target_bytes[i] <= arp_target[8*i +: 8] == board_ip[8*i +: 8];
    end
    unicast       <= &unicast_bytes;
    broadcast     <= &broadcast_bytes;
    ip_target_ok  <= &ip_target_bytes;
    arp_target_ok <= &arp_target_bytes;
  end

  // Parse bytes as they pass
  // The CRC preset is loaded while the parser waits for a frame, so the first byte
  // takes the same path as every other one.
  always_ff @(posedge clk_eth) begin
    if (first_byte && !byte_valid)
      crc <= 32'hFFFF_FFFF;
    if (byte_valid) begin
      shift <= shift_next[23:0];
      crc   <= crc32_byte(crc, 8'h00) ^ byte_crc;

      if (first_byte || in_destination)
        destination_mac <= {destination_mac[39:0], data};
      if (first_byte) begin
        slot_free    <= !slot_full[write_slot];
        echo_free    <= !echo_full[echo_write_half];
        checksum_sum <= '0;
      end else if (in_source) begin
        source_mac <= {source_mac[39:0], data};
      end

      if (in_checksum && index[0])
        checksum_sum <= checksum_sum + 20'(shift_next[15:0]);

      // The header fields end on different bytes, so each one tests its own bit
      if (field[1])
        ethertype <= shift_next[15:0];
      if (field[2]) begin
        arp_fixed_a <= arp_a_match[2] && (data == 8'h00);
        ip_fixed_a  <= (shift_next[31:24] == 8'h45);
        ip_length   <= shift_next[15:0];
      end
      if (field[3]) begin
        arp_fixed_b <= arp_b_match[2] && (data == 8'h01);
        ip_fixed_b  <= (shift_next[13:0] == 14'd0);
      end
      if (field[4]) begin
        ip_udp  <= (data == 8'd17);
        ip_icmp <= (data == 8'd1);
      end
      if (field[5])
        ip_source <= shift_next;
      if (field[6])
        arp_sender_ip <= shift_next;
      if (field[7])
        ip_destination <= shift_next;
      if (field[8]) begin
        udp_source <= shift_next[15:0];
        icmp_echo  <= (shift_next[15:0] == 16'h0800);
      end
      if (field[9]) begin
        udp_port_ok   <= (shift_next[15:0] == REGISTER_PORT);
        icmp_checksum <= shift_next[15:0];
      end
      if (field[10])
        udp_length <= shift_next[15:0];
      if (field[11])
        arp_target <= shift_next;
      if (field[12]) begin
        header_ok <= header_match[2];
        kind      <= data;
      end
      if (field[13]) begin
        session  <= shift_next[31:16];
        sequence_number <= shift_next[15:0];
      end
      if (field[14])
        count <= shift_next[15:0];
    end
  end

  logic        fcs_ok;
  logic        addressed;
  logic        arp_good;
  logic        udp_fields_ok;
  logic        ip_length_ok;
  logic        frame_length_ok;
  logic        frame_counted;
  logic        frame_long;
  logic        frame_wanted;
  logic        body_ok;
  logic        echo_request;
  logic        echo_take;
  logic        echo_fields_ok;
  logic        echo_fragment;
  logic        echo_whole_ok;
  logic        echo_type_ok;
  logic [16:0] echo_reply_sum;
  logic [15:0] echo_answer_checksum;

  // Count the bytes of a frame
  // The byte positions tested while receiving are decoded from the next index one byte
  // ahead, so each test is a flip-flop.
  always_ff @(posedge clk_eth) begin
    if (rst_eth || state == DECIDE) begin
      index                <= '0;
      next_index           <= 10'd1;
      index_at_checksum    <= 1'b0;
      index_after_checksum <= 1'b0;
      index_at_end         <= 1'b0;
    end else if (state == RECEIVE && byte_valid && !index_at_end) begin
      index                <= index + 1'b1;
      next_index           <= next_index + 1'b1;
      index_at_checksum    <= (next_index == 10'd13);
      index_after_checksum <= (next_index == 10'd33);
      index_at_end         <= (next_index == 10'h3FF);
    end
  end

  // Judge the frame at its end
  always_ff @(posedge clk_eth) begin
    count_received  <= 1'b0;
    count_dropped   <= 1'b0;
    count_fcs_error <= 1'b0;
    count_echo_dropped <= 1'b0;
    if (rst_eth) begin
      echo_full       <= '0;
      echo_write_half <= 1'b0;
      echo_read_half  <= 1'b0;
      state      <= RECEIVE;
      first_byte <= 1'b1;
      in_checksum <= 1'b0;
      field       <= '0;
      in_destination <= 1'b0;
      in_source   <= 1'b0;
      too_long   <= 1'b0;
      error      <= 1'b0;
      slot_full  <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          if (byte_valid) begin
            first_byte     <= 1'b0;
            field          <= field_at(next_index);
            in_destination <= (next_index < 10'd6);
            in_source      <= (next_index >= 10'd6) && (next_index < 10'd12);
            if (index_at_checksum)
              in_checksum <= 1'b1;
            else if (index_after_checksum)
              in_checksum <= 1'b0;
            if (index_at_end)
              too_long <= 1'b1;
            if (byte_last) begin
              error       <= byte_data[8];
              frame_bytes <= {1'b0, index} + 1'b1;
              state       <= CHECK;
            end
          end
        end

        CHECK: begin
          fcs_ok    <= (crc == FCS_RESIDUE) && !error;
          addressed <= unicast || broadcast;
          arp_good  <= ethertype_arp && arp_fixed_a && arp_fixed_b && arp_target_ok
                       && frame_bytes >= 11'd46;
          udp_fields_ok   <= ethertype_ipv4 && ip_fixed_a && ip_fixed_b && ip_udp && header_sum_ok
                             && ip_target_ok && udp_port_ok && header_ok && udp_length_ok;
          ip_length_ok    <= {1'b0, ip_length} >= udp_length_limit;
          frame_length_ok <= {6'd0, frame_bytes} >= ip_length_limit;
          body_ok   <= kind_open || (kind_request && count_ok && count_fits);
          echo_fields_ok <= ethertype_ipv4 && ip_fixed_a && ip_icmp && ip_target_ok && header_sum_ok;
          echo_fragment  <= !ip_fixed_b;
          echo_whole_ok  <= icmp_echo && icmp_length_ok && icmp_sum_ok;
          echo_type_ok   <= icmp_echo && icmp_length_ok;
          echo_reply_sum <= {1'b0, ~icmp_checksum} + 17'h0F7FF;
          state <= JUDGE;
        end

        JUDGE: begin
          frame_counted <= fcs_ok && addressed;
          frame_long    <= fcs_ok && addressed && too_long;
          frame_wanted  <= fcs_ok && addressed && !too_long
                           && (arp_good || (udp_fields_ok && ip_length_ok && frame_length_ok && body_ok));
          echo_request <= fcs_ok && addressed && echo_fields_ok
                          && (echo_fragment || (echo_type_ok && (frame_length_ok || too_long)));
          echo_take    <= !echo_fragment && echo_whole_ok && echo_free && !too_long;
          echo_answer_checksum <= ~(echo_reply_sum[15:0] + 16'(echo_reply_sum[16]));
          state    <= DECIDE;
        end

        default: begin
          count_received <= frame_counted;
          count_dropped  <= frame_long || (frame_wanted && !slot_free);
          if (frame_wanted && slot_free) begin
            slot_full[write_slot] <= 1'b1;
            write_slot <= !write_slot;
          end
          // Answer or count an echo request, never holding a receive slot
          if (echo_request) begin
            if (echo_take) begin
              echo_full[echo_write_half] <= 1'b1;
              echo_write_half            <= !echo_write_half;
            end else begin
              count_echo_dropped <= 1'b1;
            end
          end
          if (!fcs_ok)
            count_fcs_error <= 1'b1;
          first_byte  <= 1'b1;
          in_checksum <= 1'b0;
          field       <= '0;
          in_destination <= 1'b0;
          in_source   <= 1'b0;
          too_long    <= 1'b0;
          state       <= RECEIVE;
        end
      endcase

      if (request_release) begin
        slot_full[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end

      if (echo_done) begin
        echo_full[echo_read_half] <= 1'b0;
        echo_read_half <= !echo_read_half;
      end
    end
  end

  // Keep the request of each stored frame
  assign incoming = {arp_good, source_mac, arp_good ? arp_sender_ip : ip_source, udp_source, kind,
                     session, sequence_number, count};

  always_ff @(posedge clk_eth) begin
    if (state == DECIDE && slot_free)
      slot_request[write_slot] <= incoming;
  end

  assign request_valid = slot_full[read_slot];
  assign request       = slot_request[read_slot];

  // Keep the reply addresses of each echo half
  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [9:0]  length;
    logic [15:0] checksum;
  } echo_reply_t;

  echo_reply_t [1:0] echo_reply;

  always_ff @(posedge clk_eth) begin
    if (state == DECIDE && echo_free)
      echo_reply[echo_write_half] <= {source_mac, ip_source, ip_length[9:0], echo_answer_checksum};
  end

  assign echo_pending  = echo_full[echo_read_half];
  assign echo_pending_other = echo_full[!echo_read_half];
  assign echo_mac      = echo_reply[echo_read_half].mac;
  assign echo_ip       = echo_reply[echo_read_half].ip;
  assign echo_length   = echo_reply[echo_read_half].length;
  assign echo_checksum = echo_reply[echo_read_half].checksum;

endmodule
