`timescale 1ns / 1ps

// Link and readout testbench
module link_readout_tb;
  import merger_pkg::*;
  `include "link_check.svh"

  localparam int    RECORD_DELAY   = 12;
  localparam int    LATENCY        = 160;
  localparam int    BCN_START      = 3300;
  localparam int    HISTORY        = 8192;
  localparam int    DATAGRAM_WORDS = 26;
  localparam real   TICK           = 25.0 / 12.0;
  localparam real   BIT_TIME       = 25.0 / 12.0;

  // Clocks. One tick is a bit time, and every rising edge of a crossing meets at tick 0.
  logic   eclk = 1'b0;
  logic   clk_link = 1'b0;
  logic   clk_core = 1'b0;
  logic   clk_bunch = 1'b0;
  logic   clk_eth = 1'b0;
  longint tick = 0;

  initial begin
    forever begin
      #((tick + 1) * TICK - $realtime);
      tick = tick + 1;
      eclk      = (tick % 2) == 0;
      clk_link  = (tick % 4) < 2;
      clk_core  = (tick % 6) < 3;
      clk_bunch = (tick % 12) < 6;
    end
  end

  initial begin
    #0.3;
    forever #4.0 clk_eth = ~clk_eth;
  end

  // Phase references, as the clocking and timing units give them
  logic [1:0] link_phase = 2'd0;
  logic       core_phase = 1'b0;

  always @(posedge clk_link) link_phase <= 2'((tick % 12) / 4);
  always @(posedge clk_core) core_phase <= 1'((tick % 12) / 6);

  // Device under test
  logic                   rst_core = 1'b1;
  logic                   rst_core_board = 1'b1;
  logic                   rst_link = 1'b1;
  logic                   rst_link_board = 1'b0;
  logic                   rst_eth = 1'b1;
  logic                   rst_eth_board = 1'b1;
  logic                   rec_valid = 1'b0;
  logic [RECORD_BITS-1:0] rec_data = '0;
  logic                   rec_layout = 1'b0;
  logic [2:0]             rec_ahead = '0;
  logic [11:0]            rec_bcn = '0;
  logic [FRAME_BITS-1:0]  rec_frame = '0;
  logic                   ro_busy;
  logic [11:0]            core_bcn = '0;
  logic [15:0]            core_orbit = '0;
  logic                   core_bcn_valid = 1'b0;
  logic                   core_accept = 1'b0;
  logic [11:0]            core_accept_bcn = '0;
  logic [1:0]             core_accept_orbit = '0;
  logic [LINK_LANES-1:0]  link_data;
  logic                   link_clk;
  logic                   ro_rd_en = 1'b0;
  logic [32:0]            ro_rd_data;
  logic                   ro_rd_empty;
  logic                   reg_req = 1'b0;
  logic                   reg_write = 1'b0;
  logic [15:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic                   reg_error;
  logic [31:0]            reg_rdata;

  link_readout dut (.*);

  // Crossing numbering and stored crossings
  function automatic int bcn_of(input longint crossing);
    return int'((crossing + BCN_START) % ORBIT_LENGTH);
  endfunction

  // A bunch reset restarts the orbit count, which orbit_shift models
  int orbit_shift = 0;

  function automatic int orbit_of(input longint crossing);
    return int'((crossing + BCN_START) / ORBIT_LENGTH) - orbit_shift;
  endfunction

  logic [RECORD_BITS-1:0] records [HISTORY];
  logic [FRAME_BITS-1:0]  frames [HISTORY];
  bit                     layouts [HISTORY];

  function automatic logic [RECORD_BITS-1:0] random_record(input bit layout2);
    logic [RECORD_BITS-1:0] record;
    for (int i = 0; i < RECORD_BITS / 32; i++)
      record[32*i +: 32] = $urandom;
    record[REC_CRC_LSB +: 8] = record_crc_layout(record, layout2);
    return record;
  endfunction

  function automatic logic [FRAME_BITS-1:0] random_frame();
    logic [FRAME_BITS-1:0] frame;
    for (int i = 0; i < FRAME_BITS / 32; i++)
      frame[32*i +: 32] = $urandom;
    return frame;
  endfunction

  // Core and timing model. The record of crossing k has rec_valid in core cycle
  // 2 * (k + RECORD_DELAY) + record_shift, and a read delay parity change moves
  // record_shift by one. The reset read delay puts rec_valid in core phase 1.
  int      record_shift = 1;
  bit      records_on = 1'b1;
  longint  records_from = 0;
  int      drop_percent = 0;
  int      records_made = 0;
  int      last_made_phase = 1;
  longint  last_made_cycle = 0;
  int      phase_changes [2] = '{0, 0};
  int      spaced_three = 0;
  bit      layout_two = 1'b0;
  bit      layout_random = 1'b0;
  bit      bcn_valid_state = 1'b0;
  longint  valid_from = 0;
  bit      epoch_open = 1'b0;
  longint  epoch_first = 0;
  bit      accept_request = 1'b0;
  int      restart_index = 0;
  bit      stale_allowed = 1'b0;
  bit      gaps_allowed = 1'b0;
  int      events_in_epoch [int];
  int      epoch_lossy [int];

  typedef struct {
    longint crossing;
    bit     no_data;
    bit     may_be_stale;
  } expected_t;

  expected_t expected [longint];

  typedef struct {
    logic [RECORD_BITS-1:0] data;
    bit                     layout2;
    int                     phase;
    realtime                start;
  } link_entry_t;

  link_entry_t link_queue [$];

  // Schedule of the next AHEAD core cycles, cleared by a core reset like the core's
  // event pipeline. planned[i] is rec_valid i cycles after the current one.
  localparam int AHEAD = 4;

  bit      planned [AHEAD + 1];
  longint  planned_crossing [AHEAD + 1];
  longint  last_planned_cycle = 0;
  longint  last_planned_crossing = -1;

  initial
    for (int i = 0; i <= AHEAD; i++)
      planned[i] = 1'b0;

  function automatic longint event_key(input int restart, input int number);
    return (longint'(restart) << 32) | longint'(number);
  endfunction

  always @(posedge clk_core) begin
    longint now;
    longint named;
    longint cycle;
    longint target;
    int     phase;
    phase = int'((tick % 12) / 6);
    now   = tick / 12;
    cycle = tick / 6;
    rec_valid   <= 1'b0;
    core_accept <= 1'b0;

    if (rst_core) begin
      bcn_valid_state = 1'b0;
      epoch_open      = 1'b0;
      for (int i = 0; i <= AHEAD; i++)
        planned[i] = 1'b0;
      rec_ahead <= '0;
    end else begin
      if (phase == 0) begin
        bcn_valid_state = now >= valid_from;

        // Open the epoch at the BCR crossing, where the BCN turns valid
        if (!bcn_valid_state) begin
          epoch_open = 1'b0;
        end else if (!epoch_open) begin
          epoch_open  = 1'b1;
          epoch_first = now;
        end

        core_bcn       <= 12'(bcn_of(now));
        core_orbit     <= 16'(orbit_of(now));
        core_bcn_valid <= bcn_valid_state;

        // Accept the crossing LATENCY before this one
        if (accept_request) begin
          accept_request = 1'b0;
          named = now - LATENCY;
          core_accept       <= 1'b1;
          core_accept_bcn   <= 12'(bcn_of(named));
          core_accept_orbit <= 2'(orbit_of(named));
          if (!events_in_epoch.exists(restart_index))
            events_in_epoch[restart_index] = 0;
          expected[event_key(restart_index + 1, events_in_epoch[restart_index])] =
            '{crossing: named, may_be_stale: stale_allowed,
              no_data: !bcn_valid_state || named < epoch_first};
          events_in_epoch[restart_index] = events_in_epoch[restart_index] + 1;
        end
      end

      // Plan the record AHEAD cycles on. Records stay two core cycles apart and in
      // crossing order, so a parity change leaves three cycles between two records.
      for (int i = 0; i < AHEAD; i++) begin
        planned[i]          = planned[i + 1];
        planned_crossing[i] = planned_crossing[i + 1];
      end
      target = cycle + AHEAD;
      planned[AHEAD] = 1'b0;
      if (records_on && target >= records_from && (target - record_shift) % 2 == 0) begin
        longint crossing;
        crossing = (target - record_shift) / 2 - RECORD_DELAY;
        if (crossing > last_planned_crossing && target - last_planned_cycle >= 2 &&
            $urandom_range(99) >= drop_percent) begin
          planned[AHEAD]          = 1'b1;
          planned_crossing[AHEAD] = crossing;
          last_planned_cycle      = target;
          last_planned_crossing   = crossing;
        end
      end
      rec_ahead <= {planned[4], planned[3], planned[2]};

      // Produce the record of an earlier crossing
      if (planned[0]) begin
        longint crossing;
        logic [RECORD_BITS-1:0] record;
        bit layout2;
        crossing = planned_crossing[0];
        layout2 = layout_random ? 1'($urandom) : layout_two;
        record = random_record(layout2);
        records[crossing % HISTORY] = record;
        frames[crossing % HISTORY] = random_frame();
        layouts[crossing % HISTORY] = layout2;
        rec_valid  <= 1'b1;
        rec_data   <= record;
        rec_layout <= layout2;
        rec_bcn    <= 12'(bcn_of(crossing));
        rec_frame  <= frames[crossing % HISTORY];
        link_queue.push_back('{data: record, layout2: layout2, phase: phase, start: tick * TICK});
        records_made = records_made + 1;
        if (phase != last_made_phase)
          phase_changes[phase] = phase_changes[phase] + 1;
        if (cycle - last_made_cycle == 3)
          spaced_three = spaced_three + 1;
        last_made_phase = phase;
        last_made_cycle = cycle;
      end
    end
  end

  // Check the model itself: rec_ahead bits 0, 1 and 2 announce rec_valid 2, 3 and 4 cycles
  // ahead, in every stretch of five cycles without a core reset
  logic [2:0] ahead_history [1:4];
  int         cycles_in_run = 0;

  always @(posedge clk_core) begin
    if (rst_core) begin
      cycles_in_run = 0;
    end else begin
      cycles_in_run = cycles_in_run + 1;
      if (cycles_in_run >= 5)
        expect_true(rec_valid == ahead_history[2][0] && rec_valid == ahead_history[3][1] &&
                    rec_valid == ahead_history[4][2],
                    $sformatf("model rec_valid %0d against rec_ahead %03b, %03b, %03b", rec_valid,
                              ahead_history[2], ahead_history[3], ahead_history[4]));
    end
    for (int i = 4; i > 1; i--)
      ahead_history[i] = ahead_history[i - 1];
    ahead_history[1] = rec_ahead;
  end

  // Link receiver: sample every bit in its middle and frame on the clock lane. The
  // filler must carry the layout of the last record sent, or layout 1 after a board
  // reset, and either one while a change may still be in flight.
  function automatic logic [RECORD_BITS-1:0] filler(input bit layout2);
    logic [RECORD_BITS-1:0] record;
    record = '0;
    record[REC_STATUS_LSB + STATUS_EMPTY] = 1'b1;
    record[REC_STATUS_LSB + STATUS_BUSY]  = 1'b1;
    record[REC_CRC_LSB +: 8] = record_crc_preset(record, layout2 ? 8'h5A : 8'hFF);
    return record;
  endfunction

  bit          link_copy = 1'b0;
  realtime     copy_changed_until = 0.0;
  int          fillers_layout [2] = '{0, 0};

  logic [11:0] lane_bits [LINK_LANES];
  logic [11:0] clock_bits = '0;
  bit          filler_allowed = 1'b1;
  bit          link_checking = 1'b1;
  realtime     grace_until = 0.0;
  int          records_seen = 0;
  int          fillers_seen = 0;
  int          stale_seen = 0;
  int          record_mismatches = 0;
  int          latency_errors = 0;
  int          records_lost = 0;
  int          second_copies = 0;
  int          filler_errors = 0;
  int          pattern_errors = 0;
  logic [RECORD_BITS-1:0] last_sent = '0;

  // First record bit after the start of the rec_valid cycle, in bit times
  localparam int LATENCY_BITS [2] = '{10, 12};

  // Start of a record or filler in bits after the bunch edge, for capture in core phase 0
  // and 1. Fillers use the phase of the last record, and phase 1 after a board reset.
  localparam int FILLER_OFFSET [2] = '{10, 6};

  int          filler_phase = 1;
  realtime     filler_free_until = 0.0;
  realtime     frame_last = -1.0;
  bit          frame_last_filler = 1'b0;
  bit          entry_pending = 1'b0;
  int          entry_gaps [int];

  initial
    for (int lane = 0; lane < LINK_LANES; lane++)
      lane_bits[lane] = '0;

  // Round to whole bit times
  function automatic longint bits_of(input realtime time_ns);
    return longint'(time_ns / BIT_TIME);
  endfunction

  // Forget the last frame over a link reset, whose lanes stay low
  always @(posedge rst_link) begin
    frame_last = -1.0;
    entry_pending = 1'b0;
  end

  // Check the clock lane: every high run is six bits, followed by at least six low bits,
  // and the lanes stay low while the clock lane idles. A link reset may cut a run.
  int          clock_ones = 0;
  int          clock_zeros = 6;
  realtime     pattern_free_until = 0.0;

  always @(rst_link)
    pattern_free_until = $realtime + 50.0;

  task automatic pattern_error(input string what);
    if (!rst_link && $realtime >= pattern_free_until && link_checking) begin
      pattern_errors = pattern_errors + 1;
      expect_true(1'b0, what);
    end
  endtask

  always @(eclk) begin
    #1.0;
    for (int lane = 0; lane < LINK_LANES; lane++)
      lane_bits[lane] = {lane_bits[lane][10:0], link_data[lane]};
    clock_bits = {clock_bits[10:0], link_clk};

    if (link_clk) begin
      if (clock_ones == 0 && clock_zeros < 6)
        pattern_error($sformatf("clock lane high after %0d low bits", clock_zeros));
      clock_ones  = clock_ones + 1;
      clock_zeros = 0;
    end else begin
      if (clock_ones != 0 && clock_ones != 6)
        pattern_error($sformatf("clock lane high for %0d bits", clock_ones));
      clock_zeros = clock_zeros + 1;
      clock_ones  = 0;
      if (clock_zeros > 6 && link_data != '0)
        pattern_error($sformatf("lanes %04h while the clock lane idles", link_data));
    end

    if (clock_bits == 12'b1111_1100_0000 && link_checking)
      take_record($realtime - 1.0 - 11 * BIT_TIME);
  end

  // Catch records that never leave: each must be framed by the end of its own slot
  always @(posedge clk_link) begin
    if (!rst_link && link_checking)
      while (link_queue.size() > 0 &&
             $realtime > link_queue[0].start + (LATENCY_BITS[link_queue[0].phase] + 12) * BIT_TIME + 2.0) begin
        records_lost = records_lost + 1;
        expect_true(1'b0, $sformatf("record with rec_valid at %0.3f ns in core phase %0d never sent",
                                    link_queue[0].start, link_queue[0].phase));
        void'(link_queue.pop_front());
      end
  end

  // No record late, different, lost or sent twice, no filler or clock lane error
  function automatic bit link_clean();
    return latency_errors == 0 && record_mismatches == 0 && records_lost == 0 && second_copies == 0 &&
           pattern_errors == 0 && filler_errors == 0;
  endfunction

  task automatic take_record(input realtime first_bit);
    logic [RECORD_BITS-1:0] record;
    int edge_phase;
    int gap;
    int wanted;
    for (int lane = 0; lane < LINK_LANES; lane++)
      for (int i = 0; i < LANE_BITS; i++)
        record[LANE_BITS*lane + i] = lane_bits[lane][11 - i];

    edge_phase = bits_of(first_bit) % 12 == FILLER_OFFSET[0] ? 0 :
                 bits_of(first_bit) % 12 == FILLER_OFFSET[1] ? 1 : -1;
    gap = frame_last < 0.0 ? -1 : int'(bits_of(first_bit) - bits_of(frame_last));

    if (record == filler(1'b0) || record == filler(1'b1)) begin
      fillers_seen = fillers_seen + 1;
      fillers_layout[record == filler(1'b1)] = fillers_layout[record == filler(1'b1)] + 1;
      if (!filler_allowed) begin
        filler_errors = filler_errors + 1;
        expect_true(1'b0, $sformatf("filler record at %0.3f ns while the core runs", first_bit));
      end else if ($realtime >= filler_free_until) begin
        if (edge_phase != filler_phase) begin
          filler_errors = filler_errors + 1;
          expect_true(1'b0, $sformatf("filler at %0.3f ns, %0d bits after a bunch edge, expected the edge of phase %0d",
                                      first_bit, bits_of(first_bit) % 12, filler_phase));
        end

        // One filler every crossing, and no crossing left out when the core reset starts
        if (gap >= 0 && frame_last_filler && gap != 12) begin
          filler_errors = filler_errors + 1;
          expect_true(1'b0, $sformatf("filler at %0.3f ns, %0d bits after the filler before", first_bit, gap));
        end
        if (gap >= 0 && !frame_last_filler && entry_pending) begin
          entry_gaps[gap] = entry_gaps.exists(gap) ? entry_gaps[gap] + 1 : 1;
          if (gap != 12) begin
            filler_errors = filler_errors + 1;
            expect_true(1'b0, $sformatf("first filler of a core reset at %0.3f ns, %0d bits after the last record",
                                        first_bit, gap));
          end
        end
      end
      entry_pending = 1'b0;
      if ($realtime >= copy_changed_until)
        expect_true((record == filler(1'b1)) == link_copy,
                    $sformatf("filler with the CRC of layout %0d, expected layout %0d",
                              1 + (record == filler(1'b1)), 1 + link_copy));
      frame_last = first_bit;
      frame_last_filler = 1'b1;
      return;
    end

    if (record == last_sent && records_seen > 0) begin
      second_copies = second_copies + 1;
      expect_true(1'b0, $sformatf("second copy of a record at %0.3f ns", first_bit));
    end else if ((link_queue.size() == 0 || link_queue[0].data != record) && $realtime < grace_until) begin
      stale_seen = stale_seen + 1;
    end else if (link_queue.size() == 0 || link_queue[0].data != record) begin
      record_mismatches = record_mismatches + 1;
      expect_true(1'b0, $sformatf("link record at %0.3f ns differs from the next core record", first_bit));
    end else begin
      if (bits_of(first_bit) - bits_of(link_queue[0].start) != LATENCY_BITS[link_queue[0].phase] ||
          first_bit - link_queue[0].start > LATENCY_BITS[link_queue[0].phase] * BIT_TIME + 0.01 ||
          first_bit - link_queue[0].start < LATENCY_BITS[link_queue[0].phase] * BIT_TIME - 0.01) begin
        latency_errors = latency_errors + 1;
        expect_true(1'b0, $sformatf("first bit at %0.3f ns, %0.3f ns after rec_valid in core phase %0d at %0.3f ns",
                                    first_bit, first_bit - link_queue[0].start, link_queue[0].phase,
                                    link_queue[0].start));
      end

      // The first record follows the last filler by a crossing in the same phase. A phase 1
      // filler leaves out the crossing before a phase 0 record, and a phase 0 filler the
      // crossing of a phase 1 record.
      if (filler_allowed && gap >= 0 && frame_last_filler && $realtime >= filler_free_until) begin
        wanted = filler_phase == link_queue[0].phase ? 12 : filler_phase == 1 ? 16 : 20;
        if (gap != wanted) begin
          filler_errors = filler_errors + 1;
          expect_true(1'b0, $sformatf("first record at %0.3f ns, %0d bits after the last filler, expected %0d",
                                      first_bit, gap, wanted));
        end
      end

      if (link_queue[0].layout2 != link_copy)
        copy_changed_until = $realtime + 60.0;
      link_copy = link_queue[0].layout2;
      filler_phase = link_queue[0].phase;
      last_sent = record;
      void'(link_queue.pop_front());
      records_seen = records_seen + 1;
      filler_allowed = 1'b0;
    end
    frame_last = first_bit;
    frame_last_filler = 1'b0;
  endtask

  // Readout reader with random stalls
  bit          reader_on = 1'b1;
  logic [32:0] datagram [DATAGRAM_WORDS];
  int          word_count = 0;
  int          datagrams_seen = 0;
  int          nodata_seen = 0;
  int          flagged_seen = 0;
  int          stale_seen_readout = 0;
  int          layout_flags [2] = '{0, 0};
  int          next_event [int];
  bit          received [longint];

  // Count answer outputs driven outside an answer cycle, resets included. The engine masks
  // the units it does not address, but the outputs must still rest at zero.
  int          idle_answers = 0;

  always @(posedge clk_eth)
    if (!reg_ack && (reg_error || reg_rdata != '0))
      idle_answers = idle_answers + 1;

  // The Ethernet port is reset with the Ethernet domain and drops its partial datagram
  always @(posedge clk_eth) begin
    if (rst_eth) begin
      word_count = 0;
    end else if (ro_rd_en && !ro_rd_empty) begin
      datagram[word_count] = ro_rd_data;
      word_count = word_count + 1;
      if (word_count == DATAGRAM_WORDS) begin
        check_datagram();
        word_count = 0;
      end
    end
    ro_rd_en <= reader_on && ($urandom % 4 != 0);
  end

  task automatic check_datagram();
    int restart;
    int number;
    longint key;
    expected_t entry;
    logic [RECORD_BITS-1:0] record;
    logic [FRAME_BITS-1:0] frame;
    datagrams_seen = datagrams_seen + 1;
    flagged_seen = flagged_seen + datagram[2][0];
    for (int i = 0; i < DATAGRAM_WORDS; i++)
      expect_true(datagram[i][32] == (i == DATAGRAM_WORDS - 1), "last flag on the wrong word");
    expect_true(datagram[0][31:0] == 32'h4D450110, "datagram header word");
    number  = int'(datagram[1][31:0]);
    restart = int'(datagram[2][31:16]);
    key = event_key(restart, number);

    // Every datagram must be one that was accepted, seen once, in order
    if (!expected.exists(key)) begin
      expect_true(1'b0, $sformatf("phantom datagram, restart %0d event %0d", restart, number));
      return;
    end
    entry = expected[key];
    expect_true(!received.exists(key), $sformatf("duplicate datagram, restart %0d event %0d", restart, number));
    received[key] = 1'b1;
    if (!next_event.exists(restart))
      next_event[restart] = 0;
    if (gaps_allowed)
      expect_true(number >= next_event[restart],
                  $sformatf("event %0d of restart %0d after %0d", number, restart, next_event[restart] - 1));
    else
      expect_true(number == next_event[restart],
                  $sformatf("event %0d of restart %0d, expected %0d", number, restart, next_event[restart]));
    next_event[restart] = number + 1;

    // Check the crossing and its data
    expect_true(datagram[3][27:16] == 12'(bcn_of(entry.crossing)), "datagram BCN");
    expect_true(datagram[3][15:0] == 16'(orbit_of(entry.crossing)), "datagram orbit");
    for (int w = 0; w < 16; w++)
      frame[32*w +: 32] = datagram[4 + w][31:0];
    for (int w = 0; w < 6; w++)
      record[32*w +: 32] = datagram[20 + w][31:0];
    if (entry.may_be_stale && datagram[2][15:0] == 16'h0001) begin
      stale_seen_readout = stale_seen_readout + 1;
      expect_true(frame == '0 && record == '0, "no-data datagram carries data");
    end else if (entry.no_data) begin
      nodata_seen = nodata_seen + 1;
      expect_true(datagram[2][15:0] == 16'h0001,
                  $sformatf("flags %04h on crossing %0d, expected no-data", datagram[2][15:0], entry.crossing));
      expect_true(frame == '0 && record == '0, "no-data datagram carries data");
    end else begin
      expect_true(datagram[2][0] == 1'b0, $sformatf("no-data flag on crossing %0d", entry.crossing));
      expect_true(frame == frames[entry.crossing % HISTORY], "datagram frame");
      expect_true(record == records[entry.crossing % HISTORY], "datagram record");
      expect_true(datagram[2][1] == record[REC_STATUS_LSB + STATUS_EMPTY], "frame failed flag");
      expect_true(datagram[2][2] == record[REC_STATUS_LSB + STATUS_TEST], "test pattern flag");
      expect_true(datagram[2][3] == layouts[entry.crossing % HISTORY],
                  $sformatf("layout flag %0d on crossing %0d of layout %0d", datagram[2][3], entry.crossing,
                            1 + layouts[entry.crossing % HISTORY]));
      expect_true(datagram[2][15:4] == '0, "flags bits 15:4");
      layout_flags[datagram[2][3]] = layout_flags[datagram[2][3]] + 1;
    end
  endtask

  // The applied threshold must not move while the Ethernet domain restarts
  bit watch_threshold = 1'b0;
  int threshold_changes = 0;

  always @(posedge clk_core)
    if (watch_threshold && dut.busy_threshold != 10'd300)
      threshold_changes = threshold_changes + 1;

  // Register access on the Ethernet clock. Every answer comes on the third edge after
  // the request.
  task automatic reg_access(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    unit_access(4'd3, write, offset, wdata, rdata, error);
  endtask

  task automatic unit_access(input logic [3:0] unit, input bit write, input logic [11:0] offset,
                             input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int wait_cycles;
    @(posedge clk_eth);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = {unit, offset};
    reg_wdata = wdata;
    @(posedge clk_eth);
    #1;
    reg_req = 1'b0;
    wait_cycles = 0;
    while (!reg_ack && wait_cycles < 1024) begin
      @(posedge clk_eth);
      #1;
      wait_cycles = wait_cycles + 1;
    end
    expect_true(reg_ack, "register access not acknowledged");
    expect_true(wait_cycles == 2, $sformatf("answer %0d cycles after the request", wait_cycles + 1));
    rdata = reg_rdata;
    error = reg_error;
    @(posedge clk_eth);
    #1;
    expect_true(!reg_ack && !reg_error && reg_rdata == '0, "answer held past its cycle");
  endtask

  task automatic wait_crossings(input int count);
    repeat (count) @(posedge clk_bunch);
  endtask

  task automatic accept_once();
    @(posedge clk_bunch);
    accept_request = 1'b1;
  endtask

  // Request in phase 1 of the crossing before, so the accept names exactly this crossing
  task automatic accept_named(input longint crossing);
    while (!(tick / 12 == crossing + LATENCY - 1 && tick % 12 >= 6)) begin
      @(posedge clk_core);
      #0.1;
    end
    accept_request = 1'b1;
  endtask

  // Reset the core domain in the middle of traffic
  task automatic core_reset(input realtime length);
    core_reset_begin();
    #(length);
    core_reset_end();
  endtask

  task automatic core_reset_begin();
    rst_core = 1'b1;
    link_queue.delete();
    grace_until = $realtime + 60.0;
    entry_pending = !filler_allowed && records_on && drop_percent == 0;
    filler_allowed = 1'b1;
    epoch_lossy[restart_index] = 1;
    restart_index = restart_index + 1;
  endtask

  task automatic core_reset_end();
    @(posedge clk_core);
    rst_core <= 1'b0;
    valid_from = tick / 12 + 100;
  endtask

  task automatic drain(input int limit);
    int cycles;
    cycles = 0;
    while ((!ro_rd_empty || word_count != 0 || dut.u_fifo.wr_level != 0 ||
            dut.queue_count != 0 || dut.copy_state != 0) && cycles < limit) begin
      @(posedge clk_eth);
      cycles = cycles + 1;
    end
    repeat (20) @(posedge clk_eth);
  endtask

  task automatic check_epochs(input bit final_epoch_complete);
    foreach (events_in_epoch[index]) begin
      int got;
      got = next_event.exists(index + 1) ? next_event[index + 1] : 0;
      if (epoch_lossy.exists(index))
        expect_true(got <= events_in_epoch[index], "more datagrams than accepts");
      else if (final_epoch_complete)
        expect_true(got == events_in_epoch[index],
                    $sformatf("restart %0d: %0d of %0d datagrams", index + 1, got, events_in_epoch[index]));
    end
  endtask

  logic [31:0] value;
  bit          error;
  int          words;
  int          cycles;
  int          queued;
  int          fillers_before;
  int          phase_before;

  // Shifts of record_shift, each a parity change: all four pairs of phase and direction
  int          shift_steps [17] = '{-1, 1, 1, 1, -1, -1, -1, 1, 1, -1, 1, -1, -1, 1, -1, 1, -1};

  // Core resets from phase 0 to 0, 0 to 1, 1 to 1 and 1 to 0, each starting in either core phase
  int          reset_shifts [8] = '{0, 0, 1, 0, 0, -1, 1, -1};
  real         reset_starts [8] = '{4.0, 17.0, 4.0, 4.0, 17.0, 4.0, 17.0, 17.0};

  initial begin
    $display("link_readout_tb: link lanes, readout datagrams, busy, resets");
    valid_from = 40;

    // Ethernet first, then the core and link, as after power-up
    repeat (5) @(posedge clk_eth);
    rst_eth <= 1'b0;
    rst_eth_board <= 1'b0;
    @(posedge clk_eth);

    begin_test("register access in the first Ethernet cycle after reset");
    reg_access(1'b0, 12'h008, '0, value, error);
    expect_true(!error && value == 32'd1, $sformatf("restart count %0d, error %0d", value, error));
    reg_access(1'b0, 12'h004, '0, value, error);
    expect_true(error && value == 32'd1, $sformatf("core status in reset: error %0d, status %0d", error, value));
    reg_access(1'b0, 12'h000, '0, value, error);
    expect_true(!error && value == 32'd442, "busy threshold reset value");
    reg_access(1'b1, 12'h004, 32'd5, value, error);
    expect_true(error, "write to a read-only register accepted");
    end_test();

    // Hold the first record back by 20 crossings, so that the configuration fillers show
    #100;
    @(posedge clk_core);
    rst_core <= 1'b0;
    rst_core_board <= 1'b0;
    records_from = tick / 6 + 40;
    @(posedge clk_link);
    rst_link <= 1'b0;

    // Lanes and record serialization, rec_valid in core phase 1 as with the reset read delay
    begin_test("link lanes, rec_valid in core phase 1 from the start");
    link_checking = 1'b1;
    wait_crossings(300);
    $display("    %0d fillers at configuration, then %0d records", fillers_seen, records_seen);
    expect_true(records_seen >= 275, $sformatf("%0d records received", records_seen));
    expect_true(fillers_seen >= 15, $sformatf("%0d fillers before the first record", fillers_seen));
    expect_true(fillers_layout[0] == fillers_seen, "filler before the first record not in layout 1");
    expect_true(filler_errors == 0 && latency_errors == 0 && record_mismatches == 0 && records_lost == 0 &&
                pattern_errors == 0, "link errors");
    end_test();

    // Datagrams for accepts at a steady rate
    begin_test("accept to datagram payload");
    for (int i = 0; i < 40; i++) begin
      accept_once();
      wait_crossings(19);
    end
    drain(20000);
    check_epochs(1'b1);
    expect_true(datagrams_seen == 40, $sformatf("%0d datagrams", datagrams_seen));
    expect_true(nodata_seen == 0, $sformatf("%0d no-data datagrams", nodata_seen));
    end_test();

    // Busy threshold with the reader stopped. The staging ring takes 64 words first.
    begin_test("busy threshold");
    reg_access(1'b1, 12'h000, 32'd104, value, error);
    expect_true(!error, "threshold write refused");
    reader_on = 1'b0;
    wait_crossings(20);
    expect_true(!ro_busy, "busy before any accept");
    for (int k = 1; k <= 8; k++) begin
      accept_once();
      wait_crossings(30);
      words = (DATAGRAM_WORDS * k > 64) ? DATAGRAM_WORDS * k - 64 : 0;
      expect_true(ro_busy == (words >= 104), $sformatf("busy %0d with %0d words held", ro_busy, words));
    end
    reader_on = 1'b1;
    drain(20000);
    wait_crossings(4);
    expect_true(!ro_busy, "busy after the reader drained");
    check_epochs(1'b1);
    reg_access(1'b1, 12'h000, 32'd442, value, error);
    end_test();

    // Read delay parity changes while records flow. Every change leaves three core cycles
    // between two records, in either direction of the shift. The second round leaves a
    // quarter of the crossings without a record.
    begin_test("record phase changes while records flow");
    words = records_seen;
    cycles = records_made;
    queued = link_queue.size();
    fillers_before = fillers_seen;
    phase_changes = '{0, 0};
    for (int pass = 0; pass < 2; pass++) begin
      drop_percent = pass == 0 ? 0 : 25;
      for (int i = pass; i < $size(shift_steps); i++) begin
        wait_crossings(1 + $urandom % 12);
        record_shift = record_shift + shift_steps[i];
      end
    end
    wait_crossings(20);
    drop_percent = 0;
    wait_crossings(200);
    $display("    %0d changes to phase 0 and %0d to phase 1, %0d records three cycles apart",
             phase_changes[0], phase_changes[1], spaced_three);
    $display("    %0d records made, %0d sent", records_made - cycles, records_seen - words);
    expect_true(record_shift % 2 == 0, "records not back in core phase 0");
    expect_true(phase_changes[0] >= 12 && phase_changes[1] >= 12,
                $sformatf("%0d and %0d phase changes", phase_changes[0], phase_changes[1]));
    expect_true(records_seen - words == records_made - cycles + queued - link_queue.size(),
                $sformatf("%0d records sent of %0d", records_seen - words, records_made - cycles + queued - link_queue.size()));
    expect_true(fillers_seen == fillers_before, $sformatf("%0d fillers while the core runs", fillers_seen - fillers_before));
    reg_access(1'b0, 12'h00A, '0, value, error);
    expect_true(!error && value == 32'd0, $sformatf("link status %0h, capture at link phase 0 expected", value));
    expect_true(link_clean(), "link errors");
    end_test();

    // Fillers from a core reset up to the first record, at the edge of the phase before the
    // reset, with the first record in that phase and in the other one. Each pair of phases
    // is run with the reset starting in core phase 0 and in core phase 1.
    begin_test("fillers through a core reset, first record in either phase");
    for (int pass = 0; pass < $size(reset_shifts); pass++) begin
      phase_before = record_shift % 2;
      fillers_before = fillers_seen;
      words = records_seen;
      @(posedge clk_bunch);
      #(reset_starts[pass]);
      core_reset_begin();
      #300;
      reg_access(1'b0, 12'h00A, '0, value, error);
      expect_true(!error && value == {link_copy, 1'(phase_before), 1'b1},
                  $sformatf("link status %0h in the core reset after records in core phase %0d", value, phase_before));
      record_shift = record_shift + reset_shifts[pass];
      #100;
      core_reset_end();
      wait_crossings(30);
      $display("    reset from %0.1f ns into the crossing, core phase %0d before it, %0d after: %0d fillers, then %0d records",
               reset_starts[pass], phase_before, record_shift % 2, fillers_seen - fillers_before, records_seen - words);
      expect_true(fillers_seen - fillers_before >= 16, $sformatf("%0d fillers", fillers_seen - fillers_before));
      expect_true(records_seen - words >= 20, $sformatf("%0d records after the reset", records_seen - words));
    end
    expect_true(record_shift % 2 == 0, "records not back in core phase 0");
    expect_true(link_clean(), "link errors");
    end_test();

    // Core reset in mid-readout, FIFO pointers swept over the whole range
    begin_test("core reset in mid-readout, pointers swept");
    for (int k = 0; k < 40; k++) begin
      int target;
      target = (26 * k + (7 * k) % 26) % 1024;
      cycles = 0;
      while (dut.u_fifo.wr_ptr != 10'(target) || rst_core) begin
        @(posedge clk_core);
        cycles = cycles + 1;
        if (cycles % 40 == 0)
          accept_request = 1'b1;
      end
      #($urandom % 12);
      $display("    core reset %0d at FIFO write pointer %0d, read pointer %0d", k,
               dut.u_fifo.wr_ptr, dut.u_fifo.rd_ptr);
      core_reset(300.0);
      @(posedge clk_eth);
      reg_access(1'b0, 12'h004, '0, value, error);
      expect_true(error, "core status readable in the first cycle after the core reset");
      wait_crossings(60);
    end
    for (int i = 0; i < 10; i++) begin
      accept_once();
      wait_crossings(19);
    end
    wait_crossings(200);
    drain(40000);
    check_epochs(1'b1);
    expect_true(nodata_seen > 0, "no accept named a crossing before the pipeline refilled");
    reg_access(1'b0, 12'h008, '0, value, error);
    expect_true(value == 32'(restart_index + 1), $sformatf("restart count %0d", value));
    end_test();

    // Link reset alone: lanes low, readout unaffected
    begin_test("link reset alone");
    rst_link = 1'b1;
    link_queue.delete();
    grace_until = $realtime + 60.0;
    accept_once();
    repeat (20) begin
      @(posedge clk_link);
      #1;
      expect_true(link_data == '0 && link_clk == 1'b0, "lanes driven in link reset");
    end
    @(posedge clk_link);
    rst_link <= 1'b0;
    link_queue.delete();
    grace_until = $realtime + 60.0;
    words = records_seen;
    @(posedge clk_eth);
    reg_access(1'b0, 12'h00A, '0, value, error);
    expect_true(error && value == 32'd1, "link status readable in the first cycle after the link reset");
    reg_access(1'b0, 12'h004, '0, value, error);
    expect_true(!error, "readout status refused after the link reset");
    wait_crossings(100);
    expect_true(records_seen - words >= 95, $sformatf("%0d records after the link reset", records_seen - words));
    drain(20000);
    check_epochs(1'b1);
    end_test();

    // Bunch reset alone: the BCN turns invalid while the core and the link run on
    begin_test("bunch reset alone, BCN invalid while the core runs");
    reg_access(1'b0, 12'h008, '0, value, error);
    words = int'(value);
    cycles = records_seen;
    valid_from = tick / 12 + 1000000;
    wait_crossings(4);
    expect_true(ro_busy, "not busy while the BCN is invalid");
    for (int i = 0; i < 4; i++) begin
      accept_once();
      wait_crossings(19);
    end
    valid_from = tick / 12 + 100;
    wait_crossings(120);
    expect_true(core_bcn_valid, "BCN still invalid");
    for (int i = 0; i < 6; i++) begin
      accept_once();
      wait_crossings(19);
    end
    drain(20000);
    check_epochs(1'b1);
    wait_crossings(4);
    expect_true(!ro_busy, "busy after the BCN is valid again");
    reg_access(1'b0, 12'h008, '0, value, error);
    expect_true(!error && int'(value) == words, $sformatf("restart count %0d after a bunch reset, was %0d", value, words));
    expect_true(records_seen - cycles >= 280, $sformatf("%0d records on the link", records_seen - cycles));
    expect_true(latency_errors == 0 && record_mismatches == 0, "link errors");
    end_test();

    // Accepts around the first BCR after a bunch reset. Records written after the BCR
    // still hold crossings from before it, which must ship without data.
    begin_test("accepts around the first BCR");
    cycles = flagged_seen;
    for (int pass = 0; pass < 4; pass++) begin
      valid_from = tick / 12 + 1000000;
      wait_crossings(20);
      valid_from = tick / 12 + 40;
      for (int i = 0; i < 4; i++)
        accept_named(valid_from - 14 + pass + 4 * i);
      $display("    BCR at crossing %0d, accepts named %0d to %0d", valid_from,
               valid_from - 14 + pass, valid_from - 2 + pass);
      drain(20000);
    end
    // Put the BCR at BCN 5 of orbit 0, so that the crossings before it are in orbit 65535
    for (int pass = 0; pass < 2; pass++) begin
      valid_from = tick / 12 + 1000000;
      wait_crossings(20);
      valid_from = tick / 12 + 40;
      valid_from = valid_from + (ORBIT_LENGTH + 5 - bcn_of(valid_from)) % ORBIT_LENGTH;
      orbit_shift = orbit_shift + orbit_of(valid_from);
      for (int i = 0; i < 4; i++)
        accept_named(valid_from - 14 + pass + 4 * i);
      $display("    BCR at crossing %0d, BCN %0d of orbit %0d, accepts named %0d to %0d", valid_from,
               bcn_of(valid_from), orbit_of(valid_from), valid_from - 14 + pass, valid_from - 2 + pass);
      drain(20000);
    end
    check_epochs(1'b1);
    expect_true(flagged_seen - cycles == 22, $sformatf("%0d of 24 datagrams flagged no-data, expected 22",
                                                      flagged_seen - cycles));
    wait_crossings(4);
    expect_true(!ro_busy, "busy after the BCN is valid again");
    end_test();

    // Entries overwritten while their descriptors wait must not ship another crossing
    begin_test("stale pipeline entries");
    reader_on = 1'b0;
    stale_allowed = 1'b1;
    for (int i = 0; i < 30; i++) begin
      accept_once();
      wait_crossings(19);
    end
    stale_allowed = 1'b0;
    wait_crossings(1000);
    reader_on = 1'b1;
    drain(40000);
    check_epochs(1'b1);
    expect_true(stale_seen_readout > 0, "no entry was overwritten while waiting");
    reg_access(1'b0, 12'h006, '0, value, error);
    expect_true(!error && value == 0, $sformatf("%0d accepts overflowed", value));
    end_test();

    // Ethernet reset alone in mid-readout
    begin_test("Ethernet reset in mid-readout");
    reg_access(1'b1, 12'h000, 32'd300, value, error);
    reg_access(1'b0, 12'h008, '0, value, error);
    words = int'(value);
    gaps_allowed = 1'b1;
    #1000;
    watch_threshold = 1'b1;
    for (int i = 0; i < 12; i++) begin
      accept_once();
      wait_crossings(19);
      if (i == 5) begin
        rst_eth = 1'b1;
        #200;
        @(posedge clk_eth);
        rst_eth <= 1'b0;
        @(posedge clk_eth);
        reg_access(1'b0, 12'h004, '0, value, error);
        expect_true(error, "core status readable in the first cycle after the Ethernet reset");
        #2000;
        reg_access(1'b0, 12'h000, '0, value, error);
        expect_true(!error && value == 32'd300, $sformatf("busy threshold %0d after the Ethernet reset", value));
      end
    end
    drain(40000);
    reg_access(1'b0, 12'h008, '0, value, error);
    expect_true(int'(value) == words, $sformatf("restart count %0d after the Ethernet reset, was %0d", value, words));
    gaps_allowed = 1'b0;
    watch_threshold = 1'b0;
    expect_true(threshold_changes == 0, $sformatf("core threshold changed %0d times", threshold_changes));
    end_test();

    // Ethernet reset that ends while the core is in reset. The core then holds no copy to
    // take back, so the Ethernet side must keep the count and the threshold.
    begin_test("Ethernet reset while the core is in reset");
    reg_access(1'b0, 12'h008, '0, value, error);
    words = int'(value);
    fork
      core_reset(6000);
      begin
        #1000;
        rst_eth = 1'b1;
        #200;
        @(posedge clk_eth);
        rst_eth <= 1'b0;
      end
    join
    wait_crossings(40);
    reg_access(1'b0, 12'h008, '0, value, error);
    expect_true(!error && int'(value) == words + 1,
                $sformatf("restart count %0d after one core reset, was %0d", value, words));
    reg_access(1'b0, 12'h000, '0, value, error);
    expect_true(!error && value == 32'd300,
                $sformatf("busy threshold %0d, error %0d, after the Ethernet reset", value, error));
    end_test();

    // Every answer code of unit 3, on the third edge after the request
    begin_test("register answers");
    unit_access(4'd2, 1'b0, 12'h000, '0, value, error);
    expect_true(error && value == 32'd2, $sformatf("read for unit 2: error %0d, status %0d", error, value));
    unit_access(4'd2, 1'b1, 12'h000, 32'd100, value, error);
    expect_true(error && value == 32'd2, $sformatf("write for unit 2: error %0d, status %0d", error, value));
    reg_access(1'b0, 12'h001, '0, value, error);
    expect_true(error && value == 32'd2, $sformatf("read of 0x001: error %0d, status %0d", error, value));
    reg_access(1'b0, 12'h00B, '0, value, error);
    expect_true(error && value == 32'd2, $sformatf("read of 0x00B: error %0d, status %0d", error, value));
    reg_access(1'b1, 12'h000, 32'd513, value, error);
    expect_true(error && value == 32'd2, $sformatf("threshold 513: error %0d, status %0d", error, value));
    reg_access(1'b1, 12'h000, 32'd512, value, error);
    expect_true(!error && value == 32'd0, $sformatf("threshold 512: error %0d, status %0d", error, value));
    reg_access(1'b0, 12'h000, '0, value, error);
    expect_true(!error && value == 32'd512, $sformatf("threshold reads %0d", value));
    reg_access(1'b1, 12'h000, 32'd442, value, error);
    reg_access(1'b0, 12'h005, '0, value, error);
    expect_true(!error && value == dut.event_count, $sformatf("event count reads %0d", value));
    reg_access(1'b0, 12'h009, '0, value, error);
    expect_true(!error && value == 32'd0, $sformatf("discard count reads %0d", value));
    reg_access(1'b0, 12'h00A, '0, value, error);
    expect_true(!error && value == 32'd0, $sformatf("link status reads %0h, rec_valid in core phase 0", value));
    end_test();

    // Layout flag of every datagram, with a change in mid-stream and then a random
    // layout for every record
    begin_test("datagram layout flag, layout changed in mid-stream");
    layout_flags = '{0, 0};
    for (int i = 0; i < 45; i++) begin
      if (i == 15)
        layout_two = 1'b1;
      if (i == 30)
        layout_random = 1'b1;
      accept_once();
      wait_crossings(19);
    end
    layout_random = 1'b0;
    drain(40000);
    check_epochs(1'b1);
    $display("    %0d datagrams of layout 1, %0d of layout 2", layout_flags[0], layout_flags[1]);
    expect_true(layout_flags[0] >= 15 && layout_flags[1] >= 10, "too few datagrams of either layout");
    expect_true(latency_errors == 0 && record_mismatches == 0, "link errors");
    end_test();

    // Layout 2 fillers through a core reset, then a core and link reset together as on a
    // PLL relock, with the link released first
    begin_test("filler CRC of layout 2 after a core reset and a link reset");
    wait_crossings(20);
    expect_true(link_copy == 1'b1, "last record on the link not in layout 2");
    words = fillers_layout[0];
    cycles = fillers_layout[1];
    core_reset(400.0);
    wait_crossings(4);
    $display("    %0d fillers in the core reset", fillers_layout[1] - cycles);
    expect_true(fillers_layout[1] - cycles >= 15, $sformatf("%0d layout 2 fillers", fillers_layout[1] - cycles));
    rst_core = 1'b1;
    rst_link = 1'b1;
    link_queue.delete();
    grace_until = $realtime + 60.0;
    filler_allowed = 1'b1;
    epoch_lossy[restart_index] = 1;
    restart_index = restart_index + 1;
    #300;
    @(posedge clk_link);
    rst_link <= 1'b0;
    cycles = fillers_layout[1];
    wait_crossings(30);
    $display("    %0d fillers after the link reset", fillers_layout[1] - cycles);
    expect_true(fillers_layout[1] - cycles >= 25, $sformatf("%0d layout 2 fillers", fillers_layout[1] - cycles));
    expect_true(fillers_layout[0] == words, $sformatf("%0d layout 1 fillers", fillers_layout[0] - words));
    end_test();

    // The board reset returns the copy to layout 1 and the fillers to the edge of the
    // reset read delay, link phase 2, although the last records were in core phase 0. The
    // first record after it is in phase 0 again.
    begin_test("filler CRC of layout 1 and filler phase after a board reset");
    words = fillers_layout[0];
    expect_true(filler_phase == 0, "last records before the board reset not in core phase 0");
    @(posedge clk_link);
    rst_link_board <= 1'b1;
    rst_core_board <= 1'b1;
    repeat (6) @(posedge clk_link);
    rst_link_board <= 1'b0;
    rst_core_board <= 1'b0;
    link_copy = 1'b0;
    filler_phase = 1;
    filler_free_until = $realtime + 75.0;
    copy_changed_until = $realtime + 60.0;
    wait_crossings(20);
    expect_true(fillers_layout[0] - words >= 15, $sformatf("%0d layout 1 fillers", fillers_layout[0] - words));
    reg_access(1'b0, 12'h00A, '0, value, error);
    expect_true(!error && value == 32'h3, $sformatf("link status %0h after the board reset, 3 expected", value));
    grace_until = $realtime + 60.0;
    words = records_seen;
    @(posedge clk_core);
    rst_core <= 1'b0;
    valid_from = tick / 12 + 100;
    wait_crossings(20);
    expect_true(records_seen - words >= 15, $sformatf("%0d records after the board reset", records_seen - words));
    expect_true(link_copy == 1'b1, "last record on the link not in layout 2");
    expect_true(link_clean(), "link errors");
    end_test();

    // Layout 1 again
    begin_test("filler CRC of layout 1 after a core reset");
    layout_two = 1'b0;
    wait_crossings(20);
    words = fillers_layout[0];
    cycles = fillers_layout[1];
    core_reset(400.0);
    wait_crossings(20);
    expect_true(fillers_layout[0] - words >= 15, $sformatf("%0d layout 1 fillers", fillers_layout[0] - words));
    expect_true(fillers_layout[1] == cycles, $sformatf("%0d layout 2 fillers", fillers_layout[1] - cycles));
    expect_true(latency_errors == 0 && record_mismatches == 0, "link errors");
    end_test();

    begin_test("first filler after each core reset");
    foreach (entry_gaps[gap])
      $display("    %0d core resets with the first filler %0d bits after the last record", entry_gaps[gap], gap);
    expect_true(entry_gaps.exists(12) && entry_gaps[12] >= 10, "too few core resets with records flowing");
    end_test();

    begin_test("answer outputs at zero outside the answer cycle");
    expect_true(idle_answers == 0, $sformatf("%0d cycles with an answer output set but no reg_ack", idle_answers));
    end_test();

    $display("link_readout_tb: %0d records on the link, %0d datagrams, %0d no-data",
             records_seen, datagrams_seen, nodata_seen);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a hang
  initial begin
    #5ms;
    $display("link_readout_tb: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
