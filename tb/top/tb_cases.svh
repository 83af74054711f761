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

    // stop the bunch clock pin, keeping the machine and the nodes running
    task automatic bunch_outage(input real length_ns);
        $display("  %0.3f ns: bunch clock stopped for %0.0f ns", $realtime, length_ns);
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
        grace_until[2] = crossing + 8 * 40;
        wait_crossings(crossings / 10);

        $display("  %0.3f ns: board reset", $realtime);
        board_reset_n = 1'b0;
        #500;
        board_reset_n = 1'b1;
        wait_board_ready();
        wait_crossings(crossings / 2);
        expect_recovered("board reset");
    endtask

    // R4: latest node at each phase step, the others up to 37.5 ns earlier
    task automatic case_latency();
        int step_index = 0;
        real latest;
        if ($value$plusargs("latency_step=%d", step_index)) ;
        latest = 12.5 * real'(step_index) / 8.0;
        set_latency(node_latency_ns);
        place_nodes(37.5, latest, 0.0, 0.0);
        wait_crossings(crossings);
        for (int n = 0; n < 8; n++)
            if (latency_count[n] == 0 || latency_max[n] > 237500.0) begin
                $display("  FAIL node %0d latency above 237500 ps or not measured", n);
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
            if (latency_count[n] == 0 || latency_max[n] != latency_min[n]) begin
                $display("  FAIL node %0d latency not identical over relocks", n);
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

    // R6: bunch clock stop in mid-run with accepts continuing
    task automatic case_bunch_stop();
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.2, 10.0);
        clocks.accepts_enabled = 1'b1;
        wait_crossings(crossings / 2);
        bunch_outage(20000.0);
        while (crossing < global_grace_until + crossings / 2)
            @(crossing);
        expect_recovered("bunch clock outage");
    endtask

    // a locked node moves its frame boundary by one word, clock running
    task automatic case_boundary();
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        wait_crossings(crossings / 2);
        $display("  %0.3f ns: node 7 frames move one word earlier", $realtime);
        nodes[7].node.boundary_shift_ns = -12.5;
        grace_until[7] = crossing + 8 * 40;
        wait_crossings(crossings / 2);
        if (last_good_node[7] <= grace_until[7]) begin
            $display("  FAIL no good record after node 7 moved its boundary");
            failures++;
        end
    endtask

    task automatic run_case(input string name);
        case (name)
            "smoke": case_smoke();
            "latency": case_latency();
            "relock": case_relock();
            "orbit": case_orbit();
            "bunch_stop": case_bunch_stop();
            "boundary": case_boundary();
            default: begin
                $display("  FAIL unknown case %s", name);
                failures++;
            end
        endcase
    endtask
