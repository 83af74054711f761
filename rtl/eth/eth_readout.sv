// Readout payload staging

module eth_readout
  import eth_pkg::*;
(
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        readout_enable,
  output logic        ro_rd_en,
  input  logic [32:0] ro_rd_data,
  input  logic        ro_rd_empty,
  output logic        payload_ready,
  output logic        payload_ready_other,
  input  logic        payload_done,
  input  logic [4:0]  word_rd_addr,
  output logic [31:0] word_rd_data,
  output logic        count_discarded
);

  logic [1:0] ready;
  logic       fill_slot;
  logic       send_slot;
  logic [4:0] word;
  logic       skipping;
  logic       first_ok;
  logic       last;
  logic       fill_commit;
  logic [1:0] ready_next;
  logic       fill_next;
  logic       pop_allowed;
  logic       enabled;

  // Take the readout switch from unit 0 through a register of its own
  always_ff @(posedge clk_eth)
    enabled <= readout_enable;

  // Decide one cycle ahead whether the filling slot is free, so that the pop is one
  // gate from registers. The pop drives the register slice, which may sit far from here.
  assign fill_commit = ro_rd_en && !skipping && last && word == 5'(READOUT_WORDS - 1) &&
                       first_ok && enabled;
  assign fill_next   = fill_commit ? !fill_slot : fill_slot;

  always_comb begin
    ready_next = ready;
    if (fill_commit)
      ready_next[fill_slot] = 1'b1;
    if (payload_done)
      ready_next[send_slot] = 1'b0;
  end

  always_ff @(posedge clk_eth) begin
    if (rst_eth)
      pop_allowed <= 1'b1;
    else
      pop_allowed <= !ready_next[fill_next];
  end

  assign ro_rd_en      = pop_allowed && !ro_rd_empty;
  assign last          = ro_rd_data[32];
  assign payload_ready = ready[send_slot];
  assign payload_ready_other = ready[!send_slot];

  // Two payloads, one filling while the other is sent
  // The stage is kept in distributed RAM and read with the same two-cycle latency as
  // the block RAMs of the port.
  (* ram_style = "distributed" *) logic [31:0] stage [64];
  logic [31:0] stage_word;

  always_ff @(posedge clk_eth) begin
    if (ro_rd_en && !skipping)
      stage[{fill_slot, word}] <= ro_rd_data[31:0];
    stage_word   <= stage[{send_slot, word_rd_addr}];
    word_rd_data <= stage_word;
  end

  // Accept only whole payloads that start with the readout header word
  // After a payload of the wrong length the words up to the next last flag are dropped,
  // so a payload is never sent partly or joined to the next one.
  always_ff @(posedge clk_eth) begin
    count_discarded <= 1'b0;
    if (rst_eth) begin
      ready     <= '0;
      fill_slot <= 1'b0;
      send_slot <= 1'b0;
      word      <= '0;
      skipping  <= 1'b0;
      first_ok  <= 1'b0;
    end else begin
      ready     <= ready_next;
      fill_slot <= fill_next;

      if (ro_rd_en) begin
        if (word == 5'd0)
          first_ok <= (ro_rd_data[31:0] == READOUT_FIRST_WORD);

        if (skipping) begin
          if (last)
            skipping <= 1'b0;
        end else if (last) begin
          word <= '0;
          if (!fill_commit)
            count_discarded <= 1'b1;
        end else if (word == 5'(READOUT_WORDS - 1)) begin
          word            <= '0;
          skipping        <= 1'b1;
          count_discarded <= 1'b1;
        end else begin
          word <= word + 1'b1;
        end
      end

      if (payload_done)
        send_slot <= !send_slot;
    end
  end

endmodule
