// Calibration registers, Ethernet side

// The engine decodes the unit number, and table words have 18 bits
/* verilator lint_off UNUSEDSIGNAL */
module core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic [28:0] item,
  input  logic        status_valid,
  input  logic [4:0]  status
);

  localparam logic [17:0] IDENTITY = {9'd128, 9'd128};
  localparam logic [11:0] ADDR_HALF = 12'h040;
  localparam logic [11:0] ADDR_STATUS = 12'h041;
  localparam int ACK_LIMIT = 899;

  logic [63:0][17:0] master;
  logic              half;
  logic [3:0]        sequence_number;
  logic              in_flight;
  logic              loaded;
  logic [6:0]        reload_index;
  logic              reload_end;
  logic              waiting;
  logic [9:0]        wait_cycles;
  logic [3:0]        next_sequence;
  logic              applied;
  logic              is_word, is_half, is_status;
  logic              active_word;
  logic              request, write;
  logic [5:0]        offset;
  logic [17:0]       data;
  logic              store;
  logic              read_word;
  logic [7:0][17:0]  read_group;
  logic [5:0]        store_index;
  logic [17:0]       store_data;
  logic [7:0][17:0]  reload_group;
  logic [17:0]       reload_word;
  logic [1:0]        reload_wait;

  assign next_sequence = (sequence_number == 4'd15) ? 4'd1 : sequence_number + 4'd1;
  assign applied = in_flight && status_valid && (status[3:0] == sequence_number);

  // Register the request before decoding it
  always_ff @(posedge clk) begin
    request <= reg_req && !rst;
    write   <= reg_write;
    offset  <= reg_addr[5:0];
    data    <= reg_wdata[17:0];
    is_word     <= reg_addr[11:0] < 12'h040;
    is_half     <= reg_addr[11:0] == ADDR_HALF;
    is_status   <= reg_addr[11:0] == ADDR_STATUS;
    active_word <= reg_addr[11:0] < 12'h040 && reg_addr[5] == half;
  end


  // Store an accepted word one cycle later, to keep the acceptance logic off the enables of the master copy
  always_ff @(posedge clk) begin
    if (rst)
      master <= {64{IDENTITY}};
    else if (store)
      master[store_index] <= store_data;
  end

  // Read a host word in two steps, like the reload word
  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++)
      read_group[i] <= master[{offset[5:3], 3'(i)}];

  // Read the next reload word ahead in two steps, settled two cycles after the index moves
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      reload_group[i] <= master[{reload_index[5:3], 3'(i)}];
    reload_word  <= reload_group[reload_index[2:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half            <= 1'b0;
      sequence_number <= 4'd1;
      item            <= '0;
      in_flight       <= 1'b0;
      loaded          <= 1'b0;
      reload_index    <= '0;
      reload_end      <= 1'b0;
      reload_wait     <= '0;
      waiting         <= 1'b0;
      wait_cycles     <= '0;
      reg_ack         <= 1'b0;
      reg_error       <= 1'b0;
      reg_rdata       <= '0;
      store           <= 1'b0;
      read_word       <= 1'b0;
    end else begin
      reg_ack     <= 1'b0;
      store       <= 1'b0;
      read_word   <= 1'b0;

      // Answer a word read once its group is settled
      if (read_word) begin
        reg_ack   <= 1'b1;
        reg_rdata <= {14'd0, read_group[offset[2:0]]};
      end
      reg_error   <= 1'b0;
      reload_wait <= {1'b0, reload_wait[1]};

      // Track the forwarded item
      // Withdraw the last item so that a restarted core does not apply it again
      if (!status_valid) begin
        item         <= '0;
        in_flight    <= 1'b0;
        loaded       <= 1'b0;
        reload_index <= '0;
        reload_end   <= 1'b0;
      end else if (applied) begin
        in_flight <= 1'b0;
        if (!loaded) begin
          reload_index <= reload_index + 7'd1;
          reload_end   <= reload_index == 7'd63;
          reload_wait  <= 2'b11;
          if (reload_end)
            loaded <= 1'b1;
        end
      end else if (!in_flight && !loaded && reload_wait == 2'b00) begin
        sequence_number <= next_sequence;
        in_flight       <= 1'b1;
        if (reload_end)
          item <= {next_sequence, 1'b1, 6'd0, 17'd0, half};
        else
          item <= {next_sequence, 1'b0, reload_index[5:0], reload_word};
      end

      // Answer a forwarded write
      if (waiting) begin
        wait_cycles <= wait_cycles + 10'd1;
        if (applied || !status_valid || wait_cycles == 10'(ACK_LIMIT)) begin
          waiting   <= 1'b0;
          reg_ack   <= 1'b1;
          reg_error <= !applied;
          reg_rdata <= applied ? 32'd0 : 32'd1;
        end
      end

      // Host access
      if (request) begin
        reg_rdata <= '0;
        if (!write) begin
          reg_ack <= !is_word;
          read_word <= is_word;
          if (is_half)
            reg_rdata <= {31'd0, half};
          else if (is_status)
            reg_rdata <= {29'd0, status_valid && status[4], in_flight, loaded};
          else if (!is_word) begin
            reg_error <= 1'b1;
            reg_rdata <= 32'd2;
          end

        // Status code with an error: 1 unit in reset, 2 refused
        end else if (!(is_word || is_half) || active_word || !loaded || !status_valid || in_flight) begin
          reg_ack   <= 1'b1;
          reg_error <= 1'b1;
          reg_rdata <= (!loaded || !status_valid) && (is_word || is_half) && !active_word ? 32'd1 : 32'd2;
        end else begin
          sequence_number <= next_sequence;
          in_flight       <= 1'b1;
          waiting         <= 1'b1;
          wait_cycles     <= '0;
          if (is_word) begin
            store       <= 1'b1;
            store_index <= offset[5:0];
            store_data  <= data;
            item <= {next_sequence, 1'b0, offset[5:0], data};
          end else begin
            half <= data[0];
            item <= {next_sequence, 1'b1, 6'd0, 17'd0, data[0]};
          end
        end
      end
    end
  end

endmodule
