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
  output logic        count_received,
  output logic        count_dropped,
  output logic        count_fcs_error
);

  typedef enum logic [1:0] {RECEIVE, CHECK, JUDGE, DECIDE} frame_state_t;

  frame_state_t state;
  logic [47:0]  board_mac;
  logic [31:0]  board_ip;
  logic         accepting;
  logic [9:0]   popped;
  logic [7:0]   data;
  logic         byte_valid;
  logic         byte_last;
  logic [9:0]   index;
  logic         first_byte;
  logic         in_checksum;
  logic         in_destination;
  logic         in_source;
  logic [3:0]   field;
  logic [18:0]  request_bytes;
  logic         too_long;
  logic         error;
  logic [10:0]  frame_bytes;
  logic [31:0]  crc;
  logic [23:0]  shift;
  logic [31:0]  shift_next;
  logic [39:0]  mac_window;
  logic         unicast;
  logic         broadcast;

  assign data       = popped[7:0];
  assign byte_last  = popped[9];
  assign fifo_rd_en = accepting && !fifo_rd_empty;
  assign shift_next = {shift, data};

  // Keep a local copy of the board addresses
  always_ff @(posedge clk_eth) begin
    board_mac <= board_setting_mac;
    board_ip  <= board_setting_ip;
  end

  // Register each byte as it leaves the FIFO
  // Popping stops with the last byte of a frame and resumes once the frame is judged.
  always_ff @(posedge clk_eth) begin
    byte_valid <= fifo_rd_en;
    popped     <= fifo_rd_data;
    if (rst_eth)
      accepting <= 1'b1;
    else if (fifo_rd_en && fifo_rd_data[9])
      accepting <= 1'b0;
    else if (state == DECIDE)
      accepting <= 1'b1;
  end

  // Header fields
  logic [15:0] ethertype;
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

  // Store bytes of the frame
  eth_ram #(.WIDTH(8), .DEPTH_LOG2(11)) u_slots (
    .clk     (clk_eth),
    .wr_en   (byte_valid && slot_free_now && !too_long),
    .wr_addr ({write_slot, index}),
    .wr_data (data),
    .rd_addr ({read_slot, slot_rd_addr}),
    .rd_data (slot_rd_data)
  );

  // Header field that ends at a byte position
  function automatic logic [3:0] field_at(input logic [9:0] position);
    case (position)
      10'd13: return 4'd1;
      10'd17: return 4'd2;
      10'd21: return 4'd3;
      10'd23: return 4'd4;
      10'd29: return 4'd5;
      10'd31: return 4'd6;
      10'd33: return 4'd7;
      10'd35: return 4'd8;
      10'd37: return 4'd9;
      10'd39: return 4'd10;
      10'd41: return 4'd11;
      10'd45: return 4'd12;
      10'd49: return 4'd13;
      10'd51: return 4'd14;
      default: return 4'd0;
    endcase
  endfunction

  // Parse bytes as they pass
  always_ff @(posedge clk_eth) begin
    request_bytes <= {count, 3'b000} + 19'd18;
    if (byte_valid) begin
      shift <= shift_next[23:0];
      crc   <= crc32_byte(first_byte ? 32'hFFFF_FFFF : crc, data);

      if (first_byte) begin
        unicast    <= (data == board_mac[47:40]);
        broadcast  <= (data == 8'hFF);
        mac_window <= board_mac[39:0];
        slot_free  <= !slot_full[write_slot];
        checksum_sum <= '0;
      end else if (in_destination) begin
        unicast    <= unicast && (data == mac_window[39:32]);
        broadcast  <= broadcast && (data == 8'hFF);
        mac_window <= {mac_window[31:0], 8'h00};
      end else if (in_source) begin
        source_mac <= {source_mac[39:0], data};
      end

      if (in_checksum && index[0])
        checksum_sum <= checksum_sum + 20'(shift_next[15:0]);

      case (field)
        4'd1: ethertype <= shift_next[15:0];
        4'd2: begin
          arp_fixed_a <= (shift_next == 32'h0001_0800);
          ip_fixed_a  <= (shift_next[31:24] == 8'h45);
          ip_length   <= shift_next[15:0];
        end
        4'd3: begin
          arp_fixed_b <= (shift_next == 32'h0604_0001);
          ip_fixed_b  <= (shift_next[13:0] == 14'd0);
        end
        4'd4: ip_udp <= (data == 8'd17);
        4'd5: ip_source <= shift_next;
        4'd6: arp_sender_ip <= shift_next;
        4'd7: ip_target_ok <= (shift_next == board_ip);
        4'd8: udp_source <= shift_next[15:0];
        4'd9: udp_port_ok <= (shift_next[15:0] == REGISTER_PORT);
        4'd10: udp_length <= shift_next[15:0];
        4'd11: arp_target_ok <= (shift_next == board_ip);
        4'd12: begin
          header_ok <= (shift_next[31:8] == {REGISTER_MAGIC, PROTOCOL_VERSION});
          kind      <= data;
        end
        4'd13: begin
          session  <= shift_next[31:16];
          sequence_number <= shift_next[15:0];
        end
        4'd14: count <= shift_next[15:0];
        default: ;
      endcase
    end
  end

  logic        fcs_ok;
  logic        addressed;
  logic        arp_good;
  logic        udp_fields_ok;
  logic        ip_length_ok;
  logic        frame_length_ok;
  logic        udp_good;
  logic        body_ok;
  logic [16:0] checksum_fold;

  // Count bytes and judge the frame at its end
  always_ff @(posedge clk_eth) begin
    count_received  <= 1'b0;
    count_dropped   <= 1'b0;
    count_fcs_error <= 1'b0;
    if (rst_eth) begin
      state      <= RECEIVE;
      index      <= '0;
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
            field          <= field_at(index + 1'b1);
            in_destination <= (index + 1'b1 < 10'd6);
            in_source      <= (index + 1'b1 >= 10'd6) && (index + 1'b1 < 10'd12);
            if (index == 10'd13)
              in_checksum <= 1'b1;
            else if (index == 10'd33)
              in_checksum <= 1'b0;
            if (index == 10'h3FF)
              too_long <= 1'b1;
            else
              index <= index + 1'b1;
            if (byte_last) begin
              error       <= popped[8];
              frame_bytes <= {1'b0, index} + 1'b1;
              state       <= CHECK;
            end
          end
        end

        CHECK: begin
          fcs_ok    <= (crc == FCS_RESIDUE) && !error;
          addressed <= unicast || broadcast;
          arp_good  <= (ethertype == ETHERTYPE_ARP) && arp_fixed_a && arp_fixed_b && arp_target_ok
                       && frame_bytes >= 11'd46;
          udp_fields_ok   <= (ethertype == ETHERTYPE_IPV4) && ip_fixed_a && ip_fixed_b && ip_udp
                             && ip_target_ok && udp_port_ok && header_ok && udp_length >= 16'd16;
          ip_length_ok    <= {1'b0, ip_length} >= {1'b0, udp_length} + 17'd20;
          frame_length_ok <= {6'd0, frame_bytes} >= {1'b0, ip_length} + 17'd18;
          body_ok   <= (kind == TYPE_OPEN)
                       || (kind == TYPE_REQUEST && count <= 16'(MAX_OPERATIONS)
                           && {3'b0, udp_length} >= request_bytes);
          checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
          state <= JUDGE;
        end

        JUDGE: begin
          udp_good <= udp_fields_ok && ip_length_ok && frame_length_ok && body_ok
                      && checksum_fold[15:0] + 16'(checksum_fold[16]) == 16'hFFFF;
          state    <= DECIDE;
        end

        default: begin
          if (fcs_ok && addressed) begin
            count_received <= 1'b1;
            if (too_long) begin
              count_dropped <= 1'b1;
            end else if (arp_good || udp_good) begin
              if (slot_free) begin
                slot_full[write_slot] <= 1'b1;
                write_slot <= !write_slot;
              end else begin
                count_dropped <= 1'b1;
              end
            end
          end
          if (!fcs_ok)
            count_fcs_error <= 1'b1;
          index       <= '0;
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

endmodule
