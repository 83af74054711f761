// Core registers, Ethernet side

// The engine decodes the unit number
/* verilator lint_off UNUSEDSIGNAL */
module core_regs
  import merger_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_board,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic [CORE_ITEM_BITS-1:0] item,
  input  logic        status_valid,
  input  logic [4:0]  status
);

  localparam logic [17:0] IDENTITY = {9'd128, 9'd128};
  localparam logic [11:0] ADDR_HALF = 12'h040;
  localparam logic [11:0] ADDR_STATUS = 12'h041;
  localparam logic [11:0] ADDR_LAYOUT = 12'h042;
  localparam logic [11:0] ADDR_FORWARD = 12'h043;
  localparam int ACK_LIMIT = 899;

  // Start from the identity table at configuration as well, because the board reset pin
  // may stay high from power-up
  /* verilator lint_off PROCASSINIT */
  logic [63:0][17:0] master = {64{IDENTITY}};
  logic              half = 1'b0;
  logic              layout = 1'b0;
  logic [31:0]       forward_eta = FORWARD_ETA_RESET;
  /* verilator lint_on PROCASSINIT */
  logic [3:0]        sequence_number;
  logic              in_flight;
  logic              loaded;
  logic              restarted;
  logic [6:0]        reload_index;
  logic [7:0]        reload_row, reload_column;
  logic              reload_last;
  logic              waiting;
  logic [9:0]        wait_cycles;
  logic              time_out;
  logic              write_done, read_done, accepted, refused_busy, refused_other, unknown;
  logic              forward;
  logic [CORE_ITEM_BITS-1:0] forward_item;
  logic [3:0]        next_sequence;
  logic              applied;
  logic              status_match;
  logic              is_word, is_half, is_layout, is_forward;
  logic [31:0]       setting;
  logic              writable;
  logic              request, write;
  logic [5:0]        offset;
  logic [31:0]       data;
  logic              store;
  logic [1:0]        read_word;
  logic [7:0]        read_column;
  logic [17:0]       read_value;
  logic [7:0][17:0]  read_group;
  logic [5:0]        store_index;
  logic [17:0]       store_data;
  logic [7:0][17:0]  reload_group;
  logic [17:0]       reload_word;
  logic [CORE_ITEM_BITS-5:0] reload_setting;
  logic [1:0]        reload_wait;

  assign next_sequence = (sequence_number == 4'd15) ? 4'd1 : sequence_number + 4'd1;

  // Compare the status with the item in flight one cycle late, so that the status crossing
  // drives no logic in front of the acknowledge. The match is taken only while the item is
  // still in flight, because it lags the clearing of in_flight by one cycle.
  always_ff @(posedge clk)
    status_match <= in_flight && status_valid && (status[3:0] == sequence_number);

  assign applied = in_flight && status_match;

  // Decode the answer time-out a cycle ahead, to keep the counter compare off the acknowledge
  always_ff @(posedge clk)
    time_out <= waiting && wait_cycles == 10'(ACK_LIMIT - 1);

  // Register the request before decoding it
  always_ff @(posedge clk) begin
    request <= reg_req && !rst;
    write   <= reg_write;
    offset  <= reg_addr[5:0];
    data    <= reg_wdata;
    is_word     <= reg_addr[11:0] < 12'h040;
    is_half     <= reg_addr[11:0] == ADDR_HALF;
    is_layout   <= reg_addr[11:0] == ADDR_LAYOUT;
    is_forward  <= reg_addr[11:0] == ADDR_FORWARD;
    unknown     <= reg_addr[11:0] > ADDR_FORWARD;
    writable    <= (reg_addr[11:0] < 12'h040 && reg_addr[5] != half) || reg_addr[11:0] == ADDR_HALF
                   || reg_addr[11:0] == ADDR_LAYOUT || reg_addr[11:0] == ADDR_FORWARD;
  end

  // Select the read value of every register but the table words with the request, to keep
  // the answer to a few sources. Nothing can change it meanwhile, because the bus keeps one
  // request outstanding.
  always_ff @(posedge clk) begin
    case (reg_addr[11:0])
      ADDR_HALF:    setting <= {31'd0, half};
      ADDR_STATUS:  setting <= {29'd0, status_valid && status[4], in_flight, loaded};
      ADDR_LAYOUT:  setting <= {31'd0, layout};
      ADDR_FORWARD: setting <= forward_eta;
      default:      setting <= 32'd2;
    endcase
  end


  // Reset the master copy and the active half by the board reset only, so that they outlive an
  // Ethernet reset alone and keep matching the table that the core runs with. Store an accepted
  // word from its registered item, to keep the acceptance logic off the enables of the master copy.
  always_ff @(posedge clk) begin
    if (rst_board)
      master <= {64{IDENTITY}};
    else if (store)
      master[store_index] <= store_data;
  end

  // Keep the layout and the forward mask like the table, stored from the forwarded item
  always_ff @(posedge clk) begin
    if (rst_board) begin
      layout      <= 1'b0;
      forward_eta <= FORWARD_ETA_RESET;
    end else if (!rst && forward) begin
      if (forward_item[39:38] == ITEM_LAYOUT)
        layout <= forward_item[0];
      if (forward_item[39:38] == ITEM_FORWARD)
        forward_eta <= forward_item[31:0];
    end
  end

  // Read a host word in two steps, like the reload word, and register it before the answer.
  // The column select is one-hot and zero unless a word read is under way.
  always_ff @(posedge clk) begin
    logic [17:0] word;
    for (int i = 0; i < 8; i++)
      read_group[i] <= master[{offset[5:3], 3'(i)}];
    word = '0;
    for (int c = 0; c < 8; c++)
      word |= {18{read_column[c]}} & read_group[c];
    read_value <= word;
  end

  // Read the next reload word ahead in two steps, settled two cycles after the index moves.
  // The steps select with one-hot copies of the index, to keep each to two gates.
  // The 64 words are followed by the layout, the forward mask and the half.
  always_ff @(posedge clk) begin
    logic [17:0] word;
    for (int i = 0; i < 8; i++) begin
      word = '0;
      for (int r = 0; r < 8; r++)
        word |= {18{reload_row[r]}} & master[8*r + i];
      reload_group[i] <= word;
    end
    word = '0;
    for (int c = 0; c < 8; c++)
      word |= {18{reload_column[c]}} & reload_group[c];
    reload_word <= word;
    if (reload_index[1:0] == 2'd0)
      reload_setting <= {ITEM_LAYOUT, 6'd0, 31'd0, layout};
    else if (reload_index[1:0] == 2'd1)
      reload_setting <= {ITEM_FORWARD, 6'd0, forward_eta};
    else
      reload_setting <= {ITEM_HALF, 6'd0, 31'd0, half};
  end

  // Switch the active half on an accepted write
  always_ff @(posedge clk) begin
    if (rst_board)
      half <= 1'b0;
    else if (!rst && accepted && is_half)
      half <= data[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= 4'd1;
      item            <= '0;
      in_flight       <= 1'b0;
      loaded          <= 1'b0;
      restarted       <= 1'b1;
      reload_index    <= '0;
      reload_row      <= 8'd1;
      reload_column   <= 8'd1;
      reload_last     <= 1'b0;
      reload_wait     <= '0;
      waiting         <= 1'b0;
      wait_cycles     <= '0;
      store           <= 1'b0;
      read_word       <= '0;
      read_column     <= '0;
      forward         <= 1'b0;
    end else begin
      store       <= 1'b0;
      read_word   <= {read_word[0], request && !write && is_word};
      read_column <= (request && !write && is_word) ? 8'd1 << offset[2:0] : '0;
      reload_wait <= {1'b0, reload_wait[1]};

      // Track the forwarded item
      // Withdraw the last item so that a restarted core does not apply it again
      if (!status_valid) begin
        item          <= '0;
        in_flight     <= 1'b0;
        loaded        <= 1'b0;
        restarted     <= 1'b1;
        reload_index  <= '0;
        reload_row    <= 8'd1;
        reload_column <= 8'd1;
        reload_last   <= 1'b0;

      // Take the core's state once the status crossing runs again. A core that still holds
      // a complete table was not reset, so it is not reloaded and its sequence carries on.
      end else if (restarted) begin
        restarted       <= 1'b0;
        sequence_number <= status[3:0];
        loaded          <= status[4];
      end else if (applied) begin
        in_flight <= 1'b0;
        if (!loaded) begin
          reload_index  <= reload_index + 7'd1;
          reload_column <= {reload_column[6:0], reload_column[7]};
          if (reload_column[7])
            reload_row <= {reload_row[6:0], reload_row[7]};
          reload_last   <= reload_index == 7'd65;
          reload_wait   <= 2'b11;
          if (reload_last)
            loaded <= 1'b1;
        end
      end else if (forward) begin
        sequence_number <= next_sequence;
        in_flight       <= 1'b1;
        item            <= forward_item;
      end else if (!in_flight && !loaded && reload_wait == 2'b00) begin
        sequence_number <= next_sequence;
        in_flight       <= 1'b1;
        if (reload_index[6])
          item <= {next_sequence, reload_setting};
        else
          item <= {next_sequence, ITEM_WORD, reload_index[5:0], 14'd0, reload_word};
      end

      // Wait for the core to apply a forwarded write
      if (waiting) begin
        wait_cycles <= wait_cycles + 10'd1;
        if (write_done)
          waiting <= 1'b0;
      end

      // Forward an accepted host write in the next cycle, so that the acceptance drives only one
      // register. Nothing else can issue an item in between, because a write is accepted only
      // with the table loaded and nothing in flight.
      forward <= accepted;
      if (forward) begin
        store       <= forward_item[39:38] == ITEM_WORD;
        store_index <= forward_item[37:32];
        store_data  <= forward_item[17:0];
        waiting     <= 1'b1;
        wait_cycles <= '0;
      end
    end
  end

  // Form the item of a host write in every cycle
  always_ff @(posedge clk) begin
    if (is_word)
      forward_item <= {next_sequence, ITEM_WORD, offset[5:0], 14'd0, data[17:0]};
    else if (is_layout)
      forward_item <= {next_sequence, ITEM_LAYOUT, 6'd0, 31'd0, data[0]};
    else if (is_forward)
      forward_item <= {next_sequence, ITEM_FORWARD, 6'd0, data};
    else
      forward_item <= {next_sequence, ITEM_HALF, 6'd0, 31'd0, data[0]};
  end

  // Answer sources. The bus keeps one request outstanding, so at most one of them is active
  // in a cycle, and the answer is their OR rather than a chain of priorities.
  assign write_done = waiting && (applied || !status_valid || time_out);
  assign read_done  = request && !write && !is_word;
  assign accepted   = request && write && writable && loaded && status_valid && !in_flight;

  // Split a refused write by its status code, 1 while the core is in reset or reloading
  // and 2 otherwise, so that each code is a single term of the answer
  assign refused_busy  = request && write && writable && !(loaded && status_valid);
  assign refused_other = request && write && (!writable || (loaded && status_valid && in_flight));

  // Answer the host, an error with status code 1 (unit in reset) or 2 (refused)
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= read_word[1] || write_done || read_done || refused_busy || refused_other;
      reg_error <= (write_done && !applied) || (read_done && unknown) || refused_busy || refused_other;
      reg_rdata <= {14'd0, read_value}
                 | ({32{read_done}} & setting)
                 | {30'd0, refused_other, refused_busy || (write_done && !applied)};
    end
  end

endmodule
