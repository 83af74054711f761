// Register protocol and register engine

module eth_proto
  import eth_pkg::*;
#(
  parameter logic [15:0] UNITS_PRESENT = 16'hFF1F
) (
  input  logic         clk_eth,
  input  logic         rst_eth,
  input  logic         restarting,
  input  logic         request_valid,
  input  rx_request_t  request,
  output logic         request_release,
  output logic [9:0]   slot_rd_addr,
  input  logic [7:0]   slot_rd_data,
  output logic         arp_pending,
  output logic [47:0]  arp_mac,
  output logic [31:0]  arp_ip,
  input  logic         arp_done,
  output logic         reply_pending,
  output logic         reply_cached,
  output logic [47:0]  reply_mac,
  output logic [31:0]  reply_ip,
  output logic [15:0]  reply_port,
  output logic [7:0]   reply_kind,
  output logic [15:0]  reply_session,
  output logic [15:0]  reply_sequence,
  output logic [7:0]   reply_reason,
  output logic [10:0]  cache_length,
  input  logic         reply_done,
  input  logic [10:0]  cache_rd_addr,
  output logic [7:0]   cache_rd_data,
  output logic [15:0]  reg_req_unit,
  output logic         reg_write,
  output logic [15:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [15:0]  reg_ack_unit,
  input  logic [15:0]  reg_error_unit,
  input  logic [511:0] reg_rdata_unit,
  output logic         count_rejected,
  output logic [15:0]  session_issued,
  output logic [15:0]  session_current,
  output logic         session_current_valid
);

  typedef enum logic [3:0] {
    IDLE, CLASSIFY, DISPATCH, FETCH, DECODE, ISSUE, WAIT, RESULT, ANSWER, STORE, HEADER, FINISH
  } proto_state_t;

  proto_state_t state;
  rx_request_t  active;
  logic         issued_valid;
  logic [15:0]  last_sequence;
  logic [15:0]  sequence_step;
  logic         same_session;
  logic         issued_session;
  logic         open;
  logic [15:0]  issued_next;
  logic [15:0]  issued_plus_one;
  logic [15:0]  issued_plus_two;
  logic         issued_skip;
  logic         last_operation;
  logic         newer;
  logic         duplicate;

  assign sequence_step = active.sequence_number - last_sequence;
  assign issued_next   = issued_skip ? issued_plus_two : issued_plus_one;

  // Prepare the next session numbers while the port is idle
  always_ff @(posedge clk_eth) begin
    issued_plus_one <= session_issued + 16'd1;
    issued_plus_two <= session_issued + 16'd2;
  end

  // Engine state
  logic [6:0]  operation;
  logic [3:0]  byte_count;
  logic [63:0] operation_bytes;
  logic [95:0] answer_bytes;
  logic [79:0] header_bytes;
  logic [10:0] cache_wr_addr;
  logic [10:0] cache_pointer;
  logic [7:0]  cache_wr_data;
  logic        cache_wr_en;
  logic [9:0]  timer;
  logic [3:0]  unit;
  logic [3:0]  bus_unit;
  logic        operation_ok;
  logic        operation_valid;
  logic        ack;
  logic        error;
  logic        in_reset;
  logic [31:0] read_data;
  logic        answered;
  logic        timed_out;
  logic        bus_ack;
  logic        bus_error;
  logic [31:0] bus_rdata;
  logic [7:0]  status;
  logic [31:0] answer_data;

  assign unit         = operation_bytes[47:44];
  assign operation_ok = (operation_bytes[63:56] == 8'd1 || operation_bytes[63:56] == 8'd2)
                        && operation_bytes[55:48] == 8'd0 && UNITS_PRESENT[unit];

  // Cache of the last response
  eth_ram #(.WIDTH(8), .DEPTH_LOG2(11)) u_cache (
    .clk     (clk_eth),
    .wr_en   (cache_wr_en),
    .wr_addr (cache_wr_addr),
    .wr_data (cache_wr_data),
    .rd_addr (cache_rd_addr),
    .rd_data (cache_rd_data)
  );

  // Keep the answer of the addressed unit, then decode it
  always_ff @(posedge clk_eth) begin
    bus_ack <= reg_ack_unit[bus_unit] && state == WAIT;
    ack     <= bus_ack && state == WAIT;
    if (reg_ack_unit[bus_unit]) begin
      bus_error <= reg_error_unit[bus_unit];
      bus_rdata <= reg_rdata_unit[32*bus_unit +: 32];
    end
    if (bus_ack) begin
      error     <= bus_error;
      in_reset  <= (bus_rdata == 32'd1);
      read_data <= bus_rdata;
    end
  end

  // Handle one datagram at a time
  always_ff @(posedge clk_eth) begin
    request_release <= 1'b0;
    count_rejected  <= 1'b0;
    reg_req_unit    <= '0;
    cache_wr_en     <= 1'b0;
    if (arp_done)
      arp_pending <= 1'b0;
    if (reply_done)
      reply_pending <= 1'b0;

    if (rst_eth) begin
      state                 <= IDLE;
      arp_pending           <= 1'b0;
      reply_pending         <= 1'b0;
      issued_valid          <= 1'b0;
      session_issued        <= '0;
      session_current       <= '0;
      session_current_valid <= 1'b0;
      last_sequence         <= '0;
      cache_length          <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid && !request_release) begin
            active <= request;
            state  <= CLASSIFY;
          end
        end

        // Compare with the session state one cycle ahead of the decision
        CLASSIFY: begin
          same_session   <= session_current_valid && active.session == session_current;
          issued_session <= issued_valid && active.session == session_issued;
          open           <= (active.kind == TYPE_OPEN);
          duplicate      <= (sequence_step == 16'd0);
          newer          <= (sequence_step != 16'd0) && !sequence_step[15];
          issued_skip    <= session_current_valid && issued_plus_one == session_current;
          state <= DISPATCH;
        end

        // Decide on the request
        DISPATCH: begin
          if (active.arp) begin
            if (!arp_pending) begin
              arp_pending     <= 1'b1;
              arp_mac         <= active.mac;
              arp_ip          <= active.ip;
              request_release <= 1'b1;
              state           <= IDLE;
            end
          end else if (!reply_pending) begin
            reply_mac      <= active.mac;
            reply_ip       <= active.ip;
            reply_port     <= active.port;
            reply_session  <= active.session;
            reply_sequence <= active.sequence_number;
            reply_cached   <= 1'b0;
            if (!open && (same_session ? newer : issued_session)) begin
              session_current       <= active.session;
              session_current_valid <= 1'b1;
              last_sequence         <= active.sequence_number;
              reply_kind            <= TYPE_RESPONSE;
              reply_cached          <= 1'b1;
              operation             <= '0;
              cache_pointer         <= 11'(REQUEST_HEADER_BYTES);
              slot_rd_addr          <= 10'd52;
              byte_count            <= '0;
              if (active.count == 16'd0)
                state <= HEADER;
              else
                state <= FETCH;
            end else begin
              reply_pending   <= 1'b1;
              request_release <= 1'b1;
              state           <= IDLE;
              if (open && restarting) begin
                reply_kind     <= TYPE_REJECT;
                reply_reason   <= REASON_RESTARTING;
                count_rejected <= 1'b1;
              end else if (open) begin
                session_issued <= issued_next;
                issued_valid   <= 1'b1;
                reply_kind     <= TYPE_OPEN_REPLY;
                reply_session  <= issued_next;
              end else if (same_session && duplicate) begin
                reply_kind   <= TYPE_RESPONSE;
                reply_cached <= 1'b1;
              end else begin
                reply_kind     <= TYPE_REJECT;
                reply_reason   <= same_session ? REASON_OLD_SEQUENCE : REASON_STALE_SESSION;
                count_rejected <= 1'b1;
              end
            end
          end
        end

        // Read the eight bytes of one operation, two cycles behind their addresses
        FETCH: begin
          if (byte_count < 4'd8)
            slot_rd_addr <= slot_rd_addr + 1'b1;
          byte_count <= byte_count + 1'b1;
          if (byte_count >= 4'd2)
            operation_bytes <= {operation_bytes[55:0], slot_rd_data};
          if (byte_count == 4'd9)
            state <= DECODE;
        end

        DECODE: begin
          operation_valid <= operation_ok;
          last_operation  <= ({9'd0, operation} + 16'd1 == active.count);
          reg_write       <= (operation_bytes[63:56] == 8'd2);
          reg_addr        <= operation_bytes[47:32];
          reg_wdata       <= operation_bytes[31:0];
          bus_unit        <= unit;
          state           <= ISSUE;
        end

        ISSUE: begin
          timer     <= '0;
          timed_out <= 1'b0;
          if (operation_valid) begin
            reg_req_unit[bus_unit] <= 1'b1;
            state <= WAIT;
          end else begin
            status      <= STATUS_BAD_ADDRESS;
            answer_data <= '0;
            state       <= ANSWER;
          end
        end

        // Wait for the unit or give up after 1024 cycles
        WAIT: begin
          timer     <= timer + 1'b1;
          timed_out <= (timer == 10'h3FE);
          answered  <= ack;
          if (ack || timed_out)
            state <= RESULT;
        end

        RESULT: begin
          if (!answered) begin
            status      <= STATUS_IN_RESET;
            answer_data <= '0;
          end else if (error) begin
            status      <= in_reset ? STATUS_IN_RESET : STATUS_BAD_ADDRESS;
            answer_data <= '0;
          end else begin
            status      <= STATUS_OK;
            answer_data <= reg_write ? reg_wdata : read_data;
          end
          state <= ANSWER;
        end

        ANSWER: begin
          answer_bytes <= {operation_bytes[63:32], answer_data, status, 24'd0};
          byte_count   <= '0;
          state        <= STORE;
        end

        // Write the twelve answer bytes
        STORE: begin
          cache_wr_en   <= 1'b1;
          cache_wr_addr <= cache_pointer;
          cache_wr_data <= answer_bytes[95:88];
          answer_bytes  <= {answer_bytes[87:0], 8'h00};
          cache_pointer <= cache_pointer + 1'b1;
          byte_count    <= byte_count + 1'b1;
          if (byte_count == 4'(RESPONSE_OPERATION_BYTES - 1)) begin
            operation  <= operation + 1'b1;
            byte_count <= '0;
            if (last_operation)
              state <= HEADER;
            else
              state <= FETCH;
          end
        end

        // Write the response header in front
        HEADER: begin
          if (byte_count == 4'd0) begin
            cache_length <= cache_pointer;
            header_bytes <= {REGISTER_MAGIC, PROTOCOL_VERSION, TYPE_RESPONSE, active.session,
                             active.sequence_number, active.count};
            byte_count   <= 4'd1;
          end else begin
            cache_wr_en   <= 1'b1;
            cache_wr_addr <= 11'(byte_count) - 11'd1;
            cache_wr_data <= header_bytes[79:72];
            header_bytes  <= {header_bytes[71:0], 8'h00};
            byte_count    <= byte_count + 1'b1;
            if (byte_count == 4'd10)
              state <= FINISH;
          end
        end

        default: begin
          reply_pending   <= 1'b1;
          request_release <= 1'b1;
          state           <= IDLE;
        end
      endcase
    end
  end

endmodule
