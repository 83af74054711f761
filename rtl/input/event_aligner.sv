// Event aligner

module event_aligner
  import merger_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          core_phase,
  input  logic [11:0]   core_bcn,
  input  logic [1:0]    core_orbit,
  input  logic          core_bcn_valid,
  input  logic          core_bcr,

  input  logic          settings_valid,
  input  logic [7:0]    read_delay,
  input  logic          playback,
  input  logic          clear_monitor,

  // Receivers and playback memories
  input  logic [7:0]    locked,
  input  logic [39:0]   written_gray,
  output logic [39:0]   word_rd_addr,
  input  logic [255:0]  word_rd_data,
  output logic [7:0]    tag_rd_addr,
  input  logic [119:0]  tag_rd_data,
  output logic [87:0]   playback_rd_addr,
  input  logic [255:0]  playback_rd_data,

  // Event stream
  output logic          ev_jets_valid,
  output logic [347:0]  ev_jets,
  output logic [11:0]   ev_bcn,
  output logic          ev_test,
  output logic          ev_sums_valid,
  output logic [81:0]   ev_towers,
  output logic [13:0]   ev_forward_x,
  output logic [13:0]   ev_forward_y,
  output logic          ev_forward_saturated,
  output logic          ev_verdict_valid,
  output logic          ev_good,
  output logic [511:0]  ev_frame,

  // Monitor
  output logic [7:0]    entry_valid,
  output logic [23:0]   entry_phase,
  output logic [15:0]   entry_offset,
  output logic [7:0]    conflict,
  output logic [39:0]   margin_min
);

  localparam int LINE_DEPTH = 20;

  // Take the core reset one cycle later from a register of its own, which the placer puts
  // beside the aligner. The shared register otherwise drives the aligner across the die.
  // Good records keep their cycle, because the read schedule follows core_phase. The copy
  // starts asserted at configuration, as every reset synchronizer does.
  /* verilator lint_off PROCASSINIT */
  logic rst_aligner = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge clk)
    rst_aligner <= rst;

  typedef struct packed {
    logic        valid;
    logic [7:0]  carrier;
    logic        accept;
    logic        test;
    logic [11:0] bcn;
  } event_t;

  // Timing inputs
  logic        phase_in;
  logic [11:0] bcn_in;
  logic [1:0]  orbit_in;
  logic        bcn_valid_in;
  logic        bcr_in;
  logic [11:0] bcn_last;
  logic        bcr_seen;
  logic [11:0] bcn_next;
  logic [11:0] bcn_expected;
  logic        forget_all;

  // Read schedule
  logic [7:0]  delay_used;
  logic [6:0]  back_next;
  logic [6:0]  back;
  logic [11:0] back_wrapped;
  logic        start_due;
  logic [12:0] plan_difference;
  logic [1:0]  spacing;
  logic        plan_start;
  logic [11:0] plan_bcn;
  logic [1:0]  plan_orbit;
  logic        plan_bcn_valid;
  logic        plan_test;
  logic [2:0]  plan_phase;
  logic [7:0]  carrier_ready;
  logic [7:0]  claims;
  logic        claim_low;
  logic        claim_high;
  logic        claim_single;
  logic        desc_start;
  logic [11:0] desc_bcn;
  logic [1:0]  desc_orbit;
  logic        desc_test;
  logic        desc_accept;
  logic [7:0]  desc_claims;
  logic [7:0]  reader_free;
  logic [7:0]  reader_start;
  event_t      line_start;
  event_t [LINE_DEPTH-1:0] line;

  // Readers
  logic [7:0]  reader_active;
  logic [3:0]  reader_word [8];
  logic        reader_slot [8];
  logic        reader_test [8];
  logic [6:0]  reader_frame [8];
  logic [11:0] reader_bcn [8];
  logic [1:0]  reader_orbit [8];
  logic [7:0]  data_valid;
  logic [3:0]  data_word [8];
  logic        data_test [8];
  logic [11:0] data_bcn [8];
  logic        data_slot [8];
  logic        carry_slot [8];
  logic [7:0]  carry_valid;
  logic [3:0]  carry_word [8];
  logic        carry_test [8];
  logic [11:0] carry_bcn [8];
  logic [31:0] carry_data [8];
  logic [15:0] crc [8];
  logic [15:0] crc_data [8];
  logic [15:0] crc_carry [8];
  logic [15:0] crc_last [8];
  logic        bcn_ok [8];
  logic [15:0] crc_final [8];
  logic [15:0] crc_sent [8];
  logic        final_bcn_ok [8];
  logic [7:0]  final_due;
  logic [7:0]  check_ok;
  logic [7:0]  tag_due;
  logic [11:0] tag_bcn [8];
  logic [1:0]  tag_orbit [8];
  logic [7:0]  tag_match;
  logic        tag_address [8];

  // Carrier entries
  logic [2:0]  learn_count [8];
  logic [14:0] learn_first [8];
  logic [2:0]  phase_of [8];
  logic [1:0]  offset_of [8];
  logic [4:0]  margin_of [8];

  // Assembly
  logic [31:0] cross_word [8];
  logic [31:0] stage_word [8][15];
  logic [511:0] frame_next;
  logic [511:0] frame_full;
  logic [511:0] frame_out;
  logic [51:0]  forward_fields;

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    return {value[4], ^value[4:3], ^value[4:2], ^value[4:1], ^value[4:0]};
  endfunction

  // Register the timing inputs and read offset
  assign delay_used = !settings_valid ? 8'd4 : read_delay < 8'd4 ? 8'd4 : read_delay;
  assign back_next  = 7'((delay_used - 8'd4 - {7'd0, core_phase}) >> 1);

  always_ff @(posedge clk) begin
    if (rst_aligner) begin
      phase_in     <= 1'b0;
      back         <= '0;
      back_wrapped <= 12'(ORBIT_LENGTH);
      start_due    <= 1'b1;
      bcr_in       <= 1'b0;
      bcn_last     <= '0;
      bcn_next     <= '0;
      bcr_seen     <= 1'b0;
      forget_all   <= 1'b0;
    end else begin
      phase_in     <= core_phase;
      back         <= back_next;
      back_wrapped <= 12'(ORBIT_LENGTH) - {5'd0, back_next};
      start_due    <= core_phase == delay_used[0];
      bcr_in       <= core_bcr;
      bcn_last     <= bcn_in;
      bcn_next     <= bcn_add(bcn_in, 1);
      forget_all   <= bcr_in && (!bcr_seen || bcn_in != bcn_expected);
      if (bcr_in)
        bcr_seen <= 1'b1;
    end
  end

  // Keep the shared timing inputs apart from the copies of each carrier
  (* keep *) always_ff @(posedge clk) begin
    if (rst_aligner) begin
      bcn_in       <= '0;
      orbit_in     <= '0;
      bcn_valid_in <= 1'b0;
    end else begin
      bcn_in       <= core_bcn;
      orbit_in     <= core_orbit;
      bcn_valid_in <= core_bcn_valid;
    end
  end

  // Forget every entry at the first bunch-counter reset and at one that moves the BCN
  assign bcn_expected = phase_in ? bcn_last : bcn_next;

  // Pick the crossing whose word 0 is read four cycles from now
  assign plan_difference = {1'b0, bcn_in} - {6'd0, back};

  always_ff @(posedge clk) begin
    if (rst_aligner) begin
      plan_start     <= 1'b0;
      plan_bcn       <= '0;
      plan_orbit     <= '0;
      plan_bcn_valid <= 1'b0;
      plan_test      <= 1'b0;
      spacing        <= '0;
    end else begin
      plan_start     <= start_due && spacing == 2'd0;
      plan_bcn_valid <= bcn_valid_in;
      plan_test      <= playback && settings_valid;
      if (!plan_difference[12]) begin
        plan_bcn   <= plan_difference[11:0];
        plan_orbit <= orbit_in;
      end else begin
        plan_bcn   <= bcn_in + back_wrapped;
        plan_orbit <= orbit_in - 1'b1;
      end

      // Keep starts at least two cycles apart when the read delay changes
      if (start_due && spacing == 2'd0)
        spacing <= 2'd1;
      else if (spacing != 2'd0)
        spacing <= spacing - 1'b1;
    end
  end

  // Find the carrier: the continuous crossing count modulo 8 selects it
  assign plan_phase = {plan_bcn[2] ^ plan_orbit[0], plan_bcn[1:0]};

  // Hold the carrier flags close to the claim logic. A lock flag or a newly learned
  // entry therefore takes effect one cycle later, while a forget clears at once.
  always_ff @(posedge clk) begin
    if (rst_aligner || forget_all)
      carrier_ready <= '0;
    else
      carrier_ready <= entry_valid & locked;
  end

  for (genvar r = 0; r < 8; r++) begin : g_claim
    assign claims[r] = plan_test ? plan_phase == 3'(r)
                                 : carrier_ready[r] && phase_of[r] == plan_phase;
  end

  // Check for a single claim
  assign claim_low    = claims[3:0] == 4'b0001 || claims[3:0] == 4'b0010
                        || claims[3:0] == 4'b0100 || claims[3:0] == 4'b1000;
  assign claim_high   = claims[7:4] == 4'b0001 || claims[7:4] == 4'b0010
                        || claims[7:4] == 4'b0100 || claims[7:4] == 4'b1000;
  assign claim_single = (claim_low && claims[7:4] == 4'd0) || (claim_high && claims[3:0] == 4'd0);

  always_ff @(posedge clk) begin
    if (rst_aligner) begin
      desc_start  <= 1'b0;
      desc_bcn    <= '0;
      desc_orbit  <= '0;
      desc_test   <= 1'b0;
      desc_accept <= 1'b0;
      desc_claims <= '0;
      conflict    <= '0;
    end else begin
      desc_start  <= plan_start;
      desc_bcn    <= plan_bcn;
      desc_orbit  <= plan_orbit;
      desc_test   <= plan_test;
      desc_accept <= claim_single && (plan_bcn_valid || plan_test);
      desc_claims <= claim_single ? claims : 8'd0;
      if (clear_monitor)
        conflict <= '0;
      else if (plan_start && !claim_single)
        conflict <= conflict | claims;
    end
  end

  // Start the carrier's reader unless it is still reading
  for (genvar r = 0; r < 8; r++) begin : g_free
    assign reader_free[r]  = !reader_active[r] || reader_word[r] == 4'd15;
    assign reader_start[r] = desc_start && desc_claims[r] && reader_free[r];
  end

  // Event line, one entry per cycle
  assign line_start = {desc_start, reader_start, desc_accept && reader_start != 8'd0, desc_test, desc_bcn};

  for (genvar i = 0; i < LINE_DEPTH; i++) begin : g_line
    event_t previous;

    if (i == 0) begin : g_first
      assign previous = line_start;
    end else begin : g_next
      assign previous = line[i-1];
    end

    // Keep the valid bit, because synthesis would otherwise merge it with an enable copy
    // of the assembly that loads from the same entry
    (* keep *) always_ff @(posedge clk) begin
      if (rst_aligner)
        line[i].valid <= 1'b0;
      else
        line[i].valid <= previous.valid;
    end

    always_ff @(posedge clk) begin
      if (rst_aligner) begin
        line[i].carrier <= '0;
        line[i].accept  <= 1'b0;
        line[i].test    <= 1'b0;
        line[i].bcn     <= '0;
      end else begin
        line[i].carrier <= previous.carrier;
        line[i].accept  <= previous.accept;
        line[i].test    <= previous.test;
        line[i].bcn     <= previous.bcn;
      end
    end
  end

  // One reader per receiver: 16 words back to back, then the tag
  for (genvar r = 0; r < 8; r++) begin : g_reader
    logic [31:0] buffer_word;
    logic [31:0] played_word;
    logic [14:0] tag_word;
    logic [4:0]  margin_now;
    logic [4:0]  margin_seen;
    logic [4:0]  margin_kept;
    logic        margin_due;
    logic        margin_lower;

    assign buffer_word = word_rd_data[32*r +: 32];
    assign played_word = playback_rd_data[32*r +: 32];
    assign tag_word    = tag_rd_data[15*r +: 15];

    assign word_rd_addr[5*r +: 5]      = {reader_slot[r], reader_word[r]};
    assign playback_rd_addr[11*r +: 11] = {reader_frame[r], reader_word[r]};
    assign tag_rd_addr[r]              = tag_address[r];

    always_ff @(posedge clk) begin
      if (rst_aligner) begin
        reader_active[r] <= 1'b0;
        reader_word[r]   <= '0;
        reader_slot[r]   <= 1'b0;
        reader_test[r]   <= 1'b0;
        reader_frame[r]  <= '0;
        reader_bcn[r]    <= '0;
        reader_orbit[r]  <= '0;
        data_valid[r]    <= 1'b0;
        carry_valid[r]   <= 1'b0;
        tag_due[r]       <= 1'b0;
        final_due[r]     <= 1'b0;
        tag_address[r]   <= 1'b0;
      end else begin
        // Address the words of the current frame
        if (reader_start[r]) begin
          reader_active[r] <= 1'b1;
          reader_word[r]   <= '0;
          reader_slot[r]   <= slot_of(desc_bcn[3:0], desc_orbit - offset_of[r]);
          reader_test[r]   <= desc_test;
          reader_frame[r]  <= desc_bcn[9:3];
          reader_bcn[r]    <= desc_bcn;
          reader_orbit[r]  <= desc_orbit - offset_of[r];
        end else if (reader_active[r]) begin
          reader_word[r] <= reader_word[r] + 1'b1;
          if (reader_word[r] == 4'd15)
            reader_active[r] <= 1'b0;
        end

        // Read the tag one cycle after the last word
        if (reader_active[r] && reader_word[r] == 4'd15 && !reader_test[r]) begin
          tag_address[r] <= reader_slot[r];
          tag_bcn[r]     <= reader_bcn[r];
          tag_orbit[r]   <= reader_orbit[r];
        end else if (!entry_valid[r]) begin
          tag_address[r] <= 1'b0;
        end

        // Follow the RAM latency, then the transport register
        data_valid[r]  <= reader_active[r];
        data_word[r]   <= reader_word[r];
        data_test[r]   <= reader_test[r];
        data_bcn[r]    <= reader_bcn[r];
        data_slot[r]   <= reader_slot[r];
        carry_valid[r] <= data_valid[r];
        carry_word[r]  <= data_word[r];
        carry_test[r]  <= data_test[r];
        carry_bcn[r]   <= data_bcn[r];
        carry_slot[r]  <= data_slot[r];
        carry_data[r]  <= data_test[r] ? played_word : buffer_word;
        tag_due[r]     <= data_valid[r] && data_word[r] == 4'd15 && !data_test[r];

        // Check the CRC and the BCN on the words as read
        final_due[r] <= 1'b0;
        if (carry_valid[r]) begin
          if (carry_word[r] == 4'd0) begin
            crc[r]    <= crc_data[r];
            bcn_ok[r] <= carry_data[r][11:0] == carry_bcn[r];
          end else if (carry_word[r] != 4'd15) begin
            crc[r] <= crc_carry[r] ^ crc_data[r];
          end else begin
            crc_final[r]    <= crc_last[r];
            crc_sent[r]     <= carry_data[r][31:16];
            final_bcn_ok[r] <= bcn_ok[r];
            final_due[r]    <= 1'b1;
          end
        end
        if (final_due[r])
          check_ok[r] <= crc_final[r] == crc_sent[r] && final_bcn_ok[r];

        // Compare the tag with the crossing and orbit expected
        if (tag_due[r])
          tag_match[r] <= tag_word[11:0] == tag_bcn[r] && tag_word[13:12] == tag_orbit[r]
                          && tag_word[14];
      end
    end

    // Expand the CRC into XOR trees
    for (genvar k = 0; k < 16; k++) begin : g_crc
      localparam logic [47:0] WORD_TERMS = crc_parity(k, 32);
      localparam logic [47:0] HALF_TERMS = crc_parity(k, 16);
      localparam logic        SEED = ^(FRAME_CRC_PRESET & WORD_TERMS[47:32]);

      assign crc_data[r][k]  = ^(carry_data[r] & WORD_TERMS[31:0])
                               ^ (carry_word[r] == 4'd0 ? SEED : 1'b0);
      assign crc_carry[r][k] = ^(crc[r] & WORD_TERMS[47:32]);
      assign crc_last[r][k]  = ^(crc[r] & HALF_TERMS[47:32]) ^ ^(carry_data[r][15:0] & HALF_TERMS[15:0]);
    end

    // Phase margin: node cycles from the write of word 15 to its read. The written
    // address counts through both slots, so the figure is unique up to 31 cycles.
    assign margin_now = from_gray(written_gray[5*r +: 5]) - {carry_slot[r], 4'd15};

    // Compare in one cycle and update in the next, which is safe because a reader sees
    // word 15 at most once in 16 cycles
    always_ff @(posedge clk) begin
      margin_seen  <= margin_now;
      margin_due   <= carry_valid[r] && carry_word[r] == 4'd15 && !carry_test[r];
      margin_kept  <= margin_seen;
      margin_lower <= margin_due && margin_seen < margin_of[r] && !clear_monitor;
      if (rst_aligner || clear_monitor)
        margin_of[r] <= 5'd31;
      else if (margin_lower)
        margin_of[r] <= margin_kept;

      // Report a copy of the minimum
      margin_min[5*r +: 5] <= margin_of[r];
    end

    // Register the timing inputs again for each carrier, like bcn_valid_in, bcn_in and
    // orbit_in, because the learn logic sits beside the carrier's tag RAM and one shared
    // copy crosses the die
    logic        learn_bcn_valid;
    logic [11:0] learn_bcn;
    logic [1:0]  learn_orbit;

    (* keep *) always_ff @(posedge clk) begin
      if (rst_aligner) begin
        learn_bcn_valid <= 1'b0;
        learn_bcn       <= '0;
        learn_orbit     <= '0;
      end else begin
        learn_bcn_valid <= core_bcn_valid;
        learn_bcn       <= core_bcn;
        learn_orbit     <= core_orbit;
      end
    end

    // Learn the carried phase and orbit offset from two equal reads of a tag
    always_ff @(posedge clk) begin
      if (rst_aligner || forget_all || !locked[r]) begin
        entry_valid[r]  <= 1'b0;
        phase_of[r]     <= '0;
        offset_of[r]    <= '0;
        learn_count[r]  <= '0;
        learn_first[r]  <= '0;
      end else if (!entry_valid[r] && learn_bcn_valid) begin
        learn_count[r] <= learn_count[r] + 1'b1;
        if (learn_count[r] == 3'd2)
          learn_first[r] <= tag_word;
        if (learn_count[r] == 3'd6 && tag_word == learn_first[r]) begin
          entry_valid[r] <= 1'b1;
          if (learn_first[r][11:0] <= learn_bcn) begin
            phase_of[r]  <= {learn_first[r][2] ^ learn_orbit[0], learn_first[r][1:0]};
            offset_of[r] <= learn_orbit - learn_first[r][13:12];
          end else begin
            phase_of[r]  <= {learn_first[r][2] ^ ~learn_orbit[0], learn_first[r][1:0]};
            offset_of[r] <= learn_orbit - 1'b1 - learn_first[r][13:12];
          end
        end
      end
    end

    assign entry_phase[3*r +: 3]  = phase_of[r];
    assign entry_offset[2*r +: 2] = offset_of[r];
  end

  // Word crossbar, one per pipeline stage
  for (genvar k = 0; k < 8; k++) begin : g_cross
    logic [7:0] select;
    assign select = line[2*k+2].valid ? line[2*k+2].carrier : line[2*k+3].carrier;
    always_comb begin
      cross_word[k] = '0;
      for (int r = 0; r < 8; r++)
        cross_word[k] = cross_word[k] | (carry_data[r] & {32{select[r]}});
    end
  end

  // Assemble the frames: stage k holds words 0 to 2k of its event. Each word register has
  // its own kept copy of its stage enable, registered like the line's valid bit, because one
  // shared enable drives up to 512 flip-flops around the crossbar and congests the router.
  for (genvar k = 0; k < 8; k++) begin : g_stage
    for (genvar w = 0; w <= 2*k; w++) begin : g_word
      localparam int ENTRY = w == 2*k ? 2*k+2 : 2*k+1;
      logic enable;

      (* keep *) always_ff @(posedge clk) begin
        if (rst_aligner)
          enable <= 1'b0;
        else
          enable <= line[ENTRY-1].valid;
      end

      // Take the new word, or the word of the stage before
      if (w >= 2*k-1) begin : g_new
        always_ff @(posedge clk)
          if (enable)
            stage_word[k][w] <= cross_word[ENTRY/2-1];
      end else begin : g_shift
        always_ff @(posedge clk)
          if (enable)
            stage_word[k][w] <= stage_word[k-1][w];
      end
    end
  end

  // Hold the full frame, then pass it on with the verdict
  for (genvar w = 0; w < 16; w++) begin : g_frame
    logic full_enable;
    logic out_enable;

    (* keep *) always_ff @(posedge clk) begin
      if (rst_aligner) begin
        full_enable <= 1'b0;
        out_enable  <= 1'b0;
      end else begin
        full_enable <= line[16].valid;
        out_enable  <= line[18].valid;
      end
    end

    always_ff @(posedge clk) begin
      if (full_enable)
        frame_full[32*w +: 32] <= frame_next[32*w +: 32];
      if (out_enable)
        frame_out[32*w +: 32] <= frame_full[32*w +: 32];
    end
  end

  assign frame_next = {cross_word[7], stage_word[7][14], stage_word[7][13], stage_word[7][12],
                       stage_word[7][11], stage_word[7][10], stage_word[7][9], stage_word[7][8],
                       stage_word[7][7], stage_word[7][6], stage_word[7][5], stage_word[7][4],
                       stage_word[7][3], stage_word[7][2], stage_word[7][1], stage_word[7][0]};

  // Add the forward fields of both halves as word 15 comes in, so that the core takes the
  // sums from registers at J+4. Flag a field at either end of its range, which the node saturated.
  assign forward_fields = frame_next[493:442];

  function automatic logic forward_saturated(input logic [12:0] field);
    return field == 13'h0FFF || field == 13'h1000;
  endfunction

  always_ff @(posedge clk) begin
    if (line[17].valid) begin
      ev_forward_x <= 14'($signed(forward_fields[12:0])) + 14'($signed(forward_fields[38:26]));
      ev_forward_y <= 14'($signed(forward_fields[25:13])) + 14'($signed(forward_fields[51:39]));
      ev_forward_saturated <= forward_saturated(forward_fields[12:0]) || forward_saturated(forward_fields[25:13])
                              || forward_saturated(forward_fields[38:26]) || forward_saturated(forward_fields[51:39]);
    end
  end

  // Event stream
  always_ff @(posedge clk) begin
    if (rst_aligner) begin
      ev_verdict_valid <= 1'b0;
      ev_good          <= 1'b0;
    end else begin
      ev_verdict_valid <= line[19].valid;
      ev_good          <= line[19].valid && line[19].accept
                          && (line[19].carrier & check_ok & (tag_match | {8{line[19].test}})) != 8'd0;
    end
  end

  assign ev_jets_valid = line[14].valid;
  assign ev_bcn        = line[14].bcn;
  assign ev_test       = line[14].test;
  assign ev_jets       = {stage_word[6][11][7:0], stage_word[6][10], stage_word[6][9],
                          stage_word[6][8], stage_word[6][7], stage_word[6][6], stage_word[6][5],
                          stage_word[6][4], stage_word[6][3], stage_word[6][2], stage_word[6][1],
                          stage_word[6][0][31:12]};
  assign ev_sums_valid = line[16].valid;
  assign ev_towers     = {stage_word[7][13][25:0], stage_word[7][12], stage_word[7][11][31:8]};
  assign ev_frame      = frame_out;

endmodule
