// Testbench cases

    // spread the nodes over the alignment depth, latest last in cable order
    task automatic place_nodes(input real spread_ns, input real latest_ns, input real wander_ns, input real ppm);
        for (int n = 0; n < 8; n++) begin
            real offset = latest_ns - spread_ns * real'(7 - n) / 7.0;
            case (n)
                0: begin nodes[0].node.offset_ns = offset; nodes[0].node.wander_ns = wander_ns; nodes[0].node.wander_ppm = ppm; end
                1: begin nodes[1].node.offset_ns = offset; nodes[1].node.wander_ns = wander_ns; nodes[1].node.wander_ppm = ppm; end
                2: begin nodes[2].node.offset_ns = offset; nodes[2].node.wander_ns = wander_ns; nodes[2].node.wander_ppm = ppm; end
                3: begin nodes[3].node.offset_ns = offset; nodes[3].node.wander_ns = wander_ns; nodes[3].node.wander_ppm = ppm; end
                4: begin nodes[4].node.offset_ns = offset; nodes[4].node.wander_ns = wander_ns; nodes[4].node.wander_ppm = ppm; end
                5: begin nodes[5].node.offset_ns = offset; nodes[5].node.wander_ns = wander_ns; nodes[5].node.wander_ppm = ppm; end
                6: begin nodes[6].node.offset_ns = offset; nodes[6].node.wander_ns = wander_ns; nodes[6].node.wander_ppm = ppm; end
                default: begin nodes[7].node.offset_ns = offset; nodes[7].node.wander_ns = wander_ns; nodes[7].node.wander_ppm = ppm; end
            endcase
        end
        for (int n = 0; n < 8; n++)
            $display("  node %0d: phase %0d, offset %0.3f ns", n, CABLE_PHASE[n], latest_ns - spread_ns * real'(7 - n) / 7.0);
    endtask

    task automatic set_latency(input real latency_ns);
        nodes[0].node.latency_ns = latency_ns;
        nodes[1].node.latency_ns = latency_ns;
        nodes[2].node.latency_ns = latency_ns;
        nodes[3].node.latency_ns = latency_ns;
        nodes[4].node.latency_ns = latency_ns;
        nodes[5].node.latency_ns = latency_ns;
        nodes[6].node.latency_ns = latency_ns;
        nodes[7].node.latency_ns = latency_ns;
    endtask

    task automatic set_error_rate(input int per_mille);
        nodes[0].node.error_per_mille = per_mille;
        nodes[1].node.error_per_mille = per_mille;
        nodes[2].node.error_per_mille = per_mille;
        nodes[3].node.error_per_mille = per_mille;
        nodes[4].node.error_per_mille = per_mille;
        nodes[5].node.error_per_mille = per_mille;
        nodes[6].node.error_per_mille = per_mille;
        nodes[7].node.error_per_mille = per_mille;
    endtask

    task automatic mark_disturbance();
        disturbance_time = $realtime;
        disturbances++;
    endtask

    // stop the bunch clock pin, keeping the machine and the nodes running
    task automatic bunch_outage(input real length_ns);
        $display("  %0.3f ns: bunch clock stopped for %0.0f ns", $realtime, length_ns);
        mark_disturbance();
        clocks.bunch_enabled = 1'b0;
        #(length_ns);
        clocks.bunch_enabled = 1'b1;
        wait_board_ready();
        $display("  %0.3f ns: bunch clock restarted, flagged records allowed to crossing %0d", $realtime,
                 global_grace_until);
    endtask

    // Require good records after the last disturbance.
    task automatic expect_recovered(input string what);
        if (last_good_crossing <= global_grace_until) begin
            $display("  FAIL %s: no good record after crossing %0d (last good %0d)", what, global_grace_until,
                     last_good_crossing);
            failures++;
        end else begin
            $display("  %s: good records again from crossing %0d", what, global_grace_until);
        end
    endtask

    task automatic case_smoke();
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.3, 20.0);
        set_error_rate(5);
        clocks.bunch_ppm = 15.0;
        clocks.accepts_enabled = 1'b1;
        wait_crossings(crossings * 4 / 10);

        $display("  %0.3f ns: node 2 clock stopped for 1.5 us", $realtime);
        nodes[2].node.clock_stopped = 1'b1;
        #1500;
        nodes[2].node.clock_stopped = 1'b0;
        grace_until[2] = crossing + QUALIFY_CROSSINGS + 8 * 40;
        wait_crossings(crossings / 10);

        $display("  %0.3f ns: board reset", $realtime);
        mark_disturbance();
        board_reset_n = 1'b0;
        #500;
        board_reset_n = 1'b1;
        wait_board_ready();
        wait_crossings(crossings / 2);
        expect_recovered("board reset");
    endtask

    // R4: latest node at each phase step, the others up to 37.5 ns earlier. Step 0
    // is the earliest phase at which the latest node still reads a margin of 1, so it
    // has the longest latency.
    task automatic case_latency();
        int step_index = 0;
        real latest;
        real earliest_latency = 234.5;
        if ($value$plusargs("latency_step=%d", step_index)) ;
        if ($value$plusargs("node_latency_ns=%f", earliest_latency)) ;
        latest = 12.5 * real'(step_index) / 8.0;
        set_latency(earliest_latency);
        place_nodes(37.5, latest, 0.0, 0.0);
        while (crossing < global_grace_until)
            @(crossing);
        wait_crossings(crossings);
        for (int n = 0; n < 8; n++)
            if (latency_count[n] == 0 || latency_max[n] > 237500.0) begin
                $display("  FAIL node %0d latency above 237500 ps or not measured", n);
                failures++;
            end
        if (margin_of(7) != 1) begin
            $display("  FAIL latest node reads a phase margin of %0d, not 1", margin_of(7));
            failures++;
        end
    endtask

    // R3: bunch clock outages at random times, latency identical to the picosecond
    task automatic case_relock();
        int relocks = 20;
        if ($value$plusargs("relocks=%d", relocks)) ;
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        wait_crossings(crossings);
        for (int r = 0; r < relocks; r++) begin
            #($urandom_range(2000, 100) * 1.0);
            bunch_outage(1000.0 + $urandom_range(999) * 1.0);
            while (crossing < global_grace_until + 200)
                @(crossing);
            expect_recovered($sformatf("relock %0d", r));
        end
        for (int n = 0; n < 8; n++)
            if (latency_count[n] == 0 || latency_max[n] - latency_min[n] >= 0.5) begin
                $display("  FAIL node %0d latency not identical to the picosecond over relocks", n);
                failures++;
            end
        $display("  link clock slipped %0d times over %0d relocks", link_slips, relocks);
        if (link_slips == 0) begin
            $display("  FAIL the link clock divider never started in the wrong phase");
            failures++;
        end
    endtask

    // R2: orbit-coded energies, a node stopped for 10 us that restarts with CRC failures
    task automatic case_orbit();
        int variant = 1;
        if ($value$plusargs("variant=%d", variant)) ;
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.2, 10.0);
        nodes[0].node.orbit_coded = 1'b1;
        nodes[1].node.orbit_coded = 1'b1;
        nodes[2].node.orbit_coded = 1'b1;
        nodes[3].node.orbit_coded = 1'b1;
        nodes[4].node.orbit_coded = 1'b1;
        nodes[5].node.orbit_coded = 1'b1;
        nodes[6].node.orbit_coded = 1'b1;
        nodes[7].node.orbit_coded = 1'b1;
        wait_crossings(ORBIT + 1000);

        $display("  %0.3f ns: node 5 stopped for 10 us", $realtime);
        nodes[5].node.clock_stopped = 1'b1;
        #10000;
        nodes[5].node.clock_stopped = 1'b0;
        nodes[5].node.forced_kind = FRAME_BAD_CRC;
        nodes[5].node.force_kind = 1'b1;
        $display("  %0.3f ns: node 5 sends CRC failures for three orbits", $realtime);
        wait_crossings(3 * ORBIT);
        nodes[5].node.force_kind = 1'b0;
        if (variant == 2) begin
            $display("  %0.3f ns: node 5 sends good frames again", $realtime);
            grace_until[5] = crossing + 8 * 40;
            wait_crossings(ORBIT);
            if (last_good_node[5] <= grace_until[5]) begin
                $display("  FAIL node 5 did not relock");
                failures++;
            end
        end
    endtask

    // R6: bunch clock stop in mid-run with accepts continuing. In variant 2 the machine
    // restarts its orbit 3 crossings away while the pin is stopped, and in variant 3 the
    // orbit moves with the bunch clock running, so the first BCR corrects a valid BCN.
    task automatic case_bunch_stop();
        int variant = 1;
        if ($value$plusargs("variant=%d", variant)) ;
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.2, 10.0);
        clocks.accepts_enabled = 1'b1;
        wait_crossings(crossings / 2);
        if (variant == 3) begin
            move_orbit(3);
            grace_global(600);
            for (int n = 0; n < 8; n++)
                grace_until[n] = global_grace_until;
            while (crossing < global_grace_until + crossings / 2)
                @(crossing);
            expect_recovered("orbit moved by 3 crossings");
            return;
        end
        if (variant == 2)
            move_orbit(3);
        bunch_outage(20000.0);
        while (crossing < global_grace_until + crossings / 2)
            @(crossing);
        expect_recovered("bunch clock outage");
    endtask

    // Restart the machine orbit some crossings later, with nodes and BCR following
    task automatic move_orbit(input int shift);
        orbit_moved_bcr = (orbit_moved_at >= 0 ? orbit_moved_bcr : longint'(bcr_crossing)) + shift;
        orbit_moved_at = crossing + 2;
        $display("  %0.3f ns: machine orbit moved by %0d crossings from crossing %0d", $realtime, shift,
                 orbit_moved_at);
    endtask

    // A locked node restarts its frames one word later with its clock running. Node 0
    // is the earliest, so the move stays within its phase margin.
    task automatic case_boundary();
        real shift_ns = 12.5;
        if ($value$plusargs("shift_ns=%f", shift_ns)) ;
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        wait_crossings(crossings / 2);
        $display("  %0.3f ns: node 0 frames move %0.3f ns later", $realtime, shift_ns);
        nodes[0].node.boundary_shift_ns = shift_ns;
        grace_until[0] = crossing + 8 * 40;
        wait_crossings(crossings / 2);
        if (last_good_node[0] <= grace_until[0]) begin
            $display("  FAIL no good record after node 0 moved its boundary");
            failures++;
        end
        if (flagged_of_node[0] == 0) begin
            $display("  FAIL node 0 never lost its frame boundary");
            failures++;
        end
    endtask

    // A frame later than the phase margin, so the reads of node 7 meet its writes
    // in the alignment buffer. Its records may be flagged but never wrong.
    task automatic case_late_frame();
        real late_ns = 20.0;
        real sweep_ns = 6.0;
        real sweep_ppm = 100.0;
        int collisions_before;
        if ($value$plusargs("late_ns=%f", late_ns)) ;
        if ($value$plusargs("sweep_ns=%f", sweep_ns)) ;
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        while (crossing < global_grace_until)
            @(crossing);
        wait_crossings(400);

        $display("  %0.3f ns: node 7 frames %0.3f ns later, swept by %0.3f ns", $realtime, late_ns, sweep_ns);
        collisions_before = late_collisions();
        nodes[7].node.offset_ns = late_ns;
        nodes[7].node.wander_ns = sweep_ns;
        nodes[7].node.wander_ppm = sweep_ppm;
        grace_until[7] = crossing + crossings + 1000;
        wait_crossings(crossings);

        $display("  node 7: %0d buffer reads met a write, %0d good and %0d flagged records",
                 late_collisions() - collisions_before, latency_count[7], flagged_of_node[7]);
        if (late_collisions() == collisions_before) begin
            $display("  FAIL no read of node 7 met a write");
            failures++;
        end
        if (flagged_of_node[7] == 0) begin
            $display("  FAIL no record of node 7 was flagged");
            failures++;
        end
    endtask

`ifndef NETLIST
    // Node 7 in the aligner, sampled between core edges: the first crossing read once
    // watch_reads is set, with its slot, and the verdict of BCN watch_bcn
    bit     watch_reads = 1'b0;
    int     first_read_bcn = -1;
    int     first_read_slot = -1;
    bit     reader_started = 1'b0;
    int     watch_bcn = -1;
    bit     verdict_seen = 1'b0;
    bit     verdict_accept;
    bit     verdict_carrier;
    bit     verdict_tag;
    bit     verdict_words;

    always @(negedge dut.clk_core) begin
        if (reader_started) begin
            first_read_slot = int'(dut.inputs.u_aligner.reader_slot[7]);
            reader_started = 1'b0;
        end
        if (watch_reads && first_read_bcn < 0 && dut.inputs.u_aligner.reader_start[7]) begin
            first_read_bcn = int'(dut.inputs.u_aligner.desc_bcn);
            reader_started = 1'b1;
        end
        if (watch_bcn >= 0 && !verdict_seen && dut.inputs.u_aligner.line[19].valid &&
            int'(dut.inputs.u_aligner.line[19].bcn) == watch_bcn) begin
            verdict_seen = 1'b1;
            verdict_accept = dut.inputs.u_aligner.line[19].accept;
            verdict_carrier = dut.inputs.u_aligner.line[19].carrier[7];
            verdict_tag = dut.inputs.u_aligner.tag_match[7];
            verdict_words = dut.inputs.u_aligner.check_ok[7];
        end
    end

    // Describe slot s of node 7's buffer: word 0 and the tag
    function automatic string slot_contents(input int s);
        bit [31:0] word = dut.inputs.g_node[7].u_node.u_receiver.u_words.memory[16 * s];
        bit [14:0] tag = dut.inputs.g_node[7].u_node.u_receiver.u_tags.memory[s];
        return $sformatf("slot %0d held word 0 BCN %0d, tag BCN %0d orbit %0d good %b", s, word[11:0], tag[11:0],
                         tag[13:12], tag[14]);
    endfunction

    // Node 7 restarts its frames one word later with its clock running, so its receiver
    // unlocks and locks again. Once the aligner has learned node 7 again, the next frame
    // the node starts is late, past the phase margin, and must be the first frame the
    // aligner reads from node 7. Each run moves the restart by one crossing, over 16
    // crossings.
    task automatic case_relock_late();
        int first_step = 0;
        int steps = 16;
        int flagged = 0;
        int learned = 0;
        int first_used = 0;
        int caught_tag = 0;
        int caught_words = 0;
        real late_ns;
        if ($value$plusargs("first_step=%d", first_step)) ;
        if ($value$plusargs("steps=%d", steps)) ;
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        while (crossing < global_grace_until)
            @(crossing);
        wait_crossings(400);
        late_ns = 12.5 * real'(margin_of(7) + 2);
        $display("  node 7 reads a phase margin of %0d node periods, so its late frame comes %0.1f ns late", margin_of(7),
                 late_ns);

        for (int k = first_step; k < first_step + steps; k++) begin
            longint restart = (crossing / 16 + 2) * 16 + k;
            longint late_crossing;
            real locked_at;
            string contents [2];
            string reason;
            bit entry_learned;
            bit ok;

            // restart one word later
            while (crossing < restart)
                @(crossing);
            #1;
            $display("  %0.3f ns: run %0d, node 7 restarts its frames one word later at crossing %0d", $realtime, k,
                     restart);
            grace_until[7] = crossing + 1000000;
            nodes[7].node.boundary_shift_ns = 12.5;
            wait (dut.inputs.g_node[7].u_node.u_receiver.state_code == 2'd0);
            wait (dut.inputs.g_node[7].u_node.u_receiver.state_code == 2'd2);
            locked_at = $realtime;
            first_read_bcn = -1;
            watch_reads = 1'b1;

            // wait for the aligner to learn node 7, at most 64 crossings
            fork
                wait (dut.inputs.u_aligner.entry_valid[7] === 1'b1);
                #(64 * CROSSING_NS);
            join_any
            disable fork;
            entry_learned = dut.inputs.u_aligner.entry_valid[7] === 1'b1;
            learned += int'(entry_learned);

            // The node has already started the frame it sends now, so the next one is late
            late_crossing = node_frame(7) + 8;
            nodes[7].node.offset_ns = planted("ontime") ? 0.0 : late_ns;
            contents[0] = slot_contents(0);
            contents[1] = slot_contents(1);
            watch_bcn = bcn_of(late_crossing);
            verdict_seen = 1'b0;
            $display("  %0.3f ns: run %0d, receiver locked at %0.3f ns, aligner entry %0s %0.3f ns later, crossing %0d made late",
                     $realtime, k, locked_at, entry_learned ? "learned" : "not learned", $realtime - locked_at,
                     late_crossing);

            // the record of the late frame
            while (crossing < late_crossing + 64)
                @(crossing);
            watch_reads = 1'b0;
            require(sent_last_bit[slot(late_crossing)] - sent_last_bit[slot(late_crossing - 8)] > 200.0 + late_ns - 0.5,
                    $sformatf("run %0d: crossing %0d sent %0.1f ns after the one before, %0.1f ns late", k, late_crossing,
                              sent_last_bit[slot(late_crossing)] - sent_last_bit[slot(late_crossing - 8)], late_ns));
            require(first_read_bcn == bcn_of(late_crossing + (planted("learn") ? 8 : 0)),
                    $sformatf("run %0d: the late crossing %0d (BCN %0d) is the first that the aligner read from node 7 after the lock (first read BCN %0d)",
                              k, late_crossing, bcn_of(late_crossing), first_read_bcn));
            first_used += int'(first_read_bcn == bcn_of(late_crossing));
            if (first_read_slot >= 0 && first_read_slot < 2)
                $display("  run %0d: before the late frame, %s", k, contents[first_read_slot]);
            reason = !verdict_seen ? "no verdict seen" :
                     $sformatf("carrier %0s, tag %0s, words %0s", verdict_accept && verdict_carrier ? "claimed" : "missing",
                               verdict_tag ? "matched" : "mismatched", verdict_words ? "passed the CRC and BCN recheck" :
                               "failed the CRC or BCN recheck");
            caught_tag += int'(verdict_seen && !verdict_tag);
            caught_words += int'(verdict_seen && !verdict_words);
            ok = link_record_valid[slot(late_crossing)] && link_record[slot(late_crossing)][180] != planted("late");
            flagged += int'(ok);
            require(ok, $sformatf("run %0d: record of crossing %0d is flagged (%s)", k, late_crossing, reason));

            // move node 7 back behind a clock stop
            nodes[7].node.clock_stopped = 1'b1;
            #2000;
            nodes[7].node.offset_ns = 0.0;
            nodes[7].node.boundary_shift_ns = 0.0;
            #1000;
            nodes[7].node.clock_stopped = 1'b0;
            grace_until[7] = crossing + QUALIFY_CROSSINGS + 8 * 40;
            while (crossing < grace_until[7] + 200)
                @(crossing);
            require(last_good_node[7] > grace_until[7], $sformatf("run %0d: node 7 good again", k));
        end
        watch_bcn = -1;
        $display("  %0d of %0d late frames flagged, entry learned before the late frame in %0d, late frame read first in %0d",
                 flagged, steps, learned, first_used);
        $display("  %0d flagged records had a mismatched tag, %0d failed the word recheck", caught_tag, caught_words);
    endtask
`endif

`ifndef NETLIST
    // Busy bit of every record against the readout's busy flag of cycle J+8 of its event.
    // Cycle J of crossing b is I_b + D + 14, so J+8 falls in crossing b + (D + 22) / 2 of the
    // core's count, in phase D mod 2. From an empty derandomizer, an accept that the core
    // takes in cycle X sets busy from the record whose J+4 is X, when the threshold is at most
    // one datagram.
    localparam int BUSY_HISTORY = 16;

    longint      core_cycle = 0;
    longint      delay_changed_at = 0;
    longint      bcn_counted_since = 0;
    int          delay_last = -1;
    bit          busy_history [BUSY_HISTORY];
    logic [11:0] bcn_history [BUSY_HISTORY];
    bit          phase_history [BUSY_HISTORY];
    logic [11:0] bcn_last = '0;
    bit          record_valid_before = 1'b0;
    bit          busy_before = 1'b0;
    longint      idle_accept_cycle = -1;
    int          busy_checked = 0;
    int          busy_set = 0;
    int          busy_rises = 0;
    int          busy_wrong = 0;
    int          busy_from_accept = 0;
    int          busy_accept_wrong = 0;

    // Check one record as it leaves the core in cycle J+11
    task automatic check_busy(input bit busy_bit, input logic [11:0] bcn);
        int  sampled = int'((core_cycle + BUSY_HISTORY - 3) % BUSY_HISTORY);
        bit  timed = core_cycle - bcn_counted_since > 80 && core_cycle - delay_changed_at > 80;
        busy_checked++;
        busy_set += int'(busy_bit);
        busy_rises += int'(busy_bit && !busy_before);
        if (busy_bit != busy_history[sampled] || (timed &&
            (bcn_history[sampled] != 12'((int'(bcn) + (delay_last + 22) / 2) % ORBIT) ||
             phase_history[sampled] != 1'(delay_last % 2)))) begin
            busy_wrong++;
            if (busy_wrong == 1)
                failures++;
            if (busy_wrong <= 5)
                $display("  WRONG busy %b in the record of BCN %0d, the readout showed %b in crossing %0d phase %0d",
                         busy_bit, bcn, busy_history[sampled], bcn_history[sampled], phase_history[sampled]);
        end

        // the first record whose J+4 is at or after an accept into an empty derandomizer
        if (idle_accept_cycle >= 0 && core_cycle - 7 >= idle_accept_cycle) begin
            busy_from_accept++;
            if (!busy_bit || busy_before || core_cycle - 7 > idle_accept_cycle + 1) begin
                busy_accept_wrong++;
                if (busy_accept_wrong == 1)
                    failures++;
                if (busy_accept_wrong <= 5)
                    $display("  WRONG record of BCN %0d with J+4 %0d cycles after an accept into an empty derandomizer: busy %b, the record before %b",
                             bcn, core_cycle - 7 - idle_accept_cycle, busy_bit, busy_before);
            end
            idle_accept_cycle = -1;
        end
        busy_before = busy_bit;
    endtask

    always @(posedge dut.clk_core) begin
        int here;
        here = int'(core_cycle % BUSY_HISTORY);
        busy_history[here] = dut.readout.ro_busy;
        bcn_history[here] = dut.core_bcn;
        phase_history[here] = dut.core_phase;

        // time the crossing only while the BCN has counted on by one for a while
        if (!dut.core_bcn_valid || (!dut.core_phase && dut.core_bcn != 12'((int'(bcn_last) + 1) % ORBIT)))
            bcn_counted_since = core_cycle;
        if (!dut.core_phase)
            bcn_last = dut.core_bcn;
        if (int'(dut.inputs.u_aligner.delay_used) != delay_last) begin
            delay_last = int'(dut.inputs.u_aligner.delay_used);
            delay_changed_at = core_cycle;
        end

        // note an accept taken by an empty derandomizer
        if (dut.core_accept && dut.core_bcn_valid && dut.readout.readout_ready && !dut.readout.fifo_down &&
            dut.readout.queue_count == 0 && dut.readout.queued_words == 0 && dut.readout.fifo_level == 0 &&
            dut.readout.fifo_level_held == 0 && dut.readout.occupancy == 0 && !dut.readout.ro_busy &&
            dut.readout.busy_threshold <= 10'd26 && dut.readout.busy_threshold > 10'd0)
            idle_accept_cycle = core_cycle;

        if (dut.core_unit.rec_valid && !record_valid_before && core_cycle >= BUSY_HISTORY)
            check_busy(dut.core_unit.rec_data[182], dut.core_unit.rec_bcn);
        record_valid_before = dut.core_unit.rec_valid;
        core_cycle++;
    end

    // With +busy_threshold=N the host sets BUSY_THRESHOLD once the readout runs, so that busy
    // follows the derandomizer, and the case must see busy set by single accepts
    initial begin
        int threshold;
        if ($value$plusargs("busy_threshold=%d", threshold)) begin
            wait (ro_datagrams > 0);
            host_write(24'h003000, 32'(threshold), $sformatf("BUSY_THRESHOLD set to %0d words", threshold));
            wait_crossings(10000);
            require(busy_rises > 20 && busy_from_accept > 20 && busy_wrong == 0 && busy_accept_wrong == 0,
                    $sformatf("%0d records checked, %0d with busy, %0d rises, %0d after an accept into an empty derandomizer",
                              busy_checked, busy_set, busy_rises, busy_from_accept));
        end
    end

    final
        $display("tb_top: busy bit of %0d records against the readout at J+8, %0d set, %0d rises, %0d wrong; %0d after an accept into an empty derandomizer, %0d wrong",
                 busy_checked, busy_set, busy_rises, busy_wrong, busy_from_accept, busy_accept_wrong);
`endif

    task automatic run_case(input string name);
        case (name)
            "smoke": case_smoke();
            "latency": case_latency();
            "relock": case_relock();
            "orbit": case_orbit();
            "bunch_stop": case_bunch_stop();
            "boundary": case_boundary();
            "late_frame": case_late_frame();
            "registers": case_registers();
            "calibration": case_calibration();
            "settings": case_settings();
            "readout": case_readout();
            "reset_access": case_reset_access();
            "layout_change": case_layout_change();
            "no_board_reset": case_no_board_reset();
            "reset_domain": case_reset_domain();
            "reset_eth": case_reset_eth();
            "settings_eth": case_settings_eth();
            "reset_held": case_reset_held();
            "aligned_outage": case_aligned_outage();
            "mdio_board_reset": case_mdio_board_reset();
            "restart_eth_outage": case_restart_eth_outage();
`ifndef NETLIST
            "filler_core_reset": case_filler_core_reset();
            "filler_start": case_filler_start();
            "filler_board_reset": case_filler_board_reset();
            "read_delay_parity": case_read_delay_parity();
            "relock_late": case_relock_late();
            "layout_cut": case_layout_cut();
            "long_readout": case_long_readout();
            "long_bunch": case_long_bunch();
            "long_node": case_long_node();
            "readout_flood": case_readout_flood();
`endif
            default: begin
                $display("  FAIL unknown case %s", name);
                failures++;
            end
        endcase
    endtask
