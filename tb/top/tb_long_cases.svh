// Full-length cases

// The cases read the clock generator's hierarchy, which the flattened netlist does not keep
`ifndef NETLIST

    localparam longint RESTART_COUNT = (longint'(1) << 21) - 16;
    localparam real    RECOVERY_LIMIT_NS = 50.0e6;
    localparam real    ASSUMED_LOCK_NS = 15.0e6;

    // count the restarts of the system PLL
    int pll_restarts = 0;

    always @(posedge dut.clocks.restart)
        pll_restarts++;

    // note the recovery steps after a clock returns
    real recovery_start = -1.0;
    real pll_locked_after = -1.0;
    real core_ready_after = -1.0;
    real node_released_after = -1.0;
    int  watched_node = -1;

    always @(posedge dut.sys_pll_locked)
        if (recovery_start >= 0.0 && pll_locked_after < 0.0) begin
            pll_locked_after = $realtime - recovery_start;
            $display("  %0.3f ns: system PLL locked %0.3f ms after the return", $realtime, pll_locked_after / 1.0e6);
        end

    always @(posedge led[3])
        if (recovery_start >= 0.0 && core_ready_after < 0.0) begin
            core_ready_after = $realtime - recovery_start;
            $display("  %0.3f ns: core out of reset %0.3f ms after the return", $realtime, core_ready_after / 1.0e6);
            grace_global(600);
        end

    always @(dut.node_arst)
        if (recovery_start >= 0.0 && watched_node >= 0 && node_released_after < 0.0 &&
            dut.node_arst[watched_node] === 1'b0) begin
            node_released_after = $realtime - recovery_start;
            $display("  %0.3f ns: node %0d out of reset %0.3f ms after the return", $realtime, watched_node,
                     node_released_after / 1.0e6);
        end

    task automatic long_check(input bit condition, input string what);
        if (condition) begin
            $display("  pass: %s", what);
        end else begin
            $display("  FAIL %s", what);
            failures++;
        end
    endtask

    // Trigger rules, checked on the accept pin apart from the generator
    longint rule_seen [$];
    longint rule_last = -1;
    int     rule_accepts_seen = 0;
    int     rule_peak_window = 0;
    int     rule_spacing_errors = 0;
    int     rule_window_errors = 0;

    always @(posedge bunch_clk)
        if (accept === 1'b1) begin
            while (rule_seen.size() > 0 && rule_seen[0] <= crossing - 512)
                void'(rule_seen.pop_front());
            rule_seen.push_back(crossing);
            if (rule_seen.size() > rule_peak_window)
                rule_peak_window = rule_seen.size();
            if (rule_last >= 0 && crossing - rule_last < 4) begin
                rule_spacing_errors++;
                if (rule_spacing_errors <= 5)
                    $display("  WRONG accepts at crossings %0d and %0d, less than 4 apart", rule_last, crossing);
            end
            if (rule_seen.size() > 8) begin
                rule_window_errors++;
                if (rule_window_errors <= 5)
                    $display("  WRONG %0d accepts in the 512 crossings up to %0d", rule_seen.size(), crossing);
            end
            rule_last = crossing;
            rule_accepts_seen++;
        end

    // Derandomizer occupancy and busy, in core cycles
    bit     derandomizer_watch = 1'b0;
    int     peak_fifo_words = 0;
    int     peak_descriptors = 0;
    int     peak_occupancy = 0;
    longint watched_cycles = 0;
    longint busy_cycles = 0;

    always @(posedge dut.clk_core)
        if (derandomizer_watch) begin
            if (int'(dut.readout.fifo_level) > peak_fifo_words)
                peak_fifo_words = int'(dut.readout.fifo_level);
            if (int'(dut.readout.queue_count) > peak_descriptors)
                peak_descriptors = int'(dut.readout.queue_count);
            if (int'(dut.readout.occupancy) > peak_occupancy)
                peak_occupancy = int'(dut.readout.occupancy);
            watched_cycles++;
            if (dut.readout.ro_busy)
                busy_cycles++;
        end

    // Readout at 200 kHz under the trigger rules, every datagram checked
    task automatic case_long_readout();
        int     target = 20000;
        int     next_report = 1000;
        int     value;
        longint enabled_at;
        real    started;
        real    rate_khz;
        logic [31:0] data;
        logic [7:0]  status;

        if ($value$plusargs("accepts=%d", target)) ;
        if ($value$plusargs("accept_gap=%d", value))
            clocks.rule_mean_gap = real'(value);
        if ($value$plusargs("rule_spacing=%d", value))
            clocks.rule_spacing = value;
        if ($value$plusargs("rule_window_count=%d", value))
            clocks.rule_window_count = value;
        if ($value$plusargs("drop_accept=%d", value))
            clocks.rule_drop_at = value;
        $display("  %0d accepts, mean gap %0.1f crossings, spacing %0d, %0d in %0d crossings, burst every %0d",
                 target, clocks.rule_mean_gap, clocks.rule_spacing, clocks.rule_window_count, clocks.rule_window,
                 clocks.rule_burst_every);

        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.2, 10.0);
        set_error_rate(2);
        host_open();
        host_readout_enable();
        while (crossing < global_grace_until)
            @(crossing);

        // draw accepts until the target is reached
        derandomizer_watch = 1'b1;
        clocks.rule_accepts = 1'b1;
        clocks.accepts_enabled = 1'b1;
        enabled_at = crossing;
        started = $realtime;
        while (clocks.accepts_sent < target) begin
            @(crossing);
            if (clocks.accepts_sent >= next_report) begin
                $display("  %0.3f ns: %0d accepts, %0d datagrams, %0d wrong, peak %0d FIFO words and %0d descriptors",
                         $realtime, clocks.accepts_sent, ro_datagrams, ro_errors, peak_fifo_words, peak_descriptors);
                $fflush();
                next_report += 1000;
            end
        end
        clocks.accepts_enabled = 1'b0;

        // drain
        wait_crossings(4000);
        derandomizer_watch = 1'b0;

        rate_khz = 40.0e3 * real'(clocks.accepts_sent) / real'(rule_last - enabled_at + 1);
        $display("tb_long: %0d accepts in %0d crossings (%0.3f ms), %0.1f kHz on average, %0d bursts of %0d",
                 clocks.accepts_sent, rule_last - enabled_at + 1, ($realtime - started) / 1.0e6, rate_khz,
                 clocks.rule_bursts, clocks.rule_window_count);
        $display("tb_long: trigger rules on the pin: %0d accepts, at most %0d in 512 crossings, %0d spacing and %0d window violations",
                 rule_accepts_seen, rule_peak_window, rule_spacing_errors, rule_window_errors);
        $display("tb_long: %0d datagrams, %0d good, %0d flagged, %0d no data, %0d wrong, %0d accepts without a datagram, %0d accepts left over",
                 ro_datagrams, ro_good, ro_flagged, ro_no_data, ro_errors, ro_accepts_lost, accept_sampled.size());
        $display("tb_long: derandomizer peak %0d FIFO words of 512, %0d descriptors of 16, occupancy %0d words (16 datagrams are 416, busy at 442)",
                 peak_fifo_words, peak_descriptors, peak_occupancy);
        $display("tb_long: busy in %0d of %0d core cycles while accepts ran, %0d accepts dropped by the board",
                 busy_cycles, watched_cycles, int'(dut.readout.overflow_count));

        long_check(clocks.accepts_sent >= target, $sformatf("%0d accepts sent", clocks.accepts_sent));
        long_check(rate_khz >= 200.0, $sformatf("average accept rate %0.1f kHz, at least 200 kHz", rate_khz));
        long_check(rule_spacing_errors == 0 && rule_window_errors == 0, "accepts obey the trigger rules");
        long_check(ro_errors == 0, "every datagram matches the model");
        long_check(ro_datagrams == clocks.accepts_sent && ro_accepts_lost == 0 && accept_sampled.size() == 0,
                   $sformatf("one datagram per accept (%0d datagrams, %0d accepts)", ro_datagrams, clocks.accepts_sent));
        long_check(dut.readout.overflow_count == 0, "no accept dropped at a full descriptor queue");
        long_check(ro_restarts_seen == 0, "no readout restart");
        long_check(busy_cycles == 0, "busy never asserted while accepts ran");

        host_read(24'h000014, data, status);
        long_check(status == 0 && int'(data) == ro_datagrams,
                   $sformatf("COUNT_READOUT_SENT %0d matches the datagrams received", data));
        host_read(24'h003005, data, status);
        long_check(status == 0 && longint'(data) == ro_event + 1,
                   $sformatf("EVENT_COUNT %0d follows the last event", data));
    endtask

    // Wait for good records of crossings after from_crossing, at most limit_ns
    task automatic wait_good_record(input longint from_crossing, input int node, input real since,
                                    input real limit_ns, output real taken_ns);
        taken_ns = -1.0;
        while ($realtime - since < limit_ns) begin
            @(crossing);
            if ((node < 0 && last_good_crossing > from_crossing) ||
                (node >= 0 && last_good_node[node] > from_crossing)) begin
                taken_ns = $realtime - since;
                return;
            end
        end
    endtask

    // Bunch-clock outage with the assumed PLL lock time and the restart timer
    task automatic case_long_bunch();
        real    outage_us = 2000.0;
        real    lead_ns = -1.0;
        real    lock_ns = ASSUMED_LOCK_NS;
        real    stopped;
        real    returned;
        real    locked_after = -1.0;
        real    core_after = -1.0;
        real    recovered_ns;
        longint return_crossing;
        int     restarts_before;
        int     restarts_after;

        if ($value$plusargs("outage_us=%f", outage_us)) ;
        if ($value$plusargs("before_restart_ns=%f", lead_ns)) ;
        if ($value$plusargs("lock_us=%f", lock_ns))
            lock_ns = lock_ns * 1000.0;
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.2, 10.0);
        while (crossing < global_grace_until)
            @(crossing);
        wait_crossings(2000);
        long_check(last_good_crossing > crossing - 100, "good records before the outage");

        // Give the system PLL the assumed lock time from now on. The start-up lock kept
        // the model's 2.5 us, which saves 15 ms of simulated time.
        dut.clocks.sys_pll.lock_ns = lock_ns;
        restarts_before = pll_restarts;
        $display("  %0.3f ns: bunch clock stopped, system PLL lock time %0.3f ms", $realtime, lock_ns / 1.0e6);
        mark_disturbance();
        global_grace_until = crossing + longint'(120.0e6 / CROSSING_NS);
        clocks.bunch_enabled = 1'b0;
        stopped = $realtime;
        if (lead_ns >= 0.0) begin
            // skip most of the restart count in one step
            wait (dut.sys_pll_locked === 1'b0);
            if (real'(RESTART_COUNT) * 8.0 - lead_ns > 200000.0)
                #(real'(RESTART_COUNT) * 8.0 - lead_ns - 100000.0);
            while (longint'(dut.clocks.unlocked_count) < RESTART_COUNT - longint'(lead_ns / 8.0))
                @(posedge dut.clk_eth);
            long_check(pll_restarts == restarts_before, "no PLL restart before the bunch clock returns");
        end else begin
            #(outage_us * 1000.0);
        end
        clocks.bunch_enabled = 1'b1;
        returned = $realtime;
        return_crossing = crossing;
        $display("  %0.3f ns: bunch clock returned after %0.3f ms, restart counter at %0d of %0d", $realtime,
                 (returned - stopped) / 1.0e6, dut.clocks.unlocked_count, RESTART_COUNT);

        // follow the recovery
        long_check(led[3] === 1'b0, "core held in reset during the outage");
        recovery_start = returned;
        wait_good_record(return_crossing, -1, returned, RECOVERY_LIMIT_NS + 10.0e6, recovered_ns);
        locked_after = pll_locked_after;
        core_after = core_ready_after;
        restarts_after = pll_restarts - restarts_before;

        if (recovered_ns >= 0.0)
            $display("tb_long: bunch clock outage of %0.3f ms, good records %0.3f ms after the return (PLL lock %0.3f ms, core %0.3f ms), %0d PLL restarts",
                     (returned - stopped) / 1.0e6, recovered_ns / 1.0e6, locked_after / 1.0e6, core_after / 1.0e6,
                     restarts_after);
        else
            $display("tb_long: bunch clock outage of %0.3f ms, no good record within %0.3f ms of the return",
                     (returned - stopped) / 1.0e6, (RECOVERY_LIMIT_NS + 10.0e6) / 1.0e6);
        long_check(recovered_ns >= 0.0 && recovered_ns <= RECOVERY_LIMIT_NS,
                   "good records within 50 ms of the bunch clock returning");
        long_check(locked_after >= lock_ns, "the system PLL took its lock time");
        long_check(lock_ns == ASSUMED_LOCK_NS, "lock time is the assumed 15 ms");
        if (lead_ns >= 0.0)
            long_check(restarts_after == 1, "the restart timer cut the first lock after the return");
        if (core_after < 0.0)
            finish_run();

        // stay good afterwards, with no host access at all
        while (crossing < global_grace_until + 4000)
            @(crossing);
        expect_recovered("bunch clock outage");
        long_check(host.frames_sent == 0, "no host frame sent");
    endtask

    // Node-clock outage with the real qualification windows
    task automatic case_long_node();
        int     node = 3;
        real    outage_us = 5000.0;
        real    stopped;
        real    returned;
        real    released_after = -1.0;
        real    recovered_ns;
        longint return_crossing;
        longint others_before [8];

        if ($value$plusargs("node=%d", node)) ;
        if ($value$plusargs("outage_us=%f", outage_us)) ;
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.2, 10.0);
        while (crossing < global_grace_until)
            @(crossing);
        wait_crossings(2000);
        long_check(last_good_node[node] > crossing - 100, $sformatf("good records of node %0d before the outage", node));

        $display("  %0.3f ns: node %0d clock stopped for %0.3f ms", $realtime, node, outage_us / 1000.0);
        grace_until[node] = crossing + longint'((outage_us * 1000.0 + 120.0e6) / CROSSING_NS);
        stop_node_clock(node, 1'b1);
        stopped = $realtime;
        #(outage_us * 1000.0);
        stop_node_clock(node, 1'b0);
        returned = $realtime;
        return_crossing = crossing;
        for (int n = 0; n < 8; n++)
            others_before[n] = last_good_node[n];

        long_check(dut.node_arst[node] === 1'b1, $sformatf("node %0d held in reset during the outage", node));
        watched_node = node;
        recovery_start = returned;
        wait_good_record(return_crossing, node, returned, RECOVERY_LIMIT_NS + 10.0e6, recovered_ns);
        released_after = node_released_after;

        // from here on every record of the node must be good
        grace_until[node] = crossing;
        if (recovered_ns >= 0.0)
            $display("tb_long: node %0d clock outage of %0.3f ms, good records %0.3f ms after the return (reset released %0.3f ms)",
                     node, (returned - stopped) / 1.0e6, recovered_ns / 1.0e6, released_after / 1.0e6);
        else
            $display("tb_long: node %0d clock outage of %0.3f ms, no good record within %0.3f ms of the return",
                     node, (returned - stopped) / 1.0e6, (RECOVERY_LIMIT_NS + 10.0e6) / 1.0e6);
        long_check(recovered_ns >= 0.0 && recovered_ns <= RECOVERY_LIMIT_NS,
                   $sformatf("good records of node %0d within 50 ms of its clock returning", node));

        wait_crossings(8000);
        for (int n = 0; n < 8; n++)
            if (n != node)
                long_check(last_good_node[n] > others_before[n] + 4000,
                           $sformatf("node %0d kept giving good records", n));
        long_check(last_good_node[node] > crossing - 100, $sformatf("node %0d still good at the end", node));
        long_check(host.frames_sent == 0, "no host frame sent");
    endtask

    task automatic stop_node_clock(input int node, input bit stopped);
        case (node)
            0: nodes[0].node.clock_stopped = stopped;
            1: nodes[1].node.clock_stopped = stopped;
            2: nodes[2].node.clock_stopped = stopped;
            3: nodes[3].node.clock_stopped = stopped;
            4: nodes[4].node.clock_stopped = stopped;
            5: nodes[5].node.clock_stopped = stopped;
            6: nodes[6].node.clock_stopped = stopped;
            default: nodes[7].node.clock_stopped = stopped;
        endcase
    endtask
`endif
