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
    IDLE, CLASSIFY, VERDICT, DISPATCH, ACT, FETCH, DECODE, ISSUE, WAIT, RESULT, ANSWER, STORE, HEADER, FINISH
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
  logic         take_arp;
  logic         take_execute;
  logic         take_open;
  logic         take_cached;
  logic         take_reject;
  logic         empty_request;
  logic [7:0]   reject_reason;
  logic         act_issue;
  logic         act_reject;
  logic [7:0]   act_reason;
  logic [7:0]   act_kind;

  assign issued_next   = issued_skip ? issued_plus_two : issued_plus_one;

  // Prepare the next session numbers while the port is idle
  always_ff @(posedge clk_eth) begin
    issued_plus_one <= session_issued + 16'd1;
    issued_plus_two <= session_issued + 16'd2;
  end

  // Engine state
  logic [6:0]  operation;
  logic [7:0]  operation_count;
  // Byte position within an operation or the header, in binary for the cache address
  // and one-hot for the decisions
  logic [3:0]  byte_count;
  logic [11:0] byte_step;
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
  // The unit is selected by a one-hot mask in two registered steps, four units at a
  // time and then the four groups, to keep the 16-way multiplexer out of one cycle.
  logic [15:0] bus_select;
  logic [3:0]  group_ack;
  logic [3:0]  group_error;
  logic [31:0] group_rdata [4];
  logic [3:0]  group_ack_value;
  logic [3:0]  group_error_value;
  logic [31:0] group_rdata_value [4];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_ack_value[group]   = 1'b0;
      group_error_value[group] = 1'b0;
      group_rdata_value[group] = '0;
      for (int i = 0; i < 4; i++)
        if (bus_select[4 * group + i]) begin
          group_ack_value[group]   = group_ack_value[group] | reg_ack_unit[4 * group + i];
          group_error_value[group] = group_error_value[group] | reg_error_unit[4 * group + i];
          group_rdata_value[group] = group_rdata_value[group] | reg_rdata_unit[32 * (4 * group + i) +: 32];
        end
    end
  end

  always_ff @(posedge clk_eth) begin
    bus_select  <= 16'd1 << bus_unit;
    group_ack   <= group_ack_value;
    group_error <= group_error_value;
    for (int group = 0; group < 4; group++)
      group_rdata[group] <= group_rdata_value[group];

    bus_ack <= (|group_ack) && state == WAIT;
    ack     <= bus_ack && state == WAIT;
    if (|group_ack) begin
      bus_error <= |group_error;
      bus_rdata <= group_rdata[0] | group_rdata[1] | group_rdata[2] | group_rdata[3];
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
          sequence_step  <= active.sequence_number - last_sequence;
          issued_skip    <= session_current_valid && issued_plus_one == session_current;
          state <= VERDICT;
        end

        // Reduce the comparisons to one flag for each outcome
        VERDICT: begin
          take_arp      <= active.arp;
          take_execute  <= !active.arp && !open
                           && (same_session ? (sequence_step != 16'd0) && !sequence_step[15] : issued_session);
          take_open     <= !active.arp && open;
          take_cached   <= !active.arp && !open && same_session && (sequence_step == 16'd0);
          take_reject   <= !active.arp && !open && (same_session ? sequence_step[15] : !issued_session);
          empty_request <= (active.count == 16'd0);
          reject_reason <= same_session ? REASON_OLD_SEQUENCE : REASON_STALE_SESSION;
          state         <= DISPATCH;
        end

        // Wait until the reply can be queued, and settle the reply kind meanwhile
        DISPATCH: begin
          act_issue  <= take_open && !restarting;
          act_reject <= take_reject || (take_open && restarting);
          act_reason <= take_open ? REASON_RESTARTING : reject_reason;
          if (take_reject || (take_open && restarting))
            act_kind <= TYPE_REJECT;
          else if (take_open)
            act_kind <= TYPE_OPEN_REPLY;
          else
            act_kind <= TYPE_RESPONSE;
          if (take_arp ? !arp_pending : !reply_pending)
            state <= ACT;
        end

        // Act on the request
        // The start-up hold is tested in DISPATCH and not in VERDICT, because it may end
        // while the request waits for the previous reply.
        ACT: begin
          if (take_arp) begin
            arp_pending     <= 1'b1;
            arp_mac         <= active.mac;
            arp_ip          <= active.ip;
            request_release <= 1'b1;
            state           <= IDLE;
          end

          if (!take_arp) begin
            reply_mac      <= active.mac;
            reply_ip       <= active.ip;
            reply_port     <= active.port;
            reply_session  <= active.session;
            reply_sequence <= active.sequence_number;
            reply_cached   <= take_execute || take_cached;

            if (take_execute) begin
              session_current       <= active.session;
              session_current_valid <= 1'b1;
              last_sequence         <= active.sequence_number;
              operation             <= '0;
              operation_count       <= 8'd1;
              cache_pointer         <= 11'(REQUEST_HEADER_BYTES);
              slot_rd_addr          <= 10'd52;
              byte_count            <= '0;
              byte_step             <= 12'd1;
              if (empty_request)
                state <= HEADER;
              else
                state <= FETCH;
            end else begin
              reply_pending   <= 1'b1;
              request_release <= 1'b1;
              state           <= IDLE;
            end

            reply_kind     <= act_kind;
            reply_reason   <= act_reason;
            count_rejected <= act_reject;

            if (act_issue) begin
              session_issued <= issued_next;
              issued_valid   <= 1'b1;
              reply_session  <= issued_next;
            end
          end
        end

        // Read the eight bytes of one operation, two cycles behind their addresses
        FETCH: begin
          if (byte_step[11:8] == '0)
            slot_rd_addr <= slot_rd_addr + 1'b1;
          byte_count <= byte_count + 1'b1;
          byte_step  <= byte_step << 1;
          if (byte_step[1:0] == '0)
            operation_bytes <= {operation_bytes[55:0], slot_rd_data};
          if (byte_step[9])
            state <= DECODE;
        end

        DECODE: begin
          operation_valid <= operation_ok;
          last_operation  <= ({8'd0, operation_count} == active.count);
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
          byte_step    <= 12'd1;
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
          byte_step     <= byte_step << 1;
          if (byte_step[RESPONSE_OPERATION_BYTES - 1]) begin
            operation       <= operation + 1'b1;
            operation_count <= operation_count + 1'b1;
            byte_count <= '0;
            byte_step  <= 12'd1;
            if (last_operation)
              state <= HEADER;
            else
              state <= FETCH;
          end
        end

        // Write the response header in front
        HEADER: begin
          if (byte_step[0]) begin
            cache_length <= cache_pointer;
            header_bytes <= {REGISTER_MAGIC, PROTOCOL_VERSION, TYPE_RESPONSE, active.session,
                             active.sequence_number, active.count};
            byte_count   <= 4'd1;
            byte_step    <= 12'd2;
          end else begin
            cache_wr_en   <= 1'b1;
            cache_wr_addr <= 11'(byte_count) - 11'd1;
            cache_wr_data <= header_bytes[79:72];
            header_bytes  <= {header_bytes[71:0], 8'h00};
            byte_count    <= byte_count + 1'b1;
            byte_step     <= byte_step << 1;
            if (byte_step[10])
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
