// Cases with the host

    function automatic logic [71:0] refused(input logic [63:0] operation, input logic [7:0] status);
        return {operation[63:32], 32'h0, status};
    endfunction

    function automatic logic [71:0] read_answer(input logic [23:0] address, input logic [31:0] data);
        return answer(read_op(address) | 64'(data), 8'd0);
    endfunction

    function automatic logic [71:0] write_answer(input logic [23:0] address, input logic [31:0] data);
        return answer(write_op(address, data), 8'd0);
    endfunction

    task automatic grace_all(input longint last_crossing);

        for (int n = 0; n < 8; n++)
            if (grace_until[n] < last_crossing)
                grace_until[n] = last_crossing;
    endtask

    task automatic require(input bit condition, input string what);

        if (condition) begin
            $display("  %0.3f ns: %s", $realtime, what);
        end else begin
            $display("  FAIL %s", what);
            failures++;
        end
    endtask

    // Send a raw register datagram and take the next reply
    task automatic host_raw(input bytes_t payload, output bytes_t reply);
        host_flush_replies();
        host_send(payload);
        host_next_reply(reply, reply_timeout_ns);
    endtask

    // R7 and the register protocol cases 7 to 11
    task automatic case_registers();
        logic [63:0] operations [$];
        logic [71:0] expected [$];
        logic [71:0] answers [$];
        bytes_t first_reply;
        bytes_t reply;
        bytes_t held;
        logic [15:0] old_session;
        logic [15:0] opened;
        logic [15:0] skipped;

        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.2, 10.0);
        clocks.accepts_enabled = 1'b1;
        host_open();
        wait_table_loaded();

        // read and write every unit
        operations = {read_op(24'h000000), read_op(24'h000001), write_op(24'h000002, 32'hA5A5_0001),
                      read_op(24'h000002), read_op(24'h0000FF), write_op(24'h000000, 32'h1),
                      read_op(24'h001001), write_op(24'h001001, 32'd160), read_op(24'h001003),
                      write_op(24'h001000, 32'd3564), read_op(24'h0010FF),
                      read_op(24'h002040), write_op(24'h002025, 32'hFFFF_2345), read_op(24'h002025),
                      write_op(24'h002005, 32'h0001_0080), read_op(24'h0020FF),
                      read_op(24'h003000), write_op(24'h003000, 32'd312), write_op(24'h003000, 32'd513),
                      read_op(24'h004000), write_op(24'h004000, 32'h14), read_op(24'h004006), read_op(24'h0040FF),
                      read_op(24'h005000), read_op(24'h006000), write_op(24'h007000, 32'h1),
                      read_op(24'h010002), 64'h0500_0002_0000_0000};
        expected = {read_answer(24'h000000, 32'h4D45_5247), read_answer(24'h000001, 32'h0001_0000),
                    write_answer(24'h000002, 32'hA5A5_0001), read_answer(24'h000002, 32'hA5A5_0001),
                    refused(read_op(24'h0000FF), 2), refused(write_op(24'h000000, 32'h1), 2),
                    read_answer(24'h001001, 32'd160), write_answer(24'h001001, 32'd160),
                    read_answer(24'h001003, 32'd6), refused(write_op(24'h001000, 32'd3564), 2),
                    refused(read_op(24'h0010FF), 2),
                    read_answer(24'h002040, 32'h0), write_answer(24'h002025, 32'hFFFF_2345),
                    read_answer(24'h002025, 32'h0003_2345), refused(write_op(24'h002005, 32'h0001_0080), 2),
                    refused(read_op(24'h0020FF), 2),
                    read_answer(24'h003000, 32'd312), write_answer(24'h003000, 32'd312),
                    refused(write_op(24'h003000, 32'd513), 2),
                    read_answer(24'h004000, 32'h14), write_answer(24'h004000, 32'h14),
                    refused(read_op(24'h004006), 2), refused(read_op(24'h0040FF), 2),
                    refused(read_op(24'h005000), 2), refused(read_op(24'h006000), 2),
                    refused(write_op(24'h007000, 32'h1), 2),
                    refused(read_op(24'h010002), 2), refused(64'h0500_0002_0000_0000, 2)};
        for (int n = 0; n < 8; n++) begin
            logic [23:0] unit = 24'(8 + n) << 12;
            operations.push_back(read_op(unit));
            expected.push_back(read_answer(unit, 32'h44));
            operations.push_back(write_op(unit | 24'h010, 32'h0));
            expected.push_back(write_answer(unit | 24'h010, 32'h0));
            operations.push_back(read_op(unit | 24'h01F));
            expected.push_back(read_answer(unit | 24'h01F, 32'h0));
            operations.push_back(read_op(unit | 24'h0FF));
            expected.push_back(refused(read_op(unit | 24'h0FF), 2));
        end
        host_expect(operations, expected, "register access to every unit");

        // ARP for the board address
        host_send_frame(arp_frame(1'b1, HOST_MAC, HOST_IP, 48'h0, BOARD_IP));
        #5000;
        require(arp_replies == 1 && arp_reply == arp_frame(1'b0, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP),
                "ARP request for the board answered");

        // MDIO read of an absent PHY returns all ones, and a second command is refused while busy
        operations = {write_op(24'h00000C, 32'h0442_0000), write_op(24'h00000C, 32'h0442_0000)};
        host_expect(operations, {answer(operations[0], 8'd0), refused(operations[1], 2)}, "MDIO read started");
        #40000;
        host_check_read(24'h00000D, 32'h0000_FFFF, "MDIO read done with the pulled-up data");

        // repeat answered from the cache, so the frame count it read does not move
        operations = {write_op(24'h000002, 32'h5CA7_0002), read_op(24'h000010)};
        host_transact(operations, answers, first_reply);
        host_raw(request_payload(host_session, host_sequence - 16'd1, operations), reply);
        require(reply.size() > 0 && reply == first_reply, "repeated request answered from the cache, not executed");

        // case 7: older sequence numbers are rejected and change nothing. Skip ahead of the
        // last number used, because a new request under a used number is a repeat.
        host_sequence = host_sequence + 16'd3;
        skipped = host_sequence;
        host_write(24'h000002, 32'h0000_0011, "skipped sequence writes scratch");
        held = request_payload(host_session, skipped + 16'd1, {write_op(24'h000002, 32'h0000_0022)});
        host_write(24'h000002, 32'h0000_0022, "next sequence writes scratch");
        old_session = host_session;
        host_raw(request_payload(host_session, skipped, {write_op(24'h000002, 32'hBAD0_0006)}), reply);
        require(reply == reject_payload(host_session, skipped, 8'd1), "the skipped sequence again is rejected as old");
        host_raw(request_payload(host_session, skipped - 16'd1, {write_op(24'h000002, 32'hBAD0_0005)}), reply);
        require(reply == reject_payload(host_session, skipped - 16'd1, 8'd1), "one below it is rejected as old");

        // R7: a restarted host with an equal sequence number
        host_restart();
        host_sequence = skipped + 16'd1;
        host_expect({read_op(24'h000002), write_op(24'h000002, 32'h0000_0033), read_op(24'h000002)},
                    {read_answer(24'h000002, 32'h22), write_answer(24'h000002, 32'h33), read_answer(24'h000002, 32'h33)},
                    "new session, equal sequence, executes");

        // case 8: the delayed duplicate of the old session is stale
        host_raw(held, reply);
        require(reply == reject_payload(old_session, skipped + 16'd1, 8'd2), "delayed duplicate of the old session is rejected as stale");

        // R7: a restarted host with a lower sequence number
        host_restart();
        host_sequence = 16'd3;
        operations = {read_op(24'h000002), write_op(24'h000002, 32'h0000_0044), read_op(24'h000002)};
        host_expect(operations, {read_answer(24'h000002, 32'h33), write_answer(24'h000002, 32'h44),
                                 read_answer(24'h000002, 32'h44)},
                    "new session, lower sequence 3, executes and the duplicate did not");
        host_raw(request_payload(host_session, 16'd3, operations), reply);
        require(reply == response_payload(host_session, 16'd3, {read_answer(24'h000002, 32'h33),
                                                               write_answer(24'h000002, 32'h44),
                                                               read_answer(24'h000002, 32'h44)}),
                "repeat of sequence 3 answered from the cache");

        // case 9: the reply to an OPEN from before a restart is ignored
        host_flush_replies();
        host_send(register_header(8'h01, 16'h0, 16'd100));
        #2000;
        host_starts++;
        host_send(register_header(8'h01, 16'h0, 16'd200));
        host_next_reply(reply, reply_timeout_ns);
        opened = 16'(get(reply, 4, 2));
        require(reply == register_header(8'h81, opened, 16'd100), "first OPEN reply echoes sequence 100");
        host_next_reply(reply, reply_timeout_ns);
        require(reply == register_header(8'h81, opened + 16'd1, 16'd200), "second OPEN reply echoes sequence 200");
        host_session = opened + 16'd1;
        host_sequence = 16'd0;
        host_check_read(24'h000002, 32'h44, "session of the second reply is served");
        host_raw(request_payload(opened, 16'd0, {read_op(24'h000002)}), reply);
        require(reply == reject_payload(opened, 16'd0, 8'd2), "session of the ignored reply is stale");

        // case 10: a unit in reset answers status 1 and performs nothing
        $display("  %0.3f ns: node 2 clock stopped", $realtime);
        nodes[2].node.clock_stopped = 1'b1;
        #2000;
        operations = {write_op(24'h00A010, 32'h0000_0005)};
        host_expect(operations, {refused(operations[0], 1)}, "write to node 2 in reset answers status 1");
        host_raw(request_payload(host_session, host_sequence - 16'd1, operations), reply);
        require(reply == response_payload(host_session, host_sequence - 16'd1, {refused(operations[0], 1)}),
                "repeat of the refused write answered from the cache");
        nodes[2].node.clock_stopped = 1'b0;
        grace_until[2] = crossing + QUALIFY_CROSSINGS + 8 * 40;
        wait_unit_ready(24'h00A000, 32'h44, "node 2");
        host_check_read(24'h00A010, 32'h0, "the refused write did not take effect");
        host_write(24'h00A010, 32'h5, "write to node 2 after its reset");
        host_check_read(24'h00A010, 32'h5, "only the third write took effect");

        // case 11: Ethernet reset with a request of the old session in flight
        held = request_payload(host_session, host_sequence, {write_op(24'h000002, 32'h0000_0055)});
        host_flush_replies();
        grace_all(crossing + 2000);
        fork
            host_send(held);
            begin
                #400;
                $display("  %0.3f ns: Ethernet oscillator stopped in mid-request", $realtime);
                clocks.eth_enabled = 1'b0;
            end
        join
        #2000;
        clocks.eth_enabled = 1'b1;
        wait (dut.rst_eth === 1'b1);
        wait (dut.rst_eth === 1'b0);
        $display("  %0.3f ns: Ethernet domain out of reset", $realtime);
        host_next_reply(reply, 2000.0);
        require(reply.size() == 0, "the request cut by the reset got no answer");
        host_raw(register_header(8'h01, 16'h0, 16'd300), reply);
        require(reply == reject_payload(16'h0, 16'd300, 8'd3), "OPEN right after the reset is rejected as restarting");
        host_raw(held, reply);
        require(reply == reject_payload(host_session, host_sequence, 8'd2), "request of the old session is stale");
        host_open();
        host_check_read(24'h000002, 32'h0, "scratch is back at its reset value");
        wait_crossings(crossings);
    endtask

    // Poll a register until the unit answers, at most 200 us. While it is in
    // reset it must answer status 1.
    task automatic wait_unit_ready(input logic [23:0] address, input logic [31:0] value, input string what);
        real start = $realtime;
        int other = 0;
        logic [31:0] data;
        logic [7:0] status;
        do begin
            #2000;
            host_read(address, data, status);
            if (status != 8'd0 && status != 8'd1)
                other++;
        end while (status != 8'd0 && $realtime - start < 200000.0);
        require(status == 8'd0 && data == value, $sformatf("%s answers again after %0.1f us", what,
                                                           ($realtime - start) / 1000.0));
        require(other == 0, $sformatf("%s answered status 1 while in reset (%0d other answers)", what, other));
    endtask

    // Wait until the calibration table is loaded into the core, because writes
    // are refused until then
    task automatic wait_table_loaded();
        real start = $realtime;
        logic [31:0] data;
        logic [7:0] status;
        do begin
            host_read(24'h002041, data, status);
            if (status != 8'd0 || data[1:0] != 2'b01)
                #2000;
        end while ((status != 8'd0 || data[1:0] != 2'b01) && $realtime - start < 200000.0);
        require(status == 8'd0 && data[1:0] == 2'b01, $sformatf("calibration table loaded (CAL_STATUS %h)", data));
    endtask

    // Write words of one half of the calibration table in one request
    task automatic write_words(input int half, input int first, input int count, input bit [17:0] words [32]);
        logic [63:0] operations [$];
        logic [71:0] expected [$];
        for (int e = first; e < first + count; e++) begin
            logic [23:0] address = 24'h002000 | 24'(32 * half + e);
            operations.push_back(write_op(address, 32'(words[e])));
            expected.push_back(write_answer(address, 32'(words[e])));
        end
        host_expect(operations, expected, $sformatf("calibration words %0d to %0d of half %0d written", first,
                                                    first + count - 1, half));
    endtask

    function automatic bit [17:0] random_factors(input int extremes);
        int factor1 = $urandom_range(256, 64);
        int factor2 = $urandom_range(256, 64);
        if (extremes == 1) begin
            factor1 = 511;
            factor2 = 511;
        end else if (extremes == 2) begin
            factor1 = 0;
            factor2 = $urandom_range(3);
        end
        return {9'(factor2), 9'(factor1)};
    endfunction

    // Switch halves and note the crossings whose records may use either half
    task automatic switch_half(input int half, input bit [17:0] words [32]);
        longint requested_at = crossing;
        cal_switch(half, words, requested_at - 24, requested_at + 1000000);
        host_write(24'h002040, 32'(half), $sformatf("half %0d made active", half));
        cal_last[cal_versions - 1] = crossing;
        $display("  %0.3f ns: table version %0d in half %0d, switched between crossings %0d and %0d", $realtime,
                 cal_versions - 1, half, requested_at - 24, crossing);
    endtask

    // R1: twelve different eta values in every event while the host streams
    // table writes into the inactive half and switches halves. Each round writes
    // eight words, so every word of a half changes within four rounds.
    task automatic case_calibration();
        bit [17:0] master [2][32];
        int switches = 0;
        int active = 0;
        longint last_switch = -1;
        longint longest = 0;
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.2, 10.0);
        distinct_eta = 1'b1;
        for (int e = 0; e < 32; e++) begin
            master[0][e] = 18'h10080;
            master[1][e] = 18'h10080;
        end
        host_open();
        wait_table_loaded();
        while (crossing < global_grace_until)
            @(crossing);
        while (crossing < global_grace_until + crossings) begin
            bit [17:0] words [32];
            logic [63:0] operations [$];
            logic [71:0] expected [$];
            int first = 8 * (switches % 4);
            for (int e = first; e < first + 8; e++)
                master[1 - active][e] = random_factors(e == 3 * switches % 32 ? 1 + switches % 2 : 0);
            words = master[1 - active];
            write_words(1 - active, first, 8, words);

            // read the words back from the master copy
            for (int e = first; e < first + 8; e++) begin
                logic [23:0] address = 24'h002000 | 24'(32 * (1 - active) + e);
                operations.push_back(read_op(address));
                expected.push_back(read_answer(address, 32'(words[e])));
            end
            host_expect(operations, expected, "written words read back");
            wait_crossings(50 + $urandom_range(100));
            active = 1 - active;
            switch_half(active, words);
            if (last_switch >= 0 && crossing - last_switch > longest)
                longest = crossing - last_switch;
            last_switch = crossing;
            switches++;
        end
        wait_crossings(200);
        $display("  %0d switches, at most %0d crossings apart, %0d ordering errors", switches, longest,
                 cal_order_errors);
        for (int v = 1; v < cal_versions; v++)
            if (cal_new_from[v] < 0) begin
                $display("  FAIL no record used table version %0d", v);
                failures++;
            end
        if (cal_order_errors != 0)
            failures++;
    endtask

    // A receiver leaving reset steps its delays one tap per four node cycles. Allow
    // for the lines being stepped one after the other.
    function automatic longint delay_steps_crossings(input int taps);
        return longint'(real'(taps) * 4.0 * 12.5 / CROSSING_NS) + 1;
    endfunction

    // Settings kept over a bunch clock stop and a node clock stop
    task automatic case_settings();
        bit [17:0] words [32];
        real before_min [8];
        real before_max [8];
        int before_latency;

        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);

        // lines 0 to 7 of node 3 change 3.5 ns early, so it locks only with its delays set
        nodes[3].node.early_lines = 16'h00FF;
        nodes[3].node.early_ns = 3.5;
        grace_until[3] = 1000000000;
        host_open();
        wait_table_loaded();

        // settings
        checking_paused = 1'b1;
        for (int l = 0; l < 8; l++)
            host_write(24'h00B010 | 24'(l), 32'd120, $sformatf("node 3 line %0d delay 120 taps", l));
        host_write(24'h004000, 32'd21, "read delay 21");
        for (int e = 0; e < 32; e++)
            words[e] = random_factors(0);
        write_words(1, 0, 32, words);
        host_write(24'h002040, 32'd1, "half 1 made active");
        cal_switch(1, words, crossing, crossing);
        while (bcn_of(crossing) != 100)
            @(crossing);
        host_write(24'h001000, 32'd17, "BCN offset 17");
        clocks.bcr_bcn = 17;
        grace_until[3] = crossing + 8 * 60;
        grace_all(crossing + 200);
        record_latency = -1;
        clear_latency();
        checking_paused = 1'b0;
        wait_crossings(4000);
        require(last_good_node[3] > grace_until[3], "node 3 locks with its delays");
        before_latency = record_latency;
        for (int n = 0; n < 8; n++) begin
            before_min[n] = latency_min[n];
            before_max[n] = latency_max[n];
        end
        clear_latency();

        bunch_outage(20000.0);
        while (crossing < global_grace_until + 2000)
            @(crossing);
        expect_recovered("settings after the bunch clock stop");

        $display("  %0.3f ns: node 3 clock stopped for 2 us", $realtime);
        nodes[3].node.clock_stopped = 1'b1;
        #2000;
        nodes[3].node.clock_stopped = 1'b0;
        grace_until[3] = crossing + QUALIFY_CROSSINGS + 8 * 40 + delay_steps_crossings(8 * 120);
        while (crossing < grace_until[3] + 2000)
            @(crossing);
        require(last_good_node[3] > grace_until[3], "node 3 good again after its clock stop");

        require(record_latency == before_latency, "record latency in crossings unchanged");
        for (int n = 0; n < 8; n++) begin
            $display("  node %0d latency before %0.0f to %0.0f ps, after %0.0f to %0.0f ps", n, before_min[n],
                     before_max[n], latency_min[n], latency_max[n]);
            if (latency_count[n] == 0 || latency_min[n] < before_min[n] - 0.5 || latency_max[n] > before_max[n] + 0.5) begin
                $display("  FAIL node %0d latency changed", n);
                failures++;
            end
        end

        // read the settings back at the end
        host_expect({read_op(24'h00B010), read_op(24'h004000), read_op(24'h002040), read_op(24'h001000)},
                    {read_answer(24'h00B010, 32'd120), read_answer(24'h004000, 32'd21),
                     read_answer(24'h002040, 32'd1), read_answer(24'h001000, 32'd17)},
                    "settings read back");
    endtask

    // R5, R6: 200 kHz of random accepts, every datagram against the model, and a
    // core reset in mid-readout
    task automatic case_readout();
        longint stop_accept;
        logic [31:0] data;
        logic [7:0] status;
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.2, 10.0);
        set_error_rate(2);
        host_open();
        host_readout_enable();
        while (crossing < global_grace_until)
            @(crossing);
        clocks.accepts_enabled = 1'b1;
        wait_crossings(crossings / 2);

        // stop the bunch clock while a datagram is being copied
        stop_accept = accept_sampled.size() > 0 ? accept_sampled[$] : crossing;
        while (crossing < stop_accept + accept_latency + 6)
            @(crossing);
        ro_no_data_allowed = 1'b1;
        bunch_outage(20000.0);
        ro_no_data_allowed = 1'b0;
        while (crossing < global_grace_until + crossings / 2)
            @(crossing);
        expect_recovered("readout after the bunch clock stop");

        // drain
        clocks.accepts_enabled = 1'b0;
        wait_crossings(2000);
        $display("  %0d datagrams, %0d good, %0d flagged, %0d no data, %0d wrong, %0d accepts without a datagram",
                 ro_datagrams, ro_good, ro_flagged, ro_no_data, ro_errors, ro_accepts_lost);
        require(ro_datagrams > 0 && ro_good > 0, "datagrams received");
        require(ro_restarts_seen == 1, $sformatf("one new restart count after the stop (%0d seen)", ro_restarts_seen));
        require(accept_sampled.size() == 0, "every accept after the restart has its datagram");
        host_read(24'h000015, data, status);
        $display("  COUNT_READOUT_DISCARDED %0d", data);
        host_read(24'h003009, data, status);
        $display("  DISCARD_COUNT %0d", data);
        host_read(24'h000014, data, status);
        require(status == 0 && int'(data) == ro_datagrams,
                $sformatf("COUNT_READOUT_SENT %0d matches the datagrams received", data));
        host_read(24'h003008, data, status);
        require(status == 0 && int'(data) == ro_restart, $sformatf("RESTART_COUNT %0d matches the datagrams", data));
        host_read(24'h003005, data, status);
        require(status == 0 && longint'(data) == ro_event + 1, $sformatf("EVENT_COUNT %0d follows the last event", data));
    endtask

    // Reset releases and the first register strobe of each unit after them
    real release_time [16];
    real first_access [16];

    initial
        for (int u = 0; u < 16; u++) begin
            release_time[u] = -1.0;
            first_access[u] = -1.0;
        end

    task automatic note_release(input int first_unit, input int last_unit);
        for (int u = first_unit; u <= last_unit; u++) begin
            release_time[u] = $realtime;
            first_access[u] = -1.0;
        end
    endtask

    always @(negedge dut.inputs.g_node[5].u_node.rst_node)
        note_release(13, 13);

    always @(negedge dut.rst_core)
        note_release(2, 4);

    always @(negedge dut.rst_bunch)
        note_release(1, 1);

    always @(negedge dut.rst_eth)
        note_release(0, 15);

    always @(posedge dut.clk_eth)
        for (int u = 0; u < 16; u++)
            if (dut.reg_req_unit[u] && release_time[u] >= 0.0 && first_access[u] < 0.0)
                first_access[u] = $realtime;

    // Poll registers with requests of many reads while a reset comes and goes.
    // Every answer must be status 0 with the value, or status 1 with zero data
    // while the unit is in reset, and each affected register is refused over one
    // stretch only. Status 2 from a unit in reset is counted apart.
    bit poll_running = 1'b0;

    task automatic poll_registers(input logic [23:0] addresses [$], input logic [31:0] values [$],
                                  input bit known [$], input bit affected [$], input string what);
        int ok [$];
        int in_reset [$];
        int refused_bad [$];
        int changes [$];
        bit last_refused [$];
        int wrong = 0;
        int requests = 0;
        foreach (addresses[a]) begin
            ok.push_back(0);
            in_reset.push_back(0);
            refused_bad.push_back(0);
            changes.push_back(0);
            last_refused.push_back(1'b0);
        end
        while (poll_running) begin
            logic [63:0] operations [$];
            logic [71:0] answers [$];
            bytes_t reply;
            for (int r = 0; r < 24 / addresses.size(); r++)
                foreach (addresses[a])
                    operations.push_back(read_op(addresses[a]));
            host_transact(operations, answers, reply);
            requests++;
            foreach (answers[i]) begin
                int a = i % addresses.size();
                logic [7:0] status = answers[i][7:0];
                logic [31:0] data = answers[i][39:8];
                bit refused = status != 8'd0;
                if (status == 8'd1 && data == 32'h0)
                    in_reset[a]++;
                else if (status == 8'd2 && data == 32'h0)
                    refused_bad[a]++;
                else if (status == 8'd0 && (!known[a] || data == values[a]))
                    ok[a]++;
                else begin
                    wrong++;
                    if (wrong <= 5)
                        $display("  WRONG %s: answer %h to a read of %h", what, answers[i], addresses[a]);
                end
                if (refused != last_refused[a])
                    changes[a]++;
                last_refused[a] = refused;
            end
        end
        foreach (addresses[a]) begin
            $display("  %s: %h answered %0d times, refused %0d times with status 1 and %0d times with status 2", what,
                     addresses[a], ok[a], in_reset[a], refused_bad[a]);
            if (affected[a] && (changes[a] != 2 || in_reset[a] + refused_bad[a] == 0)) begin
                $display("  FAIL %s: %h was not refused over exactly one stretch", what, addresses[a]);
                failures++;
            end
            if (!affected[a] && in_reset[a] + refused_bad[a] != 0) begin
                $display("  FAIL %s: %h was refused although its domain did not reset", what, addresses[a]);
                failures++;
            end
            if (refused_bad[a] != 0) begin
                $display("  FAIL %s: %h answered status 2 while its unit was in reset", what, addresses[a]);
                failures++;
            end
        end
        if (wrong != 0)
            failures++;
        $display("  %s: %0d requests of polling, %0d wrong answers", what, requests, wrong);
    endtask

    function automatic void report_first_access(input int unit, input string what);
        if (release_time[unit] < 0.0 || first_access[unit] < 0.0)
            $display("  %s: no access to unit %0d after its release", what, unit);
        else
            $display("  %s: first access to unit %0d came %0.0f ns (%0d Ethernet cycles) after the release", what,
                     unit, first_access[unit] - release_time[unit],
                     int'((first_access[unit] - release_time[unit]) / 8.0));
    endfunction

    // Every domain reset in mid-traffic, with the registers behind it polled
    // through the release
    task automatic case_reset_access();
        logic [31:0] data;
        logic [7:0] status;
        logic [71:0] answers [$];
        bytes_t reply;
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.2, 10.0);
        host_open();
        host_readout_enable();
        while (crossing < global_grace_until)
            @(crossing);
        clocks.accepts_enabled = 1'b1;
        ro_no_data_allowed = 1'b1;
        wait_crossings(400);

        // node 5 alone
        poll_running = 1'b1;
        fork
            poll_registers({24'h00D000, 24'h004000}, {32'h44, 32'h14}, {1'b1, 1'b1}, {1'b1, 1'b0}, "node 5 reset");
            begin
                #5000;
                $display("  %0.3f ns: node 5 clock stopped for 2 us", $realtime);
                nodes[5].node.clock_stopped = 1'b1;
                #2000;
                nodes[5].node.clock_stopped = 1'b0;
                grace_until[5] = crossing + QUALIFY_CROSSINGS + 8 * 40;
                wait (dut.inputs.g_node[5].u_node.rst_node === 1'b0);
                #20000;
                poll_running = 1'b0;
            end
        join
        report_first_access(13, "node 5 reset");

        // bunch, core and link together, because only the bunch clock pin resets them
        poll_running = 1'b1;
        fork
            poll_registers({24'h00100B, 24'h002040, 24'h003004, 24'h004000}, {32'h0, 32'h0, 32'h0, 32'h14},
                           {1'b0, 1'b1, 1'b0, 1'b1}, {1'b1, 1'b0, 1'b1, 1'b1}, "system reset");
            begin
                #5000;
                bunch_outage(20000.0);
                #20000;
                poll_running = 1'b0;
            end
        join
        report_first_access(1, "bunch reset");
        report_first_access(3, "core reset");
        report_first_access(4, "core reset");

        // Ethernet alone: no other domain may reset, so the restart count stays
        host_read(24'h003008, data, status);
        grace_all(crossing + 2000);
        $display("  %0.3f ns: Ethernet oscillator stopped for 2 us", $realtime);
        clocks.eth_enabled = 1'b0;
        #2000;
        clocks.eth_enabled = 1'b1;
        wait (dut.rst_eth === 1'b0);
        host_flush_replies();
        host_raw(register_header(8'h01, 16'h0, 16'd400), reply);
        require(reply == reject_payload(16'h0, 16'd400, 8'd3), "OPEN just after the Ethernet reset is rejected as restarting");
        host_open();
        host_check_read(24'h003008, data, "restart count unchanged by the Ethernet reset");
        require(led[3] === 1'b1, "core stayed out of reset");
        host_readout_enable();

        // The clock monitors hold their flags for two windows after an Ethernet
        // reset, so a node clock stop is seen only after that.
        #(3 * WINDOW_CYCLES * 8.0);

        // node 5 stops right after an arm command was answered
        host_write(24'h00D008, 32'h0010_0000, "spy post count 16");
        host_write(24'h00D007, 32'h2, "spy armed");
        nodes[5].node.clock_stopped = 1'b1;
        $display("  %0.3f ns: node 5 clock stopped after the arm command", $realtime);
        #2000;
        nodes[5].node.clock_stopped = 1'b0;
        grace_until[5] = crossing + QUALIFY_CROSSINGS + 8 * 40;
        wait_unit_ready(24'h00D000, 32'h44, "node 5");
        host_read(24'h00D009, data, status);
        require(status == 0 && data[1:0] == 2'd0, $sformatf("spy idle after the node reset (SPY_STATUS %h)", data));

        // and while an arm command is in flight
        fork
            host_transact({write_op(24'h00D007, 32'h2)}, answers, reply);
            begin
                @(posedge dut.reg_req_unit[13]);
                #160;
                nodes[5].node.clock_stopped = 1'b1;
                $display("  %0.3f ns: node 5 clock stopped during the arm command", $realtime);
            end
        join
        require(answers.size() == 1 && (answers[0][7:0] == 8'd1 || answers[0][7:0] == 8'd0),
                $sformatf("arm command during the stop answered %h", answers.size() > 0 ? answers[0] : 72'h0));
        #2000;
        nodes[5].node.clock_stopped = 1'b0;
        grace_until[5] = crossing + QUALIFY_CROSSINGS + 8 * 40;
        wait_unit_ready(24'h00D000, 32'h44, "node 5");
        host_read(24'h00D009, data, status);
        require(status == 0 && data[1:0] == 2'd0, $sformatf("spy idle, the command was not executed again (SPY_STATUS %h)", data));

        // board reset, then the first accesses after the start-up hold
        $display("  %0.3f ns: board reset", $realtime);
        mark_disturbance();
        board_reset_n = 1'b0;
        #500;
        board_reset_n = 1'b1;

        // The board reset clears the restart count kept in the Ethernet domain, so the
        // datagram checker starts counting afresh
        ro_restart = -1;
        wait (dut.rst_eth === 1'b0);
        host_flush_replies();
        host_raw(request_payload(host_session, host_sequence, {read_op(24'h000002)}), reply);
        require(reply == reject_payload(host_session, host_sequence, 8'd2), "request after the board reset is stale");
        host_open();
        if (led[3] !== 1'b1)
            host_expect({read_op(24'h000002), read_op(24'h00D000), read_op(24'h004000)},
                        {read_answer(24'h000002, 32'h0), refused(read_op(24'h00D000), 1), refused(read_op(24'h004000), 1)},
                        "first accesses after the board reset, node 5 and the core still in reset");
        wait_board_ready();
        wait_unit_ready(24'h00D000, 32'h44, "node 5");
        host_check_read(24'h004000, 32'h14, "aligner answers after the board reset");
        host_readout_enable();
        while (crossing < global_grace_until + 1000)
            @(crossing);
        expect_recovered("board reset");
        $display("  %0d datagrams, %0d wrong, %0d no data", ro_datagrams, ro_errors, ro_no_data);
    endtask
