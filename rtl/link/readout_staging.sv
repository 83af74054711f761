// Readout datagram staging

module readout_staging (
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        core_down,

  // Readout FIFO, read side
  output logic        fifo_rd_en,
  input  logic [32:0] fifo_rd_data,
  input  logic        fifo_rd_empty,

  // Whole datagrams to the Ethernet port
  input  logic        ro_rd_en,
  output logic [32:0] ro_rd_data,
  output logic        ro_rd_empty,

  output logic [15:0] discard_count
);

  localparam int DATAGRAM_WORDS = 26;
  localparam logic [32:0] HEADER = {1'b0, 16'h4D45, 8'h01, 8'h10};

  // Keep the ring in LUT RAM, so that the show-ahead read stays a plain
  // asynchronous read and the pop does not reach a block RAM address
  (* ram_style = "distributed" *) logic [32:0] ring [64];
  logic [6:0]  write_pointer;
  logic [6:0]  commit_pointer;
  logic [6:0]  read_pointer;
  logic [4:0]  word_index;
  logic        dropping;
  logic        room;
  logic        pop;
  logic        arrived;
  logic [32:0] arrived_word;
  logic        taken;
  logic [32:0] word;
  logic        word_header;
  logic        word_last;
  logic        bad_word;

  // Take a word when the ring has room. The room flag is two cycles old, because the
  // occupancy is registered before it is compared, so it keeps space for the four
  // words that may be in flight.
  logic [6:0] occupancy;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      occupancy <= '0;
      room      <= 1'b0;
    end else begin
      occupancy <= write_pointer - read_pointer;
      room      <= occupancy <= 7'd58;
    end
  end

  // Pop while the ring has room
  assign fifo_rd_en = !core_down && room;
  assign pop        = fifo_rd_en && !fifo_rd_empty;

  // Compare the header in four parts, kept apart so that synthesis builds a tree and
  // not a chain of LUTs
  (* keep *) logic [3:0] header_part;

  assign header_part = {arrived_word[32:24] == HEADER[32:24], arrived_word[23:16] == HEADER[23:16],
                        arrived_word[15:8] == HEADER[15:8], arrived_word[7:0] == HEADER[7:0]};

  // Register the word twice and judge it in between
  always_ff @(posedge clk_eth) begin
    if (rst_eth || core_down) begin
      arrived      <= 1'b0;
      arrived_word <= '0;
      taken        <= 1'b0;
      word         <= '0;
      word_header  <= 1'b0;
    end else begin
      arrived      <= pop;
      arrived_word <= fifo_rd_data;
      taken        <= arrived;
      word         <= arrived_word;
      word_header  <= &header_part;
    end
  end

  assign word_last = word[32];
  assign bad_word  = (word_index == 5'd0 && !word_header) ||
                     (word_index == 5'(DATAGRAM_WORDS - 1) && !word_last) ||
                     (word_index != 5'(DATAGRAM_WORDS - 1) && word_last);

  always_ff @(posedge clk_eth) begin
    if (taken && !dropping)
      ring[write_pointer[5:0]] <= word;
  end

  // Commit a datagram at its last word, drop anything torn by a reset
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      word_index     <= '0;
      dropping       <= 1'b0;
      discard_count  <= '0;
    end else if (core_down) begin
      write_pointer <= commit_pointer;
      word_index    <= '0;
      dropping      <= 1'b0;
    end else if (taken) begin
      if (dropping) begin
        dropping <= !word_last;
      end else if (bad_word) begin
        write_pointer <= commit_pointer;
        word_index    <= '0;
        dropping      <= !word_last;
        if (discard_count != 16'hFFFF)
          discard_count <= discard_count + 1'b1;
      end else if (word_last) begin
        write_pointer  <= write_pointer + 1'b1;
        commit_pointer <= write_pointer + 1'b1;
        word_index     <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
        word_index    <= word_index + 1'b1;
      end
    end
  end

  // Show-ahead read of committed words
  // The empty flag is a register, compared against the commit pointer of the cycle
  // before, so that no path runs from the pointers through the register slice into
  // the Ethernet port. It may show a new commit one cycle late, never too early,
  // because the commit pointer only moves forward between resets. Both compares are
  // formed from registers here, and the pop from the slice only picks one of them,
  // because the slice is placed beside the port and its pop crosses the die.
  logic       pop_out;
  logic [6:0] read_following;
  (* keep *) logic empty_if_held;
  (* keep *) logic empty_if_popped;

  assign pop_out         = ro_rd_en && !ro_rd_empty;
  assign read_following  = read_pointer + 1'b1;
  assign empty_if_held   = read_pointer == commit_pointer;
  assign empty_if_popped = read_following == commit_pointer;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      read_pointer <= '0;
      ro_rd_empty  <= 1'b1;
    end else begin
      read_pointer <= pop_out ? read_following : read_pointer;
      ro_rd_empty  <= pop_out ? empty_if_popped : empty_if_held;
    end
  end

  assign ro_rd_data = ring[read_pointer[5:0]];

endmodule
