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

    // Frames that node n's model has finished at the pins
    function automatic int frames_sent_by(input int n);
        case (n)
            0: return nodes[0].node.frames_sent;
            1: return nodes[1].node.frames_sent;
            2: return nodes[2].node.frames_sent;
            3: return nodes[3].node.frames_sent;
            4: return nodes[4].node.frames_sent;
            5: return nodes[5].node.frames_sent;
            6: return nodes[6].node.frames_sent;
            default: return nodes[7].node.frames_sent;
        endcase
    endfunction

    // Read FRAMES of every receiver, one request per receiver, with the frames that its node
    // had finished when the request was sent and when its reply was taken. Then read STATUS of
    // every receiver in one request.
    task automatic frames_read(output logic [31:0] frames [8], output int at_send [8], output int at_reply [8],
                               output logic [31:0] status [8], output bit answered);
        logic [63:0] operations [$];
        logic [71:0] answers [$];
        logic [31:0] value;
        logic [7:0] read_status;
        bytes_t reply;
        answered = 1'b1;
        for (int n = 0; n < 8; n++) begin
            at_send[n] = frames_sent_by(n);
            host_read((24'(8 + n) << 12) | 24'h002, value, read_status);
            at_reply[n] = frames_sent_by(n);
            frames[n] = read_status == 8'd0 ? value : 32'h0;
            if (read_status != 8'd0)
                answered = 1'b0;
        end
        for (int n = 0; n < 8; n++)
            operations.push_back(read_op((24'(8 + n) << 12) | 24'h001));
        host_transact(operations, answers, reply);
        for (int n = 0; n < 8; n++) begin
            status[n] = answers.size() == 8 ? answers[n][39:8] : 32'h0;
            if (answers.size() != 8 || answers[n][7:0] != 8'd0)
                answered = 1'b0;
        end
    endtask

    // FRAMES counts one per frame that ends in CONFIRM or LOCKED. Two reads 20 us apart, with
    // every receiver locked after each, must differ by the frames that the node finished at the
    // pins between them. The time at which a read takes the count is only known to lie between
    // the send of its request and the receipt of its reply, so the bounds take the node's count
    // at both ends, and FRAMES_LAG frames more on either side cover the receiver's pipeline from
    // the pins to the frame end and the age of the status copy in the Ethernet domain. No read
    // can count more frames than the node has finished since time 0.
    localparam int FRAMES_LAG = 2;

    task automatic frames_counted();
        logic [31:0] status [2][8];
        logic [31:0] frames [2][8];
        int at_send [2][8];
        int at_reply [2][8];
        bit answered [2];
        frames_read(frames[0], at_send[0], at_reply[0], status[0], answered[0]);
        #20000;
        frames_read(frames[1], at_send[1], at_reply[1], status[1], answered[1]);
        require(answered[0] && answered[1], "FRAMES and STATUS of every receiver read twice, status 0");
        for (int n = 0; n < 8; n++) begin
            logic [31:0] counted = frames[1][n] - frames[0][n];
            longint low = longint'(at_send[1][n] - at_reply[0][n] - FRAMES_LAG);
            longint high = longint'(at_reply[1][n] - at_send[0][n] + FRAMES_LAG);
            require(status[0][n][2] && status[1][n][2],
                    $sformatf("node %0d locked after both reads (STATUS %h, %h)", n, status[0][n], status[1][n]));
            require(frames[0][n] > 32'd0 && longint'(frames[0][n]) <= longint'(at_reply[0][n]),
                    $sformatf("node %0d FRAMES %0d at the first read, %0d frames sent", n, frames[0][n],
                              at_reply[0][n]));
            require(longint'(counted) >= low && longint'(counted) <= high,
                    $sformatf("node %0d FRAMES advanced by %0d, %0d to %0d frames sent between the reads", n,
                              counted, at_send[1][n] - at_reply[0][n], at_reply[1][n] - at_send[0][n]));
        end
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
                      read_op(24'h003000), write_op(24'h003000, 32'd442), write_op(24'h003000, 32'd513),
                      read_op(24'h004000), write_op(24'h004000, 32'h14), read_op(24'h004006), read_op(24'h0040FF),
                      read_op(24'h005000), read_op(24'h006000), write_op(24'h007000, 32'h1),
                      read_op(24'h010002), 64'h0500_0002_0000_0000};
        expected = {read_answer(24'h000000, 32'h4D45_5247), read_answer(24'h000001, 32'h0002_0005),
                    write_answer(24'h000002, 32'hA5A5_0001), read_answer(24'h000002, 32'hA5A5_0001),
                    refused(read_op(24'h0000FF), 2), refused(write_op(24'h000000, 32'h1), 2),
                    read_answer(24'h001001, 32'd160), write_answer(24'h001001, 32'd160),
                    read_answer(24'h001003, 32'd6), refused(write_op(24'h001000, 32'd3564), 2),
                    refused(read_op(24'h0010FF), 2),
                    read_answer(24'h002040, 32'h0), write_answer(24'h002025, 32'hFFFF_2345),
                    read_answer(24'h002025, 32'h0003_2345), refused(write_op(24'h002005, 32'h0001_0080), 2),
                    refused(read_op(24'h0020FF), 2),
                    read_answer(24'h003000, 32'd442), write_answer(24'h003000, 32'd442),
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

        // FRAMES of every receiver counts its frames in CONFIRM and LOCKED
        frames_counted();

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
        host_check_read(24'h000002, 32'h44, "scratch kept over the Ethernet reset, the cut write not executed");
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

    // Domain resets from unit 1. Index 0 to 7 are the nodes, then bunch, core, link and
    // Ethernet receive, in the bit order of DOMAIN_RESET. Index 12 is the Ethernet domain.
    localparam int DOMAIN_BUNCH = 8;
    localparam int DOMAIN_CORE = 9;
    localparam int DOMAIN_LINK = 10;
    localparam int DOMAIN_RX = 11;
    localparam int DOMAIN_ETH = 12;
    localparam logic [23:0] DOMAIN_RESET = 24'h001004;

    function automatic string domain_name(input int d);
        case (d)
            DOMAIN_BUNCH: return "bunch";
            DOMAIN_CORE: return "core";
            DOMAIN_LINK: return "link";
            DOMAIN_RX: return "Ethernet receive";
            DOMAIN_ETH: return "Ethernet";
            default: return $sformatf("node %0d", d);
        endcase
    endfunction

    // A planted wrong expectation, to see each check fail once (+plant=latency, restart,
    // alone, hold, boundary, during, edge, frames, lanes, rx, accepts, stray, busy, status,
    // refuse, rearm, first, rxcut, held, late, learn, ontime, spy, playback, layout, flood)
    function automatic bit planted(input string name);
        string value;
        return $value$plusargs("plant=%s", value) && value == name;
    endfunction

    // Latency of every node before and after a reset
    real saved_min [8];
    real saved_max [8];
    int  saved_latency;

    task automatic latency_save(input longint window);
        clear_latency();
        wait_crossings(window);
        saved_latency = record_latency;
        for (int n = 0; n < 8; n++) begin
            saved_min[n] = latency_min[n] + (planted("latency") ? 1.0 : 0.0);
            saved_max[n] = latency_max[n];
        end
        clear_latency();
    endtask

    task automatic latency_compare(input longint window, input string what);
        clear_latency();
        wait_crossings(window);
        require(record_latency == saved_latency,
                $sformatf("%s: records follow their crossing by %0d crossings, as before", what, record_latency));
        for (int n = 0; n < 8; n++) begin
            if (latency_count[n] == 0)
                $display("  %s: node %0d latency before %0.0f to %0.0f ps, no good record after", what, n, saved_min[n],
                         saved_max[n]);
            else
                $display("  %s: node %0d latency before %0.0f to %0.0f ps, after %0.0f to %0.0f ps (%0d records)", what, n,
                         saved_min[n], saved_max[n], latency_min[n], latency_max[n], latency_count[n]);
            if (latency_count[n] == 0 || latency_min[n] < saved_min[n] - 0.5 || latency_min[n] > saved_min[n] + 0.5 ||
                latency_max[n] < saved_max[n] - 0.5 || latency_max[n] > saved_max[n] + 0.5) begin
                $display("  FAIL %s: node %0d latency not identical to the picosecond", what, n);
                failures++;
            end
        end
    endtask

    // Crossings in which the latest record carried busy
    int busy_records = 0;

    always @(crossing)
        if (busy_now)
            busy_records++;

    // Grace for the records that the reset of domain d may flag
    task automatic grace_domain(input int d);
        if (d < 8) begin
            if (grace_until[d] < crossing + 8 * 60)
                grace_until[d] = crossing + 8 * 60;
        end else if (d == DOMAIN_BUNCH || d == DOMAIN_CORE) begin
            grace_global(600);
            grace_all(global_grace_until);
        end
    endtask

    // Unit 1 STATUS with every flag set: PLLs locked, link aligned, system qualified, BCN valid
    localparam logic [31:0] STATUS_ALL = 32'h1F;

    // Testbench-edge resets read and force nets of the RTL hierarchy, which the flattened
    // netlist does not keep
`ifndef NETLIST

    // Reset timing learned from the host write, to predict the bus write
    real    write_to_rise [13];
    longint edges_to_rise [13];
    bit     rise_on_edge [13];

    logic [12:0] domain_reset;
    logic [12:0] domain_clock;

    for (genvar n = 0; n < 8; n++) begin : domain_node
        assign domain_reset[n] = dut.inputs.g_node[n].u_node.rst_node;
        assign domain_clock[n] = dut.clk_node[n];
    end

    assign domain_reset[DOMAIN_BUNCH] = dut.rst_bunch;
    assign domain_reset[DOMAIN_CORE] = dut.rst_core;
    assign domain_reset[DOMAIN_LINK] = dut.rst_link;
    assign domain_reset[DOMAIN_RX] = dut.ethernet.rst_rx;
    assign domain_reset[DOMAIN_ETH] = dut.rst_eth;
    assign domain_clock[DOMAIN_BUNCH] = dut.clk_bunch;
    assign domain_clock[DOMAIN_CORE] = dut.clk_core;
    assign domain_clock[DOMAIN_LINK] = dut.clk_link;
    assign domain_clock[DOMAIN_RX] = dut.clk_eth_rx;
    assign domain_clock[DOMAIN_ETH] = dut.clk_eth;

    // Edges and reset changes of every domain. At a reset rise the edge of each clock at or
    // before it is kept, which is the last edge at which that reset was still sampled low.
    real    domain_rise [13];
    real    domain_fall [13];
    real    domain_last_edge [13];
    longint domain_edges [13];
    longint edges_at_rise [13];
    real    edge_before_rise [13][13];
    real    domain_write_time = -1.0;
    int     reset_case_domain = -1;
    int     records_at_rise [13];
    int     records_at_fall [13];
    longint frame_at_rise [8];
    logic   rx_ctl_at_rise;
    logic   link_clock_at_rise;

    initial
        for (int d = 0; d < 13; d++) begin
            domain_rise[d] = -1.0;
            domain_fall[d] = -1.0;
            domain_last_edge[d] = -1.0;
            domain_edges[d] = 0;
        end

    for (genvar d = 0; d < 13; d++) begin : domain_watch
        always @(posedge domain_clock[d]) begin
            domain_last_edge[d] = $realtime;
            domain_edges[d]++;
        end

        always @(posedge domain_reset[d]) begin
            domain_rise[d] = $realtime;
            if (d == reset_case_domain)
                disturbance_time = $realtime;

            // the bunch reset clears the orbit, so the datagrams learn it again after the next BCR
            if (d == reset_case_domain && d == DOMAIN_BUNCH) begin
                ro_orbit_lost_from = crossing - accept_latency;
                ro_orbit_from = crossing + ((clocks.bcr_bcn - bcn_of(crossing)) % ORBIT + ORBIT) % ORBIT;
            end
            records_at_rise[d] = records_seen;
            edges_at_rise[d] = domain_edges[d];
            for (int c = 0; c < 13; c++)
                edge_before_rise[d][c] = domain_last_edge[c];
            if (d < 8)
                frame_at_rise[d % 8] = node_frame(d);
            if (d == DOMAIN_RX)
                rx_ctl_at_rise = rgmii_rx_ctl;
            if (d == DOMAIN_LINK)
                link_clock_at_rise = link_clk;
        end

        always @(negedge domain_reset[d]) begin
            domain_fall[d] = $realtime;
            records_at_fall[d] = records_seen;
        end
    end

    // Note the Ethernet edge at which unit 1 takes a DOMAIN_RESET write, and the last edge
    // of every clock at the next Ethernet edge, when the hold rises. An edge at the same
    // instant as the hold is taken as before it.
    real hold_time = -1.0;
    real edge_at_hold [13];
    real previous_write_time = -1.0;

    always @(posedge dut.clk_eth)
        if (dut.timing_bus_req && dut.timing_bus_write && dut.timing_bus_addr == 16'h1004) begin
            previous_write_time = domain_write_time;
            domain_write_time = $realtime;
            fork
                begin
                    #8.01;
                    for (int d = 0; d < 13; d++)
                        edge_at_hold[d] = domain_last_edge[d];
                    hold_time = $realtime - 0.01;
                end
            join_none
        end

    function automatic real domain_period(input int d);
        case (d)
            DOMAIN_BUNCH: return 25.0;
            DOMAIN_CORE: return 12.5;
            DOMAIN_LINK: return 25.0 / 3.0;
            DOMAIN_RX: return 7.9992;
            DOMAIN_ETH: return 8.0;
            default: return 12.5;
        endcase
    endfunction

    // Frame that node n is sending
    function automatic longint node_frame(input int n);
        case (n)
            0: return nodes[0].node.next_crossing;
            1: return nodes[1].node.next_crossing;
            2: return nodes[2].node.next_crossing;
            3: return nodes[3].node.next_crossing;
            4: return nodes[4].node.next_crossing;
            5: return nodes[5].node.next_crossing;
            6: return nodes[6].node.next_crossing;
            default: return nodes[7].node.next_crossing;
        endcase
    endfunction

    task automatic domain_edge(input int d);
        case (d)
            0: @(posedge dut.clk_node[0]);
            1: @(posedge dut.clk_node[1]);
            2: @(posedge dut.clk_node[2]);
            3: @(posedge dut.clk_node[3]);
            4: @(posedge dut.clk_node[4]);
            5: @(posedge dut.clk_node[5]);
            6: @(posedge dut.clk_node[6]);
            7: @(posedge dut.clk_node[7]);
            DOMAIN_BUNCH: @(posedge dut.clk_bunch);
            DOMAIN_CORE: @(posedge dut.clk_core);
            DOMAIN_LINK: @(posedge dut.clk_link);
            DOMAIN_RX: @(posedge dut.clk_eth_rx);
            default: @(posedge dut.clk_eth);
        endcase
    endtask

    // Return just after the edge of clock c that precedes its last edge at or before
    // reset_time, so that a transfer driven now is taken at that last edge
    task automatic before_last_edge(input int c, input real reset_time, output bit placed);
        real period = domain_period(c);
        real last = domain_last_edge[c];
        placed = 1'b0;
        forever begin
            if (last + period > reset_time + 0.01)
                break;
            if (last + 2.0 * period > reset_time + 0.01) begin
                placed = 1'b1;
                break;
            end
            domain_edge(c);
            last = $realtime;
        end
        #0.05;
    endtask

    // Return just after the synchronized reset of domain d falls, so that a transfer
    // driven now is taken at the first edge at which the reset is low
    task automatic after_release(input int d);
        while (domain_reset[d] !== 1'b1)
            @(domain_reset);
        while (domain_reset[d] !== 1'b0)
            @(domain_reset);
        #0.05;
    endtask

    // Test that no other domain reset since a time
    task automatic require_alone(input int d, input real since, input string what);
        int others = 0;
        for (int e = 0; e < 13; e++)
            if ((e != d || planted("alone")) && domain_rise[e] >= since) begin
                $display("  %s: the %s domain also reset at %0.3f ns", what, domain_name(e), domain_rise[e]);
                others++;
            end
        require(others == 0, $sformatf("%s: no other domain reset", what));
    endtask

    // Check that a transfer on clock c was taken at the last edge before the reset of d
    task automatic require_last_edge(input int d, input int c, input real taken, input string what);
        require(taken > 0.0 && taken > edge_before_rise[d][c] - 0.01 && taken < edge_before_rise[d][c] + 0.01,
                $sformatf("%s taken at %0.3f ns, the last %s edge before the %s reset (%0.3f ns, reset at %0.3f ns)",
                          what, taken, domain_name(c), domain_name(d), edge_before_rise[d][c], domain_rise[d]));
    endtask

    // Bus drive from the testbench. Units 1 to 3 take the registered copies in merger_top
    // (timing_bus_*, core_bus_*, link_bus_*), and units 4 and 8 to 15 the input subsystem's
    // port through reg_req_unit, which also feeds the copies one edge later. The host must
    // be idle, because the engine's own requests would be overridden. A released copy
    // keeps its forced value until its next edge, so the request is forced low for one
    // more edge before the release.
    bit          bus_write_value [4];
    logic [15:0] bus_address_value [4];
    logic [31:0] bus_data_value [4];
    logic [15:0] bus_unit_mask;

    function automatic int bus_path(input int unit);
        return unit >= 1 && unit <= 3 ? unit : 0;
    endfunction

    task automatic bus_drive(input int unit, input bit write, input logic [11:0] offset, input logic [31:0] data,
                             input bit upstream, output real taken);
        int path = upstream ? 0 : bus_path(unit);
        bus_write_value[path] = write;
        bus_address_value[path] = {4'(unit), offset};
        bus_data_value[path] = data;
        case (path)
            1: begin
                force dut.timing_bus_req = 1'b1;
                force dut.timing_bus_write = bus_write_value[1];
                force dut.timing_bus_addr = bus_address_value[1];
                force dut.timing_bus_wdata = bus_data_value[1];
            end
            2: begin
                force dut.core_bus_req = 1'b1;
                force dut.core_bus_write = bus_write_value[2];
                force dut.core_bus_addr = bus_address_value[2];
                force dut.core_bus_wdata = bus_data_value[2];
            end
            3: begin
                force dut.link_bus_req = 1'b1;
                force dut.link_bus_write = bus_write_value[3];
                force dut.link_bus_addr = bus_address_value[3];
                force dut.link_bus_wdata = bus_data_value[3];
            end
            default: begin
                bus_unit_mask = 16'd1 << unit;
                force dut.reg_req_unit = bus_unit_mask;
                force dut.reg_write = bus_write_value[0];
                force dut.reg_addr = bus_address_value[0];
                force dut.reg_wdata = bus_data_value[0];
            end
        endcase
        @(posedge dut.clk_eth);
        taken = $realtime;
        #0.05;
        case (path)
            1: force dut.timing_bus_req = 1'b0;
            2: force dut.core_bus_req = 1'b0;
            3: force dut.link_bus_req = 1'b0;
            default: force dut.reg_req_unit = 16'h0;
        endcase
        @(posedge dut.clk_eth);
        #0.05;
        case (path)
            1: begin
                release dut.timing_bus_req;
                release dut.timing_bus_write;
                release dut.timing_bus_addr;
                release dut.timing_bus_wdata;
            end
            2: begin
                release dut.core_bus_req;
                release dut.core_bus_write;
                release dut.core_bus_addr;
                release dut.core_bus_wdata;
            end
            3: begin
                release dut.link_bus_req;
                release dut.link_bus_write;
                release dut.link_bus_addr;
                release dut.link_bus_wdata;
            end
            default: begin
                release dut.reg_req_unit;
                release dut.reg_write;
                release dut.reg_addr;
                release dut.reg_wdata;
            end
        endcase
    endtask

    // Take the first answer of the unit's own outputs, at most 1100 Ethernet cycles later.
    // A request cut by the Ethernet reset is never answered, so the wait ends there when
    // answer_until_eth_reset is set.
    bit answer_until_eth_reset = 1'b0;

    task automatic bus_answer(input int unit, output bit acked, output logic [7:0] status, output logic [31:0] data);
        acked = 1'b0;
        status = 8'hFF;
        data = '0;
        for (int i = 0; i < 1100 && !acked && !(answer_until_eth_reset && dut.rst_eth === 1'b1); i++) begin
            bit ack;
            bit error;
            logic [31:0] rdata;
            @(posedge dut.clk_eth);
            case (bus_path(unit))
                1: begin ack = dut.timing_ack; error = dut.timing_error; rdata = dut.timing_rdata; end
                2: begin ack = dut.core_ack; error = dut.core_error; rdata = dut.core_rdata; end
                3: begin ack = dut.link_ack; error = dut.link_error; rdata = dut.link_rdata; end
                default: begin ack = dut.input_ack; error = dut.input_error; rdata = dut.input_rdata; end
            endcase
            if (ack === 1'b1) begin
                acked = 1'b1;
                status = error ? rdata[7:0] : 8'd0;
                data = rdata;
            end
        end
    endtask

    // One read from the bus, taken at the next Ethernet edge
    task automatic bus_read(input int unit, input logic [11:0] offset, output bit acked, output logic [7:0] status,
                            output logic [31:0] data, output real taken);
        fork
            bus_drive(unit, 1'b0, offset, 32'h0, 1'b0, taken);
            bus_answer(unit, acked, status, data);
        join
    endtask

    // A read at a reset boundary is answered as usual, or refused with status 1. Status 2,
    // a wrong value or no answer is an error, unless the unit itself was reset.
    task automatic check_boundary_read(input int unit, input logic [11:0] offset, input bit acked,
                                       input logic [7:0] status, input logic [31:0] data, input bit known,
                                       input logic [31:0] expected, input bit may_be_lost, input string what);
        string where = $sformatf("%s: read of unit %0d offset %h", what, unit, offset);
        if (planted("boundary")) begin
            known = 1'b1;
            expected = ~data;
            status = status == 8'd1 ? 8'd2 : status;
        end
        if (!acked)
            require(may_be_lost, $sformatf("%s not answered", where));
        else if (status == 8'd1)
            require(data == 32'd1, $sformatf("%s refused with status 1 (unit in reset)", where));
        else
            require(status == 8'd0 && (!known || data == expected),
                    $sformatf("%s answered status %0d, data %h%s", where, status, data,
                              known ? $sformatf(" (expected %h)", expected) : ""));
    endtask

    // One read at the last Ethernet edge at or before reset_time, checked afterwards
    task automatic read_before(input int d, input int unit, input logic [11:0] offset, input real reset_time,
                               input bit known, input logic [31:0] expected, input bit may_be_lost, input string what);
        bit placed;
        bit acked;
        logic [7:0] status;
        logic [31:0] data;
        real taken;
        before_last_edge(DOMAIN_ETH, reset_time, placed);
        require(placed, $sformatf("%s placed ahead of the reset at %0.3f ns", what, reset_time));
        bus_read(unit, offset, acked, status, data, taken);
        require_last_edge(d, DOMAIN_ETH, taken, what);
        check_boundary_read(unit, offset, acked, status, data, known, expected, may_be_lost, "last cycle before");
    endtask

    // A read in the first cycle after a reset has one outcome: status 1 from a unit whose
    // copy of the reset domain has not arrived yet, or the value from a unit that holds the
    // register in the Ethernet domain
    task automatic check_first_read(input int unit, input logic [11:0] offset, input bit acked, input logic [7:0] status,
                                    input logic [31:0] data, input logic [7:0] wanted, input logic [31:0] expected);
        string where = $sformatf("first cycle after: read of unit %0d offset %h", unit, offset);
        if (planted("first"))
            wanted = wanted == 8'd0 ? 8'd1 : 8'd0;
        if (wanted == 8'd1)
            require(acked && status == 8'd1 && data == 32'd1,
                    $sformatf("%s refused with status 1 (acknowledge %b, status %0d, data %h)", where, acked, status, data));
        else
            require(acked && status == 8'd0 && data == expected,
                    $sformatf("%s answered %h (acknowledge %b, status %0d, expected %h)", where, data, acked, status,
                              expected));
    endtask

    // One read at the first Ethernet edge after the reset of domain d
    task automatic read_after(input int d, input int unit, input logic [11:0] offset, input logic [7:0] wanted,
                              input logic [31:0] expected, input string what);
        bit acked;
        logic [7:0] status;
        logic [31:0] data;
        real taken;
        after_release(d);
        bus_read(unit, offset, acked, status, data, taken);
        $display("  %0.3f ns: %s taken at the first Ethernet edge after the %s reset fell at %0.3f ns", taken, what,
                 domain_name(d), domain_fall[d]);
        require(taken > domain_fall[d] && taken <= domain_fall[d] + 8.0 + 0.01,
                $sformatf("%s taken in the first Ethernet cycle", what));
        check_first_read(unit, offset, acked, status, data, wanted, expected);
    endtask

    // One read while the domain is held in reset, which must be refused
    task automatic read_during(input int d, input int unit, input logic [11:0] offset, input string what);
        bit acked;
        logic [7:0] status;
        logic [31:0] data;
        real taken;
        while (domain_reset[d] !== 1'b1)
            @(domain_reset);
        #200;
        @(posedge dut.clk_eth);
        #0.05;
        bus_read(unit, offset, acked, status, data, taken);
        require(acked && status == (planted("during") ? 8'd0 : 8'd1) && data == 32'd1,
                $sformatf("%s during the %s reset answered status 1 (acknowledge %b, status %0d)", what, domain_name(d),
                          acked, status));
    endtask

    // A calibration write to the inactive half while the core is in reset gets status 1,
    // answered before the core leaves reset. The master copy is read back at the end of
    // the case.
    task automatic write_during_core();
        bit acked = 1'b0;
        logic [7:0] status = 8'hFF;
        logic [31:0] data;
        real taken;
        while (domain_reset[DOMAIN_CORE] !== 1'b1)
            @(domain_reset);
        #100;
        @(posedge dut.clk_eth);
        #0.05;
        fork
            bus_drive(2, 1'b1, 12'h000, 32'h0000_1234, 1'b0, taken);
            begin
                fork
                    bus_answer(2, acked, status, data);
                    wait (domain_reset[DOMAIN_CORE] === 1'b0);
                join_any
                disable fork;
            end
        join
        require(acked && status == 8'd1,
                $sformatf("CAL_WORD write taken at %0.3f ns during the core reset answered status 1 before the release (%0s, status %0d)",
                          taken, acked ? "answered" : "no answer", status));
    endtask

    // The second reset is written from the bus at a known edge, with transfers on every
    // port behind the domain at the last edge before it and the first edge after it.
    // The bunch case writes through reg_req_unit, because its own read uses unit 1's copy.
    real predicted_reset;
    real boundary_taken [2];
    longint boundary_frame_after;

    task automatic boundary_reset(input int d);
        logic [7:0] status;
        logic [31:0] data;
        real taken;
        real start;
        int discards = 0;

        wait_crossings(200);
        host_flush_replies();
        if (d == DOMAIN_CORE) begin
            host_read(24'h003009, data, status);
            discards = int'(data);
        end
        if (d == DOMAIN_RX) begin
            rx_request = request_payload(host_session, host_sequence, {read_op(24'h000001)});
            fork
                rx_frame_cut();
            join_none
            #300;
        end
        @(posedge dut.clk_eth);
        #0.05;
        start = $realtime;
        mark_disturbance();
        grace_domain(d);
        $display("  %0.3f ns: DOMAIN_RESET bit %0d driven on %0s", $realtime, d,
                 d == DOMAIN_BUNCH ? "reg_req_unit" : "timing_bus_req");
        predicted_reset = -1.0;
        fork
            begin
                bus_drive(1, 1'b1, 12'h004, 32'd1 << d, d == DOMAIN_BUNCH, taken);
            end
            begin
                wait (domain_write_time > start);
                #0.01;
                if (rise_on_edge[d]) begin
                    wait (hold_time > start);
                    #0.01;
                    predicted_reset = edge_at_hold[d] + real'(edges_to_rise[d]) * domain_period(d);
                end else
                    predicted_reset = domain_write_time + write_to_rise[d];
                if (planted("edge"))
                    predicted_reset += domain_period(d);
                $display("  %0.3f ns: unit 1 took the write, %s reset expected at %0.3f ns", domain_write_time,
                         domain_name(d), predicted_reset);
                boundary_before(d, predicted_reset);
            end
            boundary_after(d);
            if (d < 8)
                read_during(d, 8 + d, 12'h000, "node unit read");
            else if (d == DOMAIN_BUNCH)
                read_during(d, 1, 12'h00B, "BUNCH_COUNTERS read");
            else if (d == DOMAIN_CORE)
                fork
                    read_during(d, 3, 12'h005, "EVENT_COUNT read");
                    write_during_core();
                join
            else if (d == DOMAIN_LINK)
                read_during(d, 3, 12'h00A, "LINK_STATUS read");
        join
        require(domain_rise[d] > predicted_reset - 0.01 && domain_rise[d] < predicted_reset + 0.01,
                $sformatf("%s reset asserted at %0.3f ns as predicted", domain_name(d), domain_rise[d]));
        grace_domain(d);
        require_alone(d, start, $sformatf("%s reset from the bus", domain_name(d)));

        // observed ports
        if (d < 8)
            $display("  node %0d lines carried crossing %0d at the last edge before and %0d at the first edge after",
                     d, frame_at_rise[d], boundary_frame_after);
        if (d == DOMAIN_RX)
            require(rx_ctl_at_rise === 1'b1, "RGMII receive carried a frame at the last RXC edge before the reset");
        if (d == DOMAIN_LINK) begin
            $display("  clock lane %b at the last link edge before the reset", link_clock_at_rise);
            require(records_at_fall[d] - records_at_rise[d] <= int'(!planted("lanes")),
                    $sformatf("%0d records received while the link was in reset, the one cut by the reset at most",
                              records_at_fall[d] - records_at_rise[d]));
        end
        if (d == DOMAIN_BUNCH || d == DOMAIN_CORE)
            require_last_edge(d, d, boundary_taken[0], d == DOMAIN_BUNCH ? "accept and BCR pins" : "stray readout FIFO word");
        if (d == DOMAIN_CORE) begin
            wait_crossings(100);
            host_read(24'h003009, data, status);
            $display("  stray readout FIFO word before the reset %0s", stray_taken[0] ? "taken by the FIFO" : "refused");
            require(status == 8'd0 && int'(data) == discards + int'(stray_taken[1] != planted("stray")),
                    $sformatf("DISCARD_COUNT %0d after %0d: the stray word after the reset is %0s", data, discards,
                              stray_taken[1] ? "dropped by the staging check" : "not counted"));
        end
    endtask

    // Transfers at the last edge before the reset
    task automatic boundary_before(input int d, input real reset_time);
        bit placed;
        if (d < 8)
            read_before(d, 8 + d, 12'h000, reset_time, 1'b1, 32'h44, 1'b1, "node unit read (reg_req_unit)");
        else if (d == DOMAIN_BUNCH)
            fork
                read_before(d, 1, 12'h00B, reset_time, 1'b0, 32'h0, 1'b0, "BUNCH_COUNTERS read (timing_bus_req)");
                begin
                    before_last_edge(DOMAIN_BUNCH, reset_time, placed);
                    require(placed, "accept and BCR pulse placed ahead of the reset");
                    pins_pulse(0);
                end
            join
        else if (d == DOMAIN_CORE)
            fork
                read_before(d, 2, 12'h040, reset_time, 1'b1, 32'h1, 1'b0, "CAL_HALF read (core_bus_req)");
                read_before(d, 3, 12'h005, reset_time, 1'b0, 32'h0, 1'b0, "EVENT_COUNT read (link_bus_req)");
                read_before(d, 4, 12'h000, reset_time, 1'b1, 32'h14, 1'b0, "aligner CONTROL read (reg_req_unit)");
                begin
                    before_last_edge(DOMAIN_CORE, reset_time, placed);
                    require(placed, "stray readout FIFO word placed ahead of the reset");
                    stray_fifo_word(0);
                end
            join
        else if (d == DOMAIN_LINK)
            read_before(d, 3, 12'h00A, reset_time, 1'b0, 32'h0, 1'b0, "LINK_STATUS read (link_bus_req)");
    endtask

    // Transfers at the first edge after the reset
    task automatic boundary_after(input int d);
        if (d < 8)
            fork
                read_after(d, 8 + d, 12'h000, 8'd1, 32'h0, "node unit read (reg_req_unit)");
                begin
                    after_release(d);
                    domain_edge(d);
                    boundary_frame_after = node_frame(d);
                end
            join
        else if (d == DOMAIN_BUNCH)
            fork
                read_after(d, 1, 12'h00B, 8'd1, 32'h0, "BUNCH_COUNTERS read (timing_bus_req)");
                begin
                    after_release(d);
                    pins_pulse(1);
                    $display("  %0.3f ns: accept and BCR pins taken at the first bunch edge with the reset low",
                             boundary_taken[1]);
                end
            join
        else if (d == DOMAIN_CORE)
            fork
                read_after(d, 2, 12'h040, 8'd0, 32'h1, "CAL_HALF read (core_bus_req)");
                read_after(d, 3, 12'h005, 8'd1, 32'h0, "EVENT_COUNT read (link_bus_req)");
                read_after(d, 4, 12'h000, 8'd1, 32'h0, "aligner CONTROL read (reg_req_unit)");
                begin
                    after_release(d);
                    stray_fifo_word(1);
                    $display("  %0.3f ns: stray readout FIFO word at the first core edge with the reset low, %0s", boundary_taken[1],
                             stray_taken[1] ? "taken by the FIFO" : "refused by the FIFO (full flag set)");
                end
            join
        else if (d == DOMAIN_LINK)
            fork
                read_after(d, 3, 12'h00A, 8'd1, 32'h0, "LINK_STATUS read (link_bus_req)");
                begin
                    after_release(d);
                    domain_edge(DOMAIN_LINK);
                    require(link_data === 16'h0 && link_clk === planted("lanes"),
                            $sformatf("first link edge with the reset low: lanes %h and clock lane %b are low", link_data,
                                      link_clk));
                end
            join
        else if (d == DOMAIN_RX)
            rx_frame_first();
    endtask

    // Accept and BCR pins pulsed for one bunch cycle. Both must be lost: before the reset
    // the sampled pins are cleared by it, and after it the pins are ignored until the
    // settings have crossed again.
    int boundary_accepts = 0;

    task automatic pins_pulse(input int index);
        force accept = 1'b1;
        force bcr = 1'b1;
        domain_edge(DOMAIN_BUNCH);
        boundary_taken[index] = $realtime;
        #0.05;
        release accept;
        release bcr;
        accept_sampled.push_back(crossing);
        boundary_accepts++;
    endtask

    // Write one word into the readout FIFO from the testbench. It carries the end mark
    // and no header, so the staging must drop it if the FIFO takes it.
    bit stray_taken [2];

    task automatic stray_fifo_word(input int index);
        force dut.readout.fifo_write = 1'b1;
        force dut.readout.fifo_data = {1'b1, 32'h5A5A_0001};
        domain_edge(DOMAIN_CORE);
        boundary_taken[index] = $realtime;
        stray_taken[index] = !dut.readout.fifo_full;
        #0.05;
        force dut.readout.fifo_write = 1'b0;
        domain_edge(DOMAIN_CORE);
        #0.05;
        release dut.readout.fifo_write;
        release dut.readout.fifo_data;
    endtask

    // A register request in flight on RGMII when the receive reset comes is lost, and the
    // same request sent at the first receive edge after the reset is answered.
    bytes_t rx_request;

    real rx_cut_end;

    task automatic rx_frame_cut();
        $display("  %0.3f ns: register request sent on RGMII, to be cut by the receive reset", $realtime);
        host.send_frame(udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, 16'h4D52, rx_request, 1'b0));
        rx_cut_end = $realtime;
    endtask

    task automatic rx_frame_first();
        bytes_t reply;
        after_release(DOMAIN_RX);
        require(rx_cut_end > domain_rise[DOMAIN_RX] && rx_cut_end < domain_fall[DOMAIN_RX],
                $sformatf("the request ended at %0.3f ns, inside the receive reset", rx_cut_end));
        $display("  %0.3f ns: receive reset low, the same request starts at the next RXC edge", $realtime);
        host.send_frame(udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, 16'h4D52, rx_request, 1'b0));
        serve_next_reply(reply, reply_timeout_ns);
        require(reply == response_payload(host_session, host_sequence, {read_answer(24'h000001, 32'h0002_0005)}),
                "the cut request got no answer, and the same request sent at the first RXC edge after the reset is answered in the same session");
        serve_next_reply(reply, 2000.0);
        require((reply.size() == 0) != planted("rx"), "exactly one answer");
        host_sequence++;
    endtask

    // Ethernet reset of one unit's own synchronizer
    task automatic unit_eth_release(input int unit);
        case (unit)
            1: begin wait (dut.rst_eth === 1'b1); wait (dut.rst_eth === 1'b0); end
            2: begin wait (dut.rst_eth_core === 1'b1); wait (dut.rst_eth_core === 1'b0); end
            3: begin wait (dut.rst_eth_readout === 1'b1); wait (dut.rst_eth_readout === 1'b0); end
            4: begin wait (dut.rst_eth_inputs === 1'b1); wait (dut.rst_eth_inputs === 1'b0); end
            default: begin
                wait (dut.inputs.g_node[0].rst_eth_node === 1'b1);
                wait (dut.inputs.g_node[0].rst_eth_node === 1'b0);
            end
        endcase
        #0.05;
    endtask

    task automatic require_eth_alone(input real since, input string what);
        int others = 0;
        for (int e = 0; e < DOMAIN_RX; e++)
            if (domain_rise[e] >= since) begin
                $display("  %s: the %s domain also reset at %0.3f ns", what, domain_name(e), domain_rise[e]);
                others++;
            end
        require(others == 0, $sformatf("%s: no domain other than Ethernet and Ethernet receive reset", what));
    endtask

`endif

    // Clock lane edges, for the time the link stays silent
    real link_edge_last = -1.0;
    real link_gap_longest = 0.0;
    real link_gap_start = -1.0;

    always @(posedge link_clk) begin
        if (link_edge_last >= 0.0 && $realtime - link_edge_last > link_gap_longest) begin
            link_gap_longest = $realtime - link_edge_last;
            link_gap_start = link_edge_last;
        end
        link_edge_last = $realtime;
    end

    // Start of the record that a reset cut last
    real cut_record_start = -1.0;

    always @(records_cut)
        cut_record_start = receiver.last_start;

    // The netlist has no reset net to time the cut record by. While the write of a link reset
    // is in flight, every record start is taken as the one the reset may cut, and the cut
    // record is then matched to the start of the silence.
    bit link_cut_window = 1'b0;

    always @(posedge link_clk)
        if (link_cut_window)
            disturbance_time = $realtime + CROSSING_NS - 0.5;

    // The first reset comes from the host in mid-traffic. One request writes the bit and
    // reads it back while the hold runs.
    task automatic host_domain_reset(input int d);
        logic [31:0] bits = 32'd1 << d;
        logic [63:0] operations [$];
        logic [71:0] expected [$];
        real start = $realtime;
        int cuts_before;
        string what = $sformatf("DOMAIN_RESET bit %0d written and read back while the hold runs", d);

        // a write with bit 12 set is refused and resets nothing
        host_expect({write_op(DOMAIN_RESET, bits | 32'h1000)},
                    {refused(write_op(DOMAIN_RESET, bits | 32'h1000), planted("refuse") ? 8'd0 : 8'd2)},
                    "DOMAIN_RESET write with bit 12 set refused with status 2");
`ifndef NETLIST
        require(domain_rise[d] < start, $sformatf("the refused write left the %s domain running", domain_name(d)));
`endif

        // write and read back
        operations = {write_op(DOMAIN_RESET, bits), read_op(DOMAIN_RESET)};
        expected = {write_answer(DOMAIN_RESET, bits), read_answer(DOMAIN_RESET, planted("hold") ? 32'h0 : bits)};

        start = $realtime;
        mark_disturbance();
        grace_domain(d);
        link_gap_longest = 0.0;
        cuts_before = records_cut;
        if (d == DOMAIN_RX) begin
            rx_hold_request(operations, expected, what);
        end else begin
            // The netlist has no bunch reset net to take the lost orbit from. Stop the accepts
            // around the write, and take the answer, which comes once the reset is asserted, as
            // the time the orbit was lost. The RTL host variant stops them too, so that both
            // see the same accepts.
            if (d == DOMAIN_BUNCH && $test$plusargs("host_only")) begin
                clocks.accepts_enabled = 1'b0;
                wait_crossings(400);
            end
`ifdef NETLIST
            link_cut_window = d == DOMAIN_LINK;
`endif
            host_expect(operations, expected, what);
            link_cut_window = 1'b0;
            if (d == DOMAIN_BUNCH && $test$plusargs("host_only")) begin
`ifdef NETLIST
                ro_orbit_lost_from = crossing - accept_latency;
                ro_orbit_from = crossing + ((clocks.bcr_bcn - bcn_of(crossing)) % ORBIT + ORBIT) % ORBIT;
`endif
                #1000;
                clocks.accepts_enabled = 1'b1;
            end
        end

        // link silence, seen on the clock lane
        wait_crossings(40);
        if (d == DOMAIN_LINK) begin
            require(link_gap_longest > 512.0 && link_gap_longest < 512.0 + 4.0 * CROSSING_NS,
                    $sformatf("clock lane silent for %0.1f ns from %0.3f ns, the 64-cycle hold and its synchronizer",
                              link_gap_longest, link_gap_start));
            require(records_cut - cuts_before <= 1 && (records_cut == cuts_before || cut_record_start == link_gap_start),
                    $sformatf("%0d record cut, the last before the silence", records_cut - cuts_before));
        end else if (d == DOMAIN_CORE) begin
            $display("  longest gap between records %0.3f ns while the core was in reset", link_gap_longest);
            require(records_cut == cuts_before, "no record cut by the core reset");
        end else begin
            require(link_gap_longest < CROSSING_NS + 0.5 && records_cut == cuts_before,
                    $sformatf("link sent a whole record in every crossing (longest gap %0.3f ns)", link_gap_longest));
        end

`ifndef NETLIST
        if (domain_rise[d] < start) begin
            require(1'b0, $sformatf("%s reset asserted by the write", domain_name(d)));
            return;
        end
        while (domain_fall[d] < domain_rise[d])
            @(domain_reset);
        begin
            real hold_ns = domain_fall[d] - domain_rise[d];
            write_to_rise[d] = domain_rise[d] - domain_write_time;
            edges_to_rise[d] = longint'((domain_rise[d] - edge_at_hold[d]) / domain_period(d));
            rise_on_edge[d] = d >= DOMAIN_BUNCH && d <= DOMAIN_LINK;
            $display("  %s reset asserted %0.3f ns after unit 1 took the write (%0d of its edges after the hold), %0s, held %0.3f ns",
                     domain_name(d), write_to_rise[d], edges_to_rise[d],
                     rise_on_edge[d] ? "through its own synchronizer" : "from an Ethernet register", hold_ns);
            require(hold_ns >= 504.0 && hold_ns < 512.0 + 4.0 * domain_period(d) + 16.0,
                    $sformatf("%s reset held %0.3f ns, 64 Ethernet cycles and its synchronizer", domain_name(d), hold_ns));
        end
        grace_domain(d);
        require_alone(d, start, $sformatf("%s reset from the host", domain_name(d)));
`endif
        host_check_read(DOMAIN_RESET, 32'h0, "DOMAIN_RESET reads 0 once the hold has ended");
    endtask

    // Send the write of the receive reset with a long request right behind it, which the
    // hold must cut. The cut frame is counted as an FCS error and never answered.
    task automatic rx_hold_request(input logic [63:0] operations [$], input logic [71:0] expected [$],
                                   input string what);
        logic [63:0] filler [$];
        logic [31:0] fcs_errors;
        logic [31:0] data;
        logic [7:0] status;
        bytes_t reply;

        host_read(24'h000012, fcs_errors, status);
        for (int i = 0; i < 120; i++)
            filler.push_back(read_op(24'h000001));
        host_flush_replies();
        host_send(request_payload(host_session, host_sequence, operations));
        host_send(request_payload(host_session, host_sequence + 16'd1, filler));
        host_next_reply(reply, reply_timeout_ns);
        require(reply == response_payload(host_session, host_sequence, expected), what);
        host_sequence++;
        host_next_reply(reply, 20000.0);
        require(reply.size() == 0, "the request right behind it met the receive hold and got no answer");
        host_read(24'h000012, data, status);
        require(status == 8'd0 && data == fcs_errors + 32'd1 + 32'(planted("rxcut")),
                $sformatf("COUNT_FCS_ERRORS %0d after %0d, the cut request counted once", data, fcs_errors));
    endtask

    // Reset one domain alone from the host and then from the bus, in mid-traffic. With
    // +host_only the bus reset is left out, and the case uses the pins alone.
    task automatic case_reset_domain();
        int d = 0;
        bit host_only = $test$plusargs("host_only");
        int resets;
        int flagged_before;
        int restarts_before;
        int lost_before;
        int busy_before;
        logic [31:0] data;
        logic [31:0] restart_count;
        logic [31:0] present;
        logic [7:0] status;
        bit [17:0] words [32];
        string name;

        if ($value$plusargs("domain=%d", d)) ;
        name = domain_name(d);
`ifdef NETLIST
        if (!host_only) begin
            require(1'b0, "the testbench-edge reset needs the RTL hierarchy, so the netlist runs with +host_only");
            return;
        end
`else
        reset_case_domain = d;
`endif
        resets = host_only ? 1 : 2;
        ro_record_from_model = d == DOMAIN_LINK;
        $display("  resetting the %s domain alone%s", name, host_only ? ", from the host only" : "");
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        host_open();
        host_readout_enable();
        wait_table_loaded();

        // a table other than the identity in the active half, so that a reload is seen
        for (int e = 0; e < 32; e++)
            words[e] = random_factors(0);
        write_words(1, 0, 32, words);
        cal_switch(1, words, crossing, crossing + 1000);
        host_write(24'h002040, 32'd1, "half 1 made active");
        cal_last[cal_versions - 1] = crossing;
        while (crossing < global_grace_until)
            @(crossing);
        clocks.rule_accepts = 1'b1;
        clocks.accepts_enabled = 1'b1;
        latency_save(1000);

        host_read(24'h003008, restart_count, status);
        host_read(24'h001009, present, status);
        $display("  RESTART_COUNT %0d, CLOCK_PRESENT %h before", restart_count, present);
        host_check_read(24'h001008, STATUS_ALL, "STATUS before, every flag set");
        restarts_before = ro_restarts_seen;
        busy_before = busy_records;

        // host write in mid-traffic
        flagged_before = d < 8 ? flagged_of_node[d] : 0;
        host_domain_reset(d);
        if (d == DOMAIN_BUNCH) begin
            host_read(24'h001008, data, status);
            if (crossing < bcn_valid_from)
                require(status == 8'd0 && data == (planted("status") ? STATUS_ALL : STATUS_ALL & ~32'h10),
                        $sformatf("STATUS %h, BCN not valid before the next BCR", data));
        end else if (d != DOMAIN_CORE) begin
            host_read(24'h001008, data, status);
            require(status == 8'd0 && data == STATUS_ALL, $sformatf("STATUS %h unchanged", data));
        end
        while (crossing < global_grace_until + 200 || (d < 8 && crossing < grace_until[d] + 200))
            @(crossing);
        if (d < 8) begin
            require(flagged_of_node[d] > flagged_before,
                    $sformatf("%0d records of node %0d flagged while it locked again", flagged_of_node[d] - flagged_before, d));
            require(last_good_node[d] > grace_until[d], $sformatf("node %0d good again after the host reset", d));
        end else begin
            expect_recovered($sformatf("%s reset from the host", name));
        end

`ifndef NETLIST
        // a second write while the hold runs starts it again
        if (d == DOMAIN_LINK && !host_only) begin
            real hold_ns;
            mark_disturbance();
            host_expect({write_op(DOMAIN_RESET, 32'h400), write_op(DOMAIN_RESET, 32'h400)},
                        {write_answer(DOMAIN_RESET, 32'h400), write_answer(DOMAIN_RESET, 32'h400)},
                        "DOMAIN_RESET bit 10 written twice in one request");
            while (domain_fall[d] < domain_rise[d])
                @(domain_reset);
            hold_ns = domain_fall[d] - domain_rise[d];
            require(hold_ns >= domain_write_time - previous_write_time + 504.0 + (planted("rearm") ? 100.0 : 0.0),
                    $sformatf("link reset held %0.3f ns, 64 Ethernet cycles from the second write %0.3f ns after the first",
                              hold_ns, domain_write_time - previous_write_time));
            wait_crossings(200);
        end

        // bus write with the boundary transfers
        if (!host_only) begin
            if (d == DOMAIN_BUNCH) begin
                clocks.accepts_enabled = 1'b0;
                lost_before = ro_accepts_lost;
            end
            boundary_reset(d);
            if (d < 8) begin
                while (crossing < grace_until[d] + 200)
                    @(crossing);
                require(link_record_valid[slot(frame_at_rise[d])] && link_record[slot(frame_at_rise[d])][180] != planted("frames"),
                        $sformatf("record of crossing %0d, on the lines at the last edge before the reset, is flagged",
                                  frame_at_rise[d]));
                require(link_record_valid[slot(boundary_frame_after)] && link_record[slot(boundary_frame_after)][180],
                        $sformatf("record of crossing %0d, on the lines at the first edge after the reset, is flagged",
                                  boundary_frame_after));
                require(last_good_node[d] > grace_until[d], $sformatf("node %0d good again after the bus reset", d));
            end else begin
                if (d == DOMAIN_BUNCH) begin
                    host_read(24'h001008, data, status);
                    if (crossing < bcn_valid_from)
                        require(status == 8'd0 && data == (STATUS_ALL & ~32'h10),
                                $sformatf("STATUS %h, BCN not valid: the BCR pulses at the reset were ignored", data));
                    else
                        $display("  STATUS not checked for BCN valid, the next BCR came first");
                    host_read(24'h00100D, data, status);
                    require(status == 8'd0 && data == 32'(planted("accepts")),
                            $sformatf("ACCEPT_COUNT %0d after the reset, the accept in the first cycle was not counted", data));
                    clocks.accepts_enabled = 1'b1;
                end
                while (crossing < global_grace_until + 400)
                    @(crossing);
                expect_recovered($sformatf("%s reset from the bus", name));
            end
        end
`endif

        // figures after the resets
        latency_compare(1000, $sformatf("%s resets", name));
        host_read(24'h003008, data, status);
        require(status == 8'd0 && data == restart_count + (d == DOMAIN_CORE ? resets : 0) + int'(planted("restart")),
                $sformatf("RESTART_COUNT %0d after %0d %s resets (%0d before)", data, resets, name, restart_count));
        require(ro_restarts_seen - restarts_before == (d == DOMAIN_CORE ? resets : 0),
                $sformatf("datagrams show %0d new restart counts", ro_restarts_seen - restarts_before));
        host_check_read(24'h001008, STATUS_ALL, "STATUS after, every flag set");
        host_check_read(24'h001009, present, "CLOCK_PRESENT unchanged");
        host_check_read(24'h002040, 32'd1, "CAL_HALF still 1");
        host_check_read(24'h00100C, 32'd0, "BCR_ERRORS 0");
        if (d == DOMAIN_CORE)
            host_check_read(24'h002000, 32'h10080, "CAL_WORD 0 of half 0 unchanged by the write during the core reset");
        if ((d == DOMAIN_BUNCH || d == DOMAIN_CORE) != planted("busy"))
            require(busy_records > busy_before, $sformatf("%0d crossings with busy records", busy_records - busy_before));
        else
            require(busy_records == busy_before, $sformatf("no busy record (%0d)", busy_records - busy_before));
        clocks.accepts_enabled = 1'b0;
        wait_crossings(600);
`ifndef NETLIST
        if (d == DOMAIN_BUNCH && !host_only)
            require(ro_accepts_lost - lost_before >= boundary_accepts,
                    $sformatf("%0d accepts without a datagram, the %0d boundary accepts among them",
                              ro_accepts_lost - lost_before, boundary_accepts));
`endif
        $display("  %0d datagrams, %0d good, %0d flagged, %0d no data, %0d wrong, %0d accepts without a datagram, %0d records taken from the model",
                 ro_datagrams, ro_good, ro_flagged, ro_no_data, ro_errors, ro_accepts_lost, ro_model_records);
        require(ro_datagrams > 0 && ro_good > 0, "datagrams received");
    endtask

    // Wait for the Ethernet domain to leave reset. The netlist shows only the PLL lock on its
    // LED, and the reset follows it through a two-stage synchronizer.
    task automatic wait_eth_release();
`ifdef NETLIST
        wait (led[0] === 1'b0);
        wait (led[0] === 1'b1);
        #100;
        $display("  %0.3f ns: Ethernet PLL locked again", $realtime);
`else
        wait (dut.rst_eth === 1'b0);
        $display("  %0.3f ns: Ethernet domain out of reset after %0.3f ns", $realtime,
                 domain_fall[DOMAIN_ETH] - domain_rise[DOMAIN_ETH]);
`endif
    endtask

    // Reopen the session and the readout after an Ethernet reset
    task automatic host_resume();
        bytes_t reply;
        host_flush_replies();
        host_raw(register_header(8'h01, 16'h0, 16'd500), reply);
        require(reply == reject_payload(16'h0, 16'd500, 8'd3), "OPEN just after the Ethernet reset is refused as restarting");
        host_open();
        host_readout_enable();
    endtask

    // Ethernet domain alone: the oscillator stopped in mid-traffic, then the Ethernet PLL
    // lock dropped just after a known edge, with reads of each unit at both boundaries.
    // Each unit has its own Ethernet reset synchronizer, so each gets its own reset. With
    // +host_only the oscillator stop alone is run.
    task automatic case_reset_eth();
        logic [31:0] restart_count;
        logic [31:0] unlocks;
        logic [31:0] data;
        logic [7:0] status;
        int restarts_before;
        int busy_before;
        real start;
        int units [5] = '{1, 2, 3, 4, 8};
        logic [11:0] offsets [5] = '{12'h000, 12'h040, 12'h000, 12'h000, 12'h000};
        logic [31:0] values [5] = '{32'h0, 32'h0, 32'd442, 32'h14, 32'h44};
        logic [7:0] first_status [5] = '{8'd0, 8'd0, 8'd0, 8'd1, 8'd1};
        bit host_only = $test$plusargs("host_only");

`ifdef NETLIST
        if (!host_only) begin
            require(1'b0, "the Ethernet PLL lock loss forces a net of the RTL hierarchy, so the netlist runs with +host_only");
            return;
        end
`endif

        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        host_open();
        host_readout_enable();
        wait_table_loaded();
        while (crossing < global_grace_until)
            @(crossing);
        clocks.rule_accepts = 1'b1;
        clocks.accepts_enabled = 1'b1;
        latency_save(1000);
        host_read(24'h003008, restart_count, status);
        host_read(24'h00100A, unlocks, status);
        host_check_read(24'h001008, STATUS_ALL, "STATUS before, every flag set");
        restarts_before = ro_restarts_seen;
        busy_before = busy_records;

        // oscillator stop in mid-traffic, with no grace for the records
        start = $realtime;
        $display("  %0.3f ns: Ethernet oscillator stopped for 2 us", $realtime);
        ro_gap_allowed = 1'b1;
        clocks.eth_enabled = 1'b0;
        #2000;
        clocks.eth_enabled = 1'b1;
        wait_eth_release();
        host_resume();
`ifndef NETLIST
        require_eth_alone(start, "oscillator stop");
`endif
        host_check_read(24'h003008, restart_count, "RESTART_COUNT unchanged by the Ethernet reset");
        host_check_read(24'h00100A, unlocks, "UNLOCK_COUNT unchanged");
        host_check_read(24'h001008, STATUS_ALL, "STATUS after, every flag set");
        latency_compare(1000, "oscillator stop");

        // PLL lock dropped after the edge that takes a read
`ifndef NETLIST
        foreach (units[i]) begin
            bit acked;
            logic [7:0] answer_status;
            logic [31:0] answer_data;
            real taken;
            if (host_only)
                break;
            host_flush_replies();
            wait_crossings(100);
            @(posedge dut.clk_eth);
            #0.05;
            start = $realtime;
            answer_until_eth_reset = 1'b1;
            fork
                begin
                    bus_read(units[i], offsets[i], acked, answer_status, answer_data, taken);
                    answer_until_eth_reset = 1'b0;
                    require(taken < domain_rise[DOMAIN_ETH] && taken + 8.0 > domain_rise[DOMAIN_ETH],
                            $sformatf("read of unit %0d taken at %0.3f ns, the last Ethernet edge before the reset at %0.3f ns",
                                      units[i], taken, domain_rise[DOMAIN_ETH]));
                    check_boundary_read(units[i], offsets[i], acked, answer_status, answer_data, 1'b1, values[i], 1'b1,
                                        "last cycle before");
                end
                begin
                    @(posedge dut.clk_eth);
                    #0.05;
                    ro_gap_allowed = 1'b1;
                    force dut.eth_pll_locked = 1'b0;
                    $display("  %0.3f ns: Ethernet PLL lock forced low for 2 us", $realtime);
                    #2000;
                    release dut.eth_pll_locked;
                end
                begin
                    unit_eth_release(units[i]);
                    bus_read(units[i], offsets[i], acked, answer_status, answer_data, taken);
                    $display("  %0.3f ns: read of unit %0d taken at the first Ethernet edge with its own reset low", taken,
                             units[i]);
                    check_first_read(units[i], offsets[i], acked, answer_status, answer_data, first_status[i], values[i]);
                end
            join
            host_resume();
            require_eth_alone(start, $sformatf("PLL lock loss %0d", i));
        end
`endif

        // figures after every reset
        latency_compare(1000, "Ethernet resets");
        host_check_read(24'h003008, restart_count, "RESTART_COUNT unchanged after the Ethernet resets");
        require(ro_restarts_seen == restarts_before, "datagrams keep their restart count");
        require(busy_records > busy_before, $sformatf("busy records while the Ethernet domain was in reset (%0d crossings)",
                                                      busy_records - busy_before));
        clocks.accepts_enabled = 1'b0;
        wait_crossings(600);
        $display("  %0d datagrams, %0d good, %0d flagged, %0d no data, %0d wrong, %0d accepts without a datagram",
                 ro_datagrams, ro_good, ro_flagged, ro_no_data, ro_errors, ro_accepts_lost);
        require(ro_datagrams > 0 && ro_good > 0, "datagrams received");
    endtask

    // Every setting of units 1 to 4 and 8 to 15, as written and read back
    logic [23:0] setting_address [$];
    logic [31:0] setting_value [$];

    task automatic add_setting(input logic [23:0] address, input logic [31:0] value);
        setting_address.push_back(address);
        setting_value.push_back(value);
    endtask

    // Read every setting back, one request per unit
    task automatic check_settings(input string what);
        logic [63:0] operations [$];
        logic [71:0] expected [$];
        int errors_before = host_errors;
        foreach (setting_address[i]) begin
            operations.push_back(read_op(setting_address[i]));
            expected.push_back(read_answer(setting_address[i], setting_value[i]));
            if (i == setting_address.size() - 1 || setting_address[i + 1][15:12] != setting_address[i][15:12]) begin
                host_expect(operations, expected, $sformatf("%s, unit %0d", what, setting_address[i][15:12]));
                operations = {};
                expected = {};
            end
        end
        require(host_errors == errors_before, $sformatf("%s: every one of %0d settings equal to what was written",
                                                        what, setting_address.size()));
    endtask

    // Playback frames for BCN 8f + r (f = 0 to 3, r = 0 to 3), written into memories r and
    // r + 4 so that they play in every orbit. Every other BCN reads a frame of another BCN
    // and plays as a flagged empty frame.
    localparam int PLAYBACK_FRAMES = 4;

    bit [511:0] playback_frame [32];
    bit         playback_has [32];

    task automatic playback_write();
        bit [31:0]   jets [12];
        int          towers [6];
        int          forward [4];
        logic [63:0] operations [$];
        logic [71:0] expected [$];

        for (int f = 0; f < PLAYBACK_FRAMES; f++)
            for (int r = 0; r < 4; r++) begin
                int b = 8 * f + r;
                for (int j = 0; j < 12; j++)
                    jets[j] = {3'd0, 29'($urandom)};
                for (int t = 0; t < 6; t++)
                    towers[t] = t == 0 || t == 3 ? int'($urandom_range(8191)) : int'($urandom_range(8191)) - 4096;
                for (int i = 0; i < 4; i++)
                    forward[i] = int'($urandom_range(8191)) - 4096;
                model_frame_pack(b, jets, towers, forward, playback_frame[b]);
                playback_has[b] = 1'b1;
            end

        // write each memory from address 0
        for (int m = 0; m < 8; m++) begin
            logic [23:0] unit = 24'(8 + m) << 12;
            operations = {write_op(unit | 24'h00C, 32'h0)};
            for (int f = 0; f < PLAYBACK_FRAMES; f++)
                for (int w = 0; w < 16; w++)
                    operations.push_back(write_op(unit | 24'h00D, playback_frame[8 * f + m % 4][32 * w +: 32]));
            expected = {};
            foreach (operations[i])
                expected.push_back(answer(operations[i], 8'd0));
            host_expect(operations, expected, $sformatf("playback memory %0d written, %0d frames", m, PLAYBACK_FRAMES));
        end
    endtask

    // Records while the aligner plays back, taken from the lanes as the link receiver
    // takes them
    bit playback_watch = 1'b0;
    int playback_good [32];
    int playback_flagged = 0;
    int playback_wrong = 0;

    function automatic void playback_check(input bit [191:0] record, input longint c);
        bit [191:0] expected;
        int b = bcn_of(c);
        int layout = settings_layout[settings_count - 1];
        bit [31:0] mask = settings_mask[settings_count - 1];
        bit [511:0] frame;
        bit known = b < 32 && playback_has[b] && !(planted("playback") && b == 9);

        if (known) begin
            frame = playback_frame[b];
            model_process_layout(frame, b, 1, 1, int'(record[182]), layout, mask, expected);
        end else begin
            model_record_empty_layout(b, 1, int'(record[182]), layout, expected);
        end
        if (record != expected) begin
            playback_wrong++;
            if (playback_wrong <= 5)
                $display("  WRONG playback record of crossing %0d (BCN %0d)\n    got      %h\n    expected %h", c, b,
                         record, expected);
        end else if (known) begin
            playback_good[b]++;
        end else begin
            playback_flagged++;
        end
    endfunction

    initial forever begin
        bit [191:0] record;
        real start;
        longint c_now;
        @(posedge link_clk);
        if (!playback_watch)
            continue;
        start = $realtime;
        for (int t = 0; t < 12; t++) begin
            #(start + (t + 0.5) * receiver.bit_ns - $realtime);
            if (t == 0)
                c_now = crossing;
            for (int k = 0; k < 16; k++)
                record[12 * k + t] = link_data[k];
        end
        if (playback_watch)
            playback_check(record, c_now - record_latency);
    end

    // Play the memories for one orbit and check every record
    task automatic playback_run(input string what);
        int missing = 0;
        longint first;

        checking_paused = 1'b1;
        host_write(24'h004000, 32'h100 | 32'd21, $sformatf("%s: playback on", what));
        wait_crossings(64);
        for (int b = 0; b < 32; b++)
            playback_good[b] = 0;
        playback_flagged = 0;
        playback_wrong = 0;
        playback_watch = 1'b1;
        first = crossing;
        wait_crossings(ORBIT + 64);
        playback_watch = 1'b0;
        host_write(24'h004000, 32'd21, $sformatf("%s: playback off", what));
        grace_all(crossing + 64);
        wait_crossings(64);
        checking_paused = 1'b0;

        for (int b = 0; b < 32; b++)
            if (playback_has[b] && playback_good[b] == 0)
                missing++;
        $display("  %s: playback from crossing %0d, %0d frames played as written, %0d flagged, %0d wrong, %0d written frames not seen",
                 what, first, 4 * PLAYBACK_FRAMES - missing, playback_flagged, playback_wrong, missing);
        require(playback_wrong == 0 && missing == 0 && playback_flagged > 0,
                $sformatf("%s: every record of the playback equal to the model in layout %0d", what,
                          settings_layout[settings_count - 1]));
    endtask

    // Spy words of every node, armed in mode 0 and read from address 0
    localparam int SPY_WORDS = 64;

    logic [31:0] spy_kept [8][SPY_WORDS];

    task automatic spy_capture();
        logic [31:0] data;
        logic [7:0] status;
        real start = $realtime;
        for (int n = 0; n < 8; n++)
            host_write((24'(8 + n) << 12) | 24'h007, 32'h2, $sformatf("spy of node %0d armed", n));
        for (int n = 0; n < 8; n++) begin
            do begin
                host_read((24'(8 + n) << 12) | 24'h009, data, status);
                if (status != 8'd0 || data[1:0] != 2'd3)
                    #2000;
            end while ((status != 8'd0 || data[1:0] != 2'd3) && $realtime - start < 200000.0);
            require(status == 8'd0 && data[1:0] == 2'd3, $sformatf("spy of node %0d done (SPY_STATUS %h)", n, data));
        end
    endtask

    // Read the first words of every spy, keeping them or comparing them with those kept
    task automatic spy_read(input bit compare, input string what);
        int different = 0;
        int refusals = 0;
        int nonzero = 0;
        logic [7:0] refusal = 8'd0;
        for (int n = 0; n < 8; n++) begin
            logic [23:0] unit = 24'(8 + n) << 12;
            logic [63:0] operations [$];
            logic [71:0] answers [$];
            bytes_t reply;
            operations = {write_op(unit | 24'h00A, 32'h0)};
            for (int a = 0; a < SPY_WORDS; a++)
                operations.push_back(read_op(unit | 24'h00B));
            host_transact(operations, answers, reply);
            if (answers.size() != SPY_WORDS + 1) begin
                require(1'b0, $sformatf("%s: spy of node %0d read, %0d answers", what, n, answers.size()));
                continue;
            end
            for (int a = 0; a < SPY_WORDS; a++) begin
                logic [31:0] word = answers[a + 1][39:8];
                if (answers[a + 1][7:0] != 8'd0) begin
                    refusals++;
                    refusal = answers[a + 1][7:0];
                end else if (!compare)
                    spy_kept[n][a] = word;
                else if (word != (spy_kept[n][a] ^ 32'(planted("spy") && n == 5 && a == 7)))
                    different++;
                nonzero += int'(word != 32'h0);
            end
        end
        require(different == 0 && refusals == 0 && nonzero > 0,
                $sformatf("%s: %0d spy words of 8 nodes read, %0d of them not zero, %0d differ, %0d refused (status %0d)",
                          what, 8 * SPY_WORDS, nonzero, different, refusals, refusal));
    endtask

    // Settings over an Ethernet reset alone, with no host action after it
    task automatic case_settings_eth();
        bit [17:0] words [32];
        bytes_t reply;
        logic [63:0] operations [$];
        logic [71:0] expected [$];
        logic [31:0] value;

        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);

        // lines 0 to 7 of node 3 change 3.5 ns early, so it locks only with its delays set
        nodes[3].node.early_lines = 16'h00FF;
        nodes[3].node.early_ns = 3.5;
        grace_until[3] = 1000000000;
        host_open();
        wait_table_loaded();
        checking_paused = 1'b1;

        // memories first, because their writes and reads move the addresses kept as settings
        playback_write();
        spy_capture();
        spy_read(1'b0, "spy before the Ethernet reset");

        // With the planted fault, compare once before the reset, where the spy still answers
        if (planted("spy"))
            spy_read(1'b1, "spy read again before the Ethernet reset");

        // node units
        for (int n = 0; n < 8; n++) begin
            logic [23:0] unit = 24'(8 + n) << 12;
            add_setting(unit | 24'h000, 32'h45);
            add_setting(unit | 24'h008, 32'h0010_0000);
            add_setting(unit | 24'h00A, 32'h100 + 32'(n));
            add_setting(unit | 24'h00C, 32'h200 + 32'(n));
            for (int l = 0; l < 16; l++)
                add_setting(unit | 24'h010 | 24'(l), (n == 3 && l < 8) ? 32'd120 : 32'(l % 4));
        end

        // board unit, aligner, readout, timing
        add_setting(24'h000002, 32'h5CA7_0E7E);
        add_setting(24'h000009, 32'h0000_4D46);
        add_setting(24'h004000, 32'd21);
        add_setting(24'h003000, 32'd300);
        add_setting(24'h001001, 32'd170);
        add_setting(24'h001002, 32'd3);
        add_setting(24'h001003, 32'd5);
        foreach (setting_address[i]) begin
            operations.push_back(write_op(setting_address[i], setting_value[i]));
            expected.push_back(write_answer(setting_address[i], setting_value[i]));
            if (i == setting_address.size() - 1 || setting_address[i + 1][15:12] != setting_address[i][15:12]) begin
                host_expect(operations, expected, $sformatf("settings of unit %0d written", setting_address[i][15:12]));
                operations = {};
                expected = {};
            end
        end

        // calibration: half 1 written and made active, then half 0
        for (int e = 0; e < 32; e++)
            words[e] = random_factors(0);
        write_words(1, 0, 32, words);
        host_write(24'h002040, 32'd1, "half 1 made active");
        cal_switch(1, words, crossing, crossing);
        for (int e = 0; e < 32; e++)
            add_setting(24'h002000 | 24'(32 + e), 32'(words[e]));
        for (int e = 0; e < 32; e++)
            words[e] = random_factors(0);
        write_words(0, 0, 32, words);
        for (int e = 0; e < 32; e++)
            add_setting(24'h002000 | 24'(e), 32'(words[e]));
        add_setting(24'h002040, 32'd1);

        // BCN offset, written away from the BCR
        while (bcn_of(crossing) != 100)
            @(crossing);
        host_write(24'h001000, 32'd17, "BCN offset 17");
        clocks.bcr_bcn = 17;
        add_setting(24'h001000, 32'd17);

        // record layout 2 with a mask other than the reset value
        tb_set_record_settings(2, 32'hC000_0003);
        add_setting(24'h002042, planted("layout") ? 32'h0 : 32'h1);
        add_setting(24'h002043, 32'hC000_0003);
        grace_until[3] = crossing + 8 * 60;
        grace_all(crossing + 200);
        record_latency = -1;
        clear_latency();
        checking_paused = 1'b0;
        wait_crossings(4000);
        require(last_good_node[3] > grace_until[3], "node 3 locks with its delays");
        check_settings("settings before the Ethernet reset");
        playback_run("before the Ethernet reset");
        latency_save(1000);

        // Ethernet reset alone, with no grace for any record
        $display("  %0.3f ns: Ethernet oscillator stopped for 2 us", $realtime);
        clocks.eth_enabled = 1'b0;
        #2000;
        clocks.eth_enabled = 1'b1;
        wait_eth_release();
        $display("  %0.3f ns: no setting written from here on", $realtime);
        wait_crossings(2000);
        latency_compare(2000, "Ethernet reset");
        require(last_good_node[3] > crossing - 100, "node 3 still good");

        // the old session is gone, which shows that the Ethernet domain was reset
        host_flush_replies();
        host_raw(request_payload(host_session, host_sequence, {read_op(24'h000002)}), reply);
        require(reply == reject_payload(host_session, host_sequence, 8'd2), "request of the old session rejected as stale");
        host_open();
        check_settings("settings after the Ethernet reset");
        spy_read(1'b1, "spy after the Ethernet reset");
        playback_run("after the Ethernet reset");
        require(settings_layout[settings_count - 1] == 2 && fillers_of_layout[1] == 0,
                $sformatf("records checked in layout %0d to the end, %0d layout 1 fillers",
                          settings_layout[settings_count - 1], fillers_of_layout[1]));
    endtask

    // Poll a register until its unit answers status 1, at most 200 us
    task automatic wait_unit_refused(input logic [23:0] address, input string what);
        real start = $realtime;
        logic [31:0] data;
        logic [7:0] status;
        do begin
            #1000;
            host_read(address, data, status);
        end while (status != 8'd1 && $realtime - start < 200000.0);
        require(status == 8'd1, $sformatf("%s held in reset by its own condition %0.1f us after it began", what,
                                          ($realtime - start) / 1000.0));
    endtask

    // DOMAIN_RESET writes for domains that their own condition already holds in reset: node 3
    // with its clock stopped, then bunch, core and link with the bunch clock stopped
    task automatic case_reset_held();
        logic [63:0] operations [$];
        logic [71:0] expected [$];
        logic [31:0] restart_count;
        logic [31:0] data;
        logic [7:0] status;
        logic [7:0] still = planted("held") ? 8'd0 : 8'd1;

        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        host_open();
        wait_table_loaded();
        while (crossing < global_grace_until)
            @(crossing);
        latency_save(1000);
        host_read(24'h003008, restart_count, status);

        // node 3 held by its stopped clock
        $display("  %0.3f ns: node 3 clock stopped", $realtime);
        nodes[3].node.clock_stopped = 1'b1;
        wait_unit_refused(24'h00B000, "node 3");
        host_expect({write_op(DOMAIN_RESET, 32'h8), read_op(DOMAIN_RESET), read_op(24'h00B000)},
                    {write_answer(DOMAIN_RESET, 32'h8), read_answer(DOMAIN_RESET, 32'h8), refused(read_op(24'h00B000), 1)},
                    "DOMAIN_RESET bit 3 written while node 3 is held in reset, answered with status 0 and read back");
        #2000;
        host_expect({read_op(DOMAIN_RESET), read_op(24'h00B000)},
                    {read_answer(DOMAIN_RESET, 32'h0), refused(read_op(24'h00B000), still)},
                    "hold ended, node 3 still in reset while its clock is stopped");
        nodes[3].node.clock_stopped = 1'b0;
        grace_until[3] = crossing + QUALIFY_CROSSINGS + 8 * 40;
        wait_unit_ready(24'h00B000, 32'h44, "node 3");
        while (crossing < grace_until[3] + 200)
            @(crossing);
        require(last_good_node[3] > grace_until[3], "node 3 good again after its clock returned");

        // bunch, core and link held by the unlocked system PLL
        $display("  %0.3f ns: bunch clock stopped", $realtime);
        mark_disturbance();
        clocks.bunch_enabled = 1'b0;
        wait_unit_refused(24'h003005, "core");
        operations = {write_op(DOMAIN_RESET, 32'h700), read_op(DOMAIN_RESET), read_op(24'h00100B), read_op(24'h003005),
                      read_op(24'h00300A)};
        expected = {write_answer(DOMAIN_RESET, 32'h700), read_answer(DOMAIN_RESET, 32'h700)};
        for (int i = 2; i < operations.size(); i++)
            expected.push_back(refused(operations[i], 1));
        host_expect(operations, expected,
                    "DOMAIN_RESET bits 8 to 10 written while the system PLL is unlocked, answered with status 0 and read back");
        #2000;
        operations = {read_op(DOMAIN_RESET), read_op(24'h00100B), read_op(24'h003005), read_op(24'h00300A)};
        expected = {read_answer(DOMAIN_RESET, 32'h0)};
        for (int i = 1; i < operations.size(); i++)
            expected.push_back(refused(operations[i], still));
        host_expect(operations, expected, "hold ended, bunch, core and link still in reset while the bunch clock is stopped");
        clocks.bunch_enabled = 1'b1;
        wait_board_ready();
        while (crossing < global_grace_until + 400)
            @(crossing);
        expect_recovered("bunch clock back");

        // figures
        latency_compare(1000, "held resets");
        host_read(24'h003008, data, status);
        require(status == 8'd0 && data == restart_count + 32'd1,
                $sformatf("RESTART_COUNT %0d after %0d, one core reset that the write did not lengthen into a second",
                          data, restart_count));
        host_check_read(24'h001008, STATUS_ALL, "STATUS after, every flag set");
    endtask

    // Readout under host load. The host reads spy memories back to back with the largest
    // RESPONSE, sends ARP requests and floods the board with the largest echo requests,
    // while accepts come at the trigger rules' rate.
    localparam int SPY_BLOCK = 119;
    localparam int ECHO_DATA_LARGEST = 977;
    localparam logic [15:0] ECHO_IDENTIFIER = 16'h1CE0;
    localparam int DERANDOMIZER_BOUND = 416;

    logic [31:0] spy_block_kept [8][SPY_BLOCK];

    // Echo data, a function of the sequence number and the byte index
    function automatic bytes_t echo_data(input logic [15:0] sequence_number, input int length);
        bytes_t data;
        for (int i = 0; i < length; i++)
            data.push_back(8'(sequence_number * 16'd37 + 16'(i) * 16'd11 + 16'(i >> 8)));
        return data;
    endfunction

    function automatic bytes_t echo_request_of(input logic [15:0] sequence_number);
        return icmp_echo_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, sequence_number, 16'h0000, 8'd64, 8'd8,
                               ECHO_IDENTIFIER, sequence_number, echo_data(sequence_number, ECHO_DATA_LARGEST),
                               16'h0);
    endfunction

    function automatic bytes_t echo_reply_of(input logic [15:0] sequence_number);
        bytes_t frame;
        frame = icmp_echo_frame(HOST_MAC, BOARD_MAC, BOARD_IP, HOST_IP, 16'h0000, 16'h4000, 8'd64, 8'd0,
                                ECHO_IDENTIFIER, sequence_number, echo_data(sequence_number, ECHO_DATA_LARGEST),
                                16'h0);
        if (planted("flood"))
            frame[100] = frame[100] ^ 8'h01;
        return frame;
    endfunction

    // Echo replies, matched in order against the requests sent
    logic [15:0] echo_waiting [$];
    int          echo_sent = 0;
    int          echo_replies = 0;
    int          echo_unanswered = 0;
    int          echo_wrong = 0;

    // Take an ICMP frame from the host's sorter; any other frame is left to it
    function automatic bit echo_reply_taken(input bytes_t frame);
        logic [15:0] sequence_number;
        if (frame.size() < 42 || get(frame, 12, 2) != 64'h0800 || frame[23] != 8'h01)
            return 1'b0;
        sequence_number = 16'(get(frame, 40, 2));
        while (echo_waiting.size() > 0 && echo_waiting[0] != sequence_number) begin
            void'(echo_waiting.pop_front());
            echo_unanswered++;
        end
        if (echo_waiting.size() == 0) begin
            echo_wrong++;
            host_error($sformatf("echo reply with sequence %0d, which no waiting request has", sequence_number));
            return 1'b1;
        end
        void'(echo_waiting.pop_front());
        echo_replies++;
        if (frame != echo_reply_of(sequence_number)) begin
            echo_wrong++;
            host_error($sformatf("echo reply %0d differs\n    got      %s\n    expected %s", sequence_number,
                                 show(frame), show(echo_reply_of(sequence_number))));
        end
        return 1'b1;
    endfunction

    // ARP replies, each compared when it arrives
    bit     arp_watch = 1'b0;
    int     arp_sent = 0;
    int     arp_checked = 0;
    int     arp_wrong = 0;
    int     arp_in_flight = 0;
    int     arp_wanted = 0;

    always @(arp_replies)
        if (arp_watch) begin
            arp_checked++;
            if (arp_in_flight > 0)
                arp_in_flight--;
            if (arp_reply != arp_frame(1'b0, BOARD_MAC, BOARD_IP + 32'(planted("flood")), HOST_MAC, HOST_IP)) begin
                arp_wrong++;
                host_error($sformatf("ARP reply differs %s", show(arp_reply)));
            end
        end

    // Spy read of SPY_BLOCK words of node n from address 0, one request of 120 operations
    function automatic void spy_block_operations(input int n, output logic [63:0] operations [$]);
        logic [23:0] unit = 24'(8 + n) << 12;
        operations = {write_op(unit | 24'h00A, 32'h0)};
        for (int a = 0; a < SPY_BLOCK; a++)
            operations.push_back(read_op(unit | 24'h00B));
    endfunction

    // Expected RESPONSE of that request, from the words kept
    function automatic bytes_t spy_block_response(input int n, input logic [15:0] session,
                                                  input logic [15:0] sequence_number);
        logic [23:0] unit = 24'(8 + n) << 12;
        logic [71:0] answers [$];
        answers = {write_answer(unit | 24'h00A, 32'h0)};
        for (int a = 0; a < SPY_BLOCK; a++)
            answers.push_back(read_answer(unit | 24'h00B, spy_block_kept[n][a] ^ 32'(planted("flood") && a == 0)));
        return response_payload(session, sequence_number, answers);
    endfunction

    // Keep the words of every node's spy
    task automatic spy_block_keep();
        for (int n = 0; n < 8; n++) begin
            logic [63:0] operations [$];
            logic [71:0] answers [$];
            bytes_t reply;
            int refusals = 0;
            spy_block_operations(n, operations);
            host_transact(operations, answers, reply);
            for (int a = 0; a < SPY_BLOCK; a++)
                if (a + 1 >= answers.size() || answers[a + 1][7:0] != 8'd0)
                    refusals++;
                else
                    spy_block_kept[n][a] = answers[a + 1][39:8];
            require(answers.size() == SPY_BLOCK + 1 && refusals == 0,
                    $sformatf("spy of node %0d kept, %0d answers, %0d refused", n, answers.size(), refusals));
        end
    endtask

    // Register traffic under load. The host keeps at most two frames waiting for an answer,
    // register or ARP requests, which the two receive slots always take. It sends every spy
    // read several times, as a host with a short time-out does. Each copy after the first is
    // answered from the cache without being executed, so a largest RESPONSE is nearly
    // always waiting.
    bit          spy_loaded = 1'b0;
    int          spy_sent = 0;
    int          spy_answered = 0;
    int          spy_wrong = 0;
    int          spy_late = 0;
    int          spy_in_flight = 0;
    logic [15:0] spy_sequence [$];
    int          spy_node [$];
    real         spy_sent_at [$];
    real         spy_longest_ns = 0.0;

    task automatic spy_traffic_send(input int copies);
        logic [63:0] operations [$];
        logic [15:0] sequence_number = host_sequence;
        for (int round = 0; spy_loaded; round++) begin
            spy_block_operations(round % 8, operations);
            for (int copy = 0; copy < copies && spy_loaded; copy++) begin
                wait (spy_in_flight + arp_in_flight + arp_wanted < 2 || !spy_loaded);

                // Send nothing once the load has ended, because the checker may have stopped
                if (!spy_loaded)
                    break;
                spy_in_flight++;
                spy_sequence.push_back(sequence_number);
                spy_node.push_back(round % 8);
                spy_sent_at.push_back($realtime);
                host.send_frame(udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, 16'h4D52,
                                          request_payload(host_session, sequence_number, operations), 1'b0));
                spy_sent++;
            end
            sequence_number++;
        end
        host_sequence = sequence_number;
    endtask

    task automatic spy_traffic_check();
        bytes_t reply;
        while (spy_loaded || spy_in_flight > 0) begin
            wait (spy_in_flight > 0 || !spy_loaded);
            if (spy_in_flight == 0)
                break;
            serve_next_reply(reply, 1.0e6);
            if (reply.size() == 0) begin
                spy_late++;
                host_error($sformatf("no reply within 1 ms to sequence %0d", spy_sequence[0]));
                return;
            end
            if (reply != spy_block_response(spy_node[0], host_session, spy_sequence[0])) begin
                spy_wrong++;
                host_error($sformatf("spy read of node %0d, sequence %0d differs\n    got      %s\n    expected %s",
                                     spy_node[0], spy_sequence[0], show(reply),
                                     show(spy_block_response(spy_node[0], host_session, spy_sequence[0]))));
            end
            if ($realtime - spy_sent_at[0] > spy_longest_ns)
                spy_longest_ns = $realtime - spy_sent_at[0];
            void'(spy_sequence.pop_front());
            void'(spy_node.pop_front());
            void'(spy_sent_at.pop_front());
            spy_in_flight--;
            spy_answered++;
        end
    endtask

    // The case reads the readout pipeline's hierarchy, which the flattened netlist does not keep
`ifndef NETLIST

    task automatic case_readout_flood();
        int     target = 2000;
        int     arp_gap_ns = 50000;
        bit     flood = !$test$plusargs("no_echo");
        bit     loaded = 1'b1;
        int     next_report = 250;
        int     copies = 6;
        int     value;
        int     frames_before;
        longint enabled_at;
        real    started;
        real    rate_khz;
        logic [31:0] data;
        logic [31:0] echo_dropped;
        logic [7:0]  status;

        if ($value$plusargs("accepts=%d", target)) ;
        if ($value$plusargs("arp_gap_ns=%d", arp_gap_ns)) ;
        if ($value$plusargs("copies=%d", copies)) ;

        // Draw accepts a little faster than 200 kHz, so that a short run still averages above it
        clocks.rule_mean_gap = 175.0;
        if ($value$plusargs("accept_gap=%d", value))
            clocks.rule_mean_gap = real'(value);

        // With the planted fault, break the trigger rules and withhold one accept from the board
        if (planted("flood")) begin
            clocks.rule_spacing = 3;
            clocks.rule_drop_at = 50;
        end
        $display("  %0d accepts, mean gap %0.1f crossings, spy reads of %0d words sent %0d times, ARP every %0d ns, echo flood %s",
                 target, clocks.rule_mean_gap, SPY_BLOCK, copies, arp_gap_ns, flood ? "on" : "off");

        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.2, 10.0);
        set_error_rate(2);
        host_open();
        host_readout_enable();
        spy_capture();
        spy_block_keep();
        while (crossing < global_grace_until)
            @(crossing);

        // accepts, spy reads, ARP and echo requests side by side
        frames_before = host.frames_sent;
        arp_watch = 1'b1;
        derandomizer_watch = 1'b1;
        clocks.rule_accepts = 1'b1;
        clocks.accepts_enabled = 1'b1;
        enabled_at = crossing;
        started = $realtime;
        spy_loaded = 1'b1;
        fork
            spy_traffic_send(copies);
            spy_traffic_check();
            while (loaded) begin
                #(arp_gap_ns);
                arp_wanted = 1;
                wait (spy_in_flight + arp_in_flight < 2);
                arp_wanted = 0;
                if (!loaded)
                    break;
                arp_in_flight++;
                host.send_frame(arp_frame(1'b1, HOST_MAC, HOST_IP, 48'h0, BOARD_IP));
                arp_sent++;
            end
            while (loaded && flood) begin
                logic [15:0] sequence_number = 16'(echo_sent);
                echo_waiting.push_back(sequence_number);
                echo_sent++;
                host.send_frame(echo_request_of(sequence_number));
            end
            begin
                while (clocks.accepts_sent < target) begin
                    @(crossing);
                    if (clocks.accepts_sent >= next_report) begin
                        $display("  %0.3f ns: %0d accepts, %0d datagrams, %0d spy reads, %0d ARP, %0d echo requests, %0d replies, peak %0d words",
                                 $realtime, clocks.accepts_sent, ro_datagrams, spy_sent, arp_sent, echo_sent,
                                 echo_replies, peak_occupancy);
                        $fflush();
                        next_report += 250;
                    end
                end
                clocks.accepts_enabled = 1'b0;
                loaded = 1'b0;
                spy_loaded = 1'b0;
            end
        join

        // drain
        wait_crossings(4000);
        derandomizer_watch = 1'b0;
        arp_watch = 1'b0;

        rate_khz = 40.0e3 * real'(clocks.accepts_sent) / real'(rule_last - enabled_at + 1);
        $display("tb_long: %0d accepts in %0d crossings (%0.3f ms), %0.1f kHz on average, %0d bursts of %0d",
                 clocks.accepts_sent, rule_last - enabled_at + 1, ($realtime - started) / 1.0e6, rate_khz,
                 clocks.rule_bursts, clocks.rule_window_count);
        $display("tb_long: %0d datagrams, %0d good, %0d flagged, %0d no data, %0d wrong, %0d accepts without a datagram",
                 ro_datagrams, ro_good, ro_flagged, ro_no_data, ro_errors, ro_accepts_lost);
        $display("tb_long: derandomizer peak %0d words (bound %0d), %0d FIFO words, %0d descriptors, busy in %0d of %0d core cycles",
                 peak_occupancy, DERANDOMIZER_BOUND, peak_fifo_words, peak_descriptors, busy_cycles, watched_cycles);
        $display("tb_long: %0d spy reads of 120 operations, %0d RESPONSEs, %0d wrong, longest %0.1f us from request to RESPONSE",
                 spy_sent, spy_answered, spy_wrong, spy_longest_ns / 1000.0);
        $display("tb_long: %0d ARP requests, %0d replies, %0d wrong", arp_sent, arp_checked, arp_wrong);
        $display("tb_long: %0d echo requests, %0d replies, %0d wrong, %0d unanswered; host sent %0d frames",
                 echo_sent, echo_replies, echo_wrong, echo_unanswered + echo_waiting.size(),
                 host.frames_sent - frames_before);

        // readout
        long_check(rate_khz >= (planted("flood") ? 1000.0 : 200.0),
                   $sformatf("average accept rate %0.1f kHz, at least 200 kHz", rate_khz));
        long_check(rule_spacing_errors == 0 && rule_window_errors == 0, "accepts obey the trigger rules");
        long_check(ro_errors == int'(planted("flood")), "every datagram matches the model");
        long_check(ro_datagrams == clocks.accepts_sent && ro_accepts_lost == 0 && accept_sampled.size() == 0,
                   $sformatf("one datagram per accept (%0d datagrams, %0d accepts)", ro_datagrams, clocks.accepts_sent));
        long_check(dut.readout.overflow_count == 16'(planted("flood")), "no accept dropped at a full descriptor queue");
        long_check(busy_cycles == 0, "busy never asserted while accepts ran");
        long_check(peak_occupancy <= (planted("flood") ? 0 : DERANDOMIZER_BOUND),
                   $sformatf("derandomizer peak %0d words, at most %0d", peak_occupancy, DERANDOMIZER_BOUND));

        // host traffic
        long_check(spy_sent > 0 && spy_answered == spy_sent && spy_wrong == 0,
                   $sformatf("every spy read answered with the kept words (%0d of %0d)", spy_answered, spy_sent));
        long_check(arp_sent > 0 && arp_checked == arp_sent && arp_wrong == 0,
                   $sformatf("every ARP request answered (%0d of %0d)", arp_checked, arp_sent));
        long_check(host.frames_sent - frames_before == spy_sent + arp_sent + echo_sent + int'(planted("flood")),
                   "the host sent only the counted frames");
        host_read(24'h000011, data, status);
        long_check(status == 0 && data == 32'(planted("flood")), $sformatf("COUNT_DROPPED %0d", data));
        if (flood) begin
            host_read(24'h000018, echo_dropped, status);
            long_check(echo_replies > 0 && echo_wrong == 0, $sformatf("%0d echo replies, each as expected", echo_replies));
            long_check(status == 0 && int'(echo_dropped) == echo_unanswered + echo_waiting.size() + int'(planted("flood")),
                       $sformatf("COUNT_ECHO_DROPPED %0d, %0d requests unanswered", echo_dropped,
                                 echo_unanswered + echo_waiting.size()));
        end
        host_read(24'h000014, data, status);
        long_check(status == 0 && int'(data) == ro_datagrams + int'(planted("flood")),
                   $sformatf("COUNT_READOUT_SENT %0d matches the datagrams received", data));
    endtask

`endif

    // Status LEDs read every 500 ns over a stretch. With exact set each read must equal the
    // value expected. Otherwise bit 2 (link aligned) must be clear whenever bit 1 (system PLL
    // locked) is, and at least one read must find the PLL unlocked.
    task automatic led_reads(input real length_ns, input bit exact, input logic [3:0] expected, input string what);
        real start = $realtime;
        real first_wrong = -1.0;
        logic [3:0] seen_wrong;
        int reads = 0;
        int unlocked = 0;
        int wrong = 0;
        while ($realtime - start < length_ns) begin
            bit ok;
            ok = exact ? led === expected : !(led[1] === 1'b0 && led[2] !== 1'b0);
            reads++;
            unlocked += int'(led[1] === 1'b0);
            if (!ok) begin
                if (wrong == 0) begin
                    first_wrong = $realtime;
                    seen_wrong = led;
                end
                wrong++;
            end
            #500;
        end
        if (exact)
            require(wrong == 0, wrong == 0 ? $sformatf("led 0x%h at each of %0d reads over %s", expected, reads, what) :
                    $sformatf("led read 0x%h at %0d of %0d reads over %s (first at %0.3f ns), expected 0x%h", seen_wrong,
                              wrong, reads, what, first_wrong, expected));
        else
            require(wrong == 0 && unlocked > 0, wrong == 0 ?
                    $sformatf("led bit 2 clear at each of %0d reads with the system PLL unlocked over %s (%0d reads)",
                              unlocked, what, reads) :
                    $sformatf("led read 0x%h at %0d of %0d reads with the system PLL unlocked over %s (first at %0.3f ns), expected bit 2 clear",
                              seen_wrong, wrong, unlocked, what, first_wrong));
    endtask

    // Wait at most 200 us for the Ethernet PLL to lose lock and lock again, then for the reset
    // synchronizer behind it. The LED is taken in place of rst_eth, so the case runs on the
    // netlist too.
    task automatic wait_eth_relock();
        real start = $realtime;
        while (led[0] !== 1'b0 && $realtime - start < 200000.0)
            #100;
        while (led[0] !== 1'b1 && $realtime - start < 200000.0)
            #100;
        require(led[0] === 1'b1 && $realtime - start < 200000.0,
                $sformatf("Ethernet PLL locked again %0.1f us after %0.3f ns", ($realtime - start) / 1000.0, start));
        #100;
    endtask

    // Wait at most 200 us for every status LED
    task automatic wait_leds_all(input string what);
        real start = $realtime;
        while (led !== 4'hF && $realtime - start < 200000.0)
            #100;
        require(led === 4'hF, $sformatf("led 0x%h %0.1f us after %s", led, ($realtime - start) / 1000.0, what));
    endtask

    // Link aligned must be clear while the system PLL is unlocked, over a bunch clock outage
    // and over a board reset given while the board runs
    task automatic case_aligned_outage();
        logic [31:0] data;
        logic [7:0] status;
        real stop;

        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        host_open();
        while (crossing < global_grace_until)
            @(crossing);
        require(led === 4'hF, $sformatf("led 0x%h before the outage", led));
        host_check_read(24'h001008, STATUS_ALL, "STATUS before, every flag set");

        // bunch clock stopped for 30 us, read from 5 us on
        $display("  %0.3f ns: bunch clock stopped for 30 us", $realtime);
        mark_disturbance();
        clocks.bunch_enabled = 1'b0;
        stop = $realtime;
        #5000;
        fork
            led_reads(24000.0, 1'b1, 4'h1, "the bunch clock outage");
            for (int r = 0; r < 3; r++) begin
                if ($realtime < stop + 5000.0 + 8000.0 * r)
                    #(stop + 5000.0 + 8000.0 * r - $realtime);
                host_read(24'h001008, data, status);
                require(status == 8'd0 && data == 32'h1 && $realtime < stop + 30000.0,
                        $sformatf("STATUS read 0x%08h with status %0d, answered %0.1f us into the outage, expected 0x1", data,
                                  status, ($realtime - stop) / 1000.0));
            end
        join
        if ($realtime < stop + 30000.0)
            #(stop + 30000.0 - $realtime);
        clocks.bunch_enabled = 1'b1;
        $display("  %0.3f ns: bunch clock restarted", $realtime);
        wait_board_ready();
        wait_leds_all("the core left reset");
        while (crossing < global_grace_until + 200)
            @(crossing);
        expect_recovered("bunch clock outage");
        host_check_read(24'h001008, STATUS_ALL, "STATUS after the outage, every flag set");

        // board reset of 5 us, read through the pulse and the PLL locks after it
        $display("  %0.3f ns: board reset for 5 us", $realtime);
        mark_disturbance();
        board_reset_n = 1'b0;
        led_reads(5000.0, 1'b0, 4'h0, "the board reset pulse");
        board_reset_n = 1'b1;
        led_reads(6000.0, 1'b0, 4'h0, "the PLL locks after the board reset");
        wait_board_ready();
        wait_leds_all("the core left reset");
        while (crossing < global_grace_until + 200)
            @(crossing);
        expect_recovered("board reset");
        host_open();
        host_check_read(24'h001008, STATUS_ALL, "STATUS after the board reset, every flag set");
    endtask

    // MDIO_STATUS must read its reset value after a board reset and after an Ethernet reset,
    // with the data of a read made before each
    localparam logic [23:0] MDIO_COMMAND = 24'h00000C;
    localparam logic [23:0] MDIO_STATUS = 24'h00000D;

    task automatic mdio_read_phy(input string what);
        host_write(MDIO_COMMAND, 32'h0442_0000, "MDIO read of PHY 2 register 2 started");
        #40000;
        host_check_read(MDIO_STATUS, 32'h0000_1236, $sformatf("MDIO_STATUS holds the PHY's answer 0x1236 %s", what));
    endtask

    task automatic mdio_status_cleared(input string what);
        logic [31:0] data;
        logic [7:0] status;
        host_read(MDIO_STATUS, data, status);
        require(status == 8'd0 && data == 32'h0, $sformatf("MDIO_STATUS read 0x%08h with status %0d %s, expected 0", data,
                                                          status, what));
    endtask

    task automatic case_mdio_board_reset();
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        phy_answers = 1'b1;
        host_open();

        // At the first session the register shows the start of the simulation, which is random
        // only with +verilator+rand+reset+2
        mdio_status_cleared("at the first session");
        mdio_read_phy("before the board reset");

        // board reset in mid-traffic
        $display("  %0.3f ns: board reset", $realtime);
        mark_disturbance();
        board_reset_n = 1'b0;
        #1000;
        board_reset_n = 1'b1;
        wait_eth_relock();
        host_flush_replies();
        host_open();
        mdio_status_cleared("after the board reset, before any MDIO command");
        wait_board_ready();

        // Ethernet reset alone
        mdio_read_phy("before the Ethernet reset");
        $display("  %0.3f ns: Ethernet oscillator stopped for 2 us", $realtime);
        clocks.eth_enabled = 1'b0;
        #2000;
        clocks.eth_enabled = 1'b1;
        wait_eth_relock();
        host_flush_replies();
        host_open();
        mdio_status_cleared("after the Ethernet reset, before any MDIO command");
        while (crossing < global_grace_until + 200)
            @(crossing);
        expect_recovered("board reset");
    endtask

    // Restart count over an Ethernet reset that ends while the core is in reset. The
    // testbench ends the start-up hold 20 us after every release of rst_eth (startup_ns).
    // This case sets 400 us for its own Ethernet reset, so that the bunch clock returns
    // 300 us before the hold ends and the core runs again inside the hold, as it does
    // inside the 10 ms hold of the board.
    task automatic case_restart_eth_outage();
        logic [31:0] restart_count;
        logic [31:0] data;
        logic [7:0] status;
        real stop;
        real release_at;
        int datagrams_before;

        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        host_open();
        host_readout_enable();
        wait_table_loaded();
        while (crossing < global_grace_until)
            @(crossing);
        clocks.rule_accepts = 1'b1;
        clocks.accepts_enabled = 1'b1;
        wait_crossings(4000);

        // first core run
        host_read(24'h003008, restart_count, status);
        require(status == 8'd0 && restart_count == 32'd1 && ro_restart == 1 && ro_datagrams > 0 && ro_start_gaps == 0,
                $sformatf("first core run: RESTART_COUNT %0d, %0d datagrams with restart count %0d from event 0",
                          restart_count, ro_datagrams, ro_restart));

        // bunch clock stopped, so the lock loss resets the core
        $display("  %0.3f ns: bunch clock stopped", $realtime);
        mark_disturbance();
        ro_no_data_allowed = 1'b1;
        clocks.bunch_enabled = 1'b0;
        stop = $realtime;
        #5000;

        // oscillator stopped for 20 us while the core is in reset
        $display("  %0.3f ns: Ethernet oscillator stopped for 20 us, start-up hold of 400 us after it", $realtime);
        startup_ns = 400000.0;
        clocks.eth_enabled = 1'b0;
        #20000;
        clocks.eth_enabled = 1'b1;
        wait_eth_relock();
        release_at = $realtime;
        require(led[3] === 1'b0, $sformatf("Ethernet domain out of reset at %0.3f ns with the core still in reset (led 0x%h)",
                                           release_at, led));

        // bunch clock back 300 us before the hold ends
        #(release_at + startup_ns - 300000.0 - $realtime);
        clocks.bunch_enabled = 1'b1;
        $display("  %0.3f ns: bunch clock restarted, %0.1f us after it stopped", $realtime, ($realtime - stop) / 1000.0);
        datagrams_before = ro_datagrams;
        wait_board_ready();
        require($realtime < release_at + startup_ns, $sformatf("core out of reset %0.1f us before the start-up hold ends",
                                                               (release_at + startup_ns - $realtime) / 1000.0));

        // after the hold
        if ($realtime < release_at + startup_ns + 1000.0)
            #(release_at + startup_ns + 1000.0 - $realtime);
        startup_ns = 20000.0;
        host_flush_replies();
        host_open();
        host_read(24'h003008, data, status);
        require(status == 8'd0 && data == restart_count + 32'd1,
                $sformatf("RESTART_COUNT read %0d with status %0d after the hold, expected %0d, one advance for the one core reset",
                          data, status, restart_count + 32'd1));

        // datagrams of the new run
        while (crossing < global_grace_until + 4000)
            @(crossing);
        ro_no_data_allowed = 1'b0;
        require(ro_datagrams > datagrams_before && ro_restart == int'(restart_count) + 1,
                $sformatf("%0d datagrams of the new core run, the last with restart count %0d, expected %0d",
                          ro_datagrams - datagrams_before, ro_restart, restart_count + 32'd1));
        require(ro_restarts_seen == 1 && ro_start_gaps == 0,
                $sformatf("%0d new restart counts in the datagrams, expected 1, %0d runs not starting at event 0",
                          ro_restarts_seen, ro_start_gaps));
        expect_recovered("bunch clock and oscillator outage");
        clocks.accepts_enabled = 1'b0;
        wait_crossings(600);
        $display("  %0d datagrams, %0d good, %0d flagged, %0d no data, %0d wrong, %0d accepts without a datagram",
                 ro_datagrams, ro_good, ro_flagged, ro_no_data, ro_errors, ro_accepts_lost);
    endtask

`ifndef NETLIST
    // Record starts on the clock lane, as offsets from the bunch edge of their crossing.
    // State 1 learns the record time from good records, state 2 checks every start from
    // before a core reset until the link takes its first record from the core after the
    // release. State 4 logs every start with its filler flag, because the filler records of
    // the start and of a board reset come before any record that shows the record time.
    int  lane_watch = 0;
    real lane_offset = 0.0;
    real lane_last = -1.0;
    int  lane_learned = 0;
    int  lane_spread = 0;
    bit  lane_reset_seen = 1'b0;
    bit  lane_release_seen = 1'b0;
    int  lane_starts = 0;
    int  lane_fillers = 0;
    int  lane_late = 0;
    int  lane_late_fillers = 0;
    int  lane_breaks = 0;
    real lane_late_offset = 0.0;
    real lane_log_time [$];
    real lane_log_offset [$];
    bit  lane_log_filler [$];
    int  lane_log_core = 0;

    function automatic real crossing_offset(input real t);
        real offset = t - crossing_time[slot(crossing)];
        return offset - CROSSING_NS * $floor(offset / CROSSING_NS);
    endfunction

    // difference of two offsets, folded into half a crossing either side
    function automatic real offset_difference(input real a, input real b);
        real difference = a - b;
        return difference - CROSSING_NS * $floor(difference / CROSSING_NS + 0.5);
    endfunction

    always @(posedge dut.rst_core)
        if (lane_watch == 2)
            lane_reset_seen = 1'b1;

    always @(negedge dut.rst_core)
        if (lane_watch == 2 && lane_reset_seen)
            lane_release_seen = 1'b1;

    // The serializer sets sending_filler at the capture edge, 12.5 ns before the clock lane
    // rises for that record, and keeps it to the next capture.
    always @(posedge link_clk) begin
        real offset;
        real interval;
        real off_time;
        bit  filler;
        if (lane_watch == 1 || lane_watch == 2 || lane_watch == 4) begin
            offset = crossing_offset($realtime);
            interval = $realtime - lane_last;
            off_time = offset_difference(offset, lane_offset);
        end
        if (lane_watch == 1) begin
            if (lane_learned == 0)
                lane_offset = offset;
            else if (offset_difference(offset, lane_offset) > 0.1 || offset_difference(offset, lane_offset) < -0.1)
                lane_spread++;
            lane_learned++;
        end else if (lane_watch == 2) begin
            filler = dut.readout.u_serializer.sending_filler;
            if (lane_release_seen && !filler) begin
                lane_watch = 3;
            end else begin
                lane_starts++;
                lane_fillers += int'(filler);
                if (interval > CROSSING_NS + 0.5 || interval < CROSSING_NS - 0.5) begin
                    lane_breaks++;
                    if (lane_breaks <= 3)
                        $display("  WRONG clock lane broken at %0.3f ns: record start %0.3f ns after the one before", $realtime,
                                 interval);
                end
                if (off_time > 0.5 || off_time < -0.5) begin
                    lane_late++;
                    lane_late_fillers += int'(filler);
                    lane_late_offset = offset;
                    if (lane_late <= 3)
                        $display("  WRONG %0s record at %0.3f ns starts %0.3f ns after its bunch edge, %0.3f ns off the record time",
                                 filler ? "filler" : "core", $realtime, offset, off_time);
                end
            end
        end else if (lane_watch == 4) begin
            filler = dut.readout.u_serializer.sending_filler;
            lane_log_time.push_back($realtime);
            lane_log_offset.push_back(offset);
            lane_log_filler.push_back(filler);
            lane_log_core += int'(!filler);
        end
        lane_last = $realtime;
    end

    // clear the log and start it
    task automatic lane_log_start();
        lane_log_time = {};
        lane_log_offset = {};
        lane_log_filler = {};
        lane_log_core = 0;
        lane_watch = 4;
    endtask

    // The filler cases log from the first record start of the run, before the case runs
    initial begin
        string name;
        if ($value$plusargs("case=%s", name) && (name == "filler_start" || name == "filler_board_reset"))
            lane_log_start();
    end

    // learn the record time from 100 record starts
    task automatic learn_record_time(input string what);
        lane_learned = 0;
        lane_spread = 0;
        lane_watch = 1;
        wait_crossings(100);
        lane_watch = 0;
        require(lane_learned >= 90 && lane_spread == 0,
                $sformatf("%0d record starts %s at %0.3f ns after their bunch edge, %0d elsewhere", lane_learned, what,
                          lane_offset, lane_spread));
    endtask

    // Filler records of a core reset alone must leave at the record time of the records around
    // them, with the clock lane unbroken. An odd read delay puts rec_valid in core phase 0,
    // whose capture edge is link phase 0, the same as the cleared record phase gives, so only
    // an even delay shows a filler off the record time. The first records after the release
    // are not checked, because they may fall at a time that depends on the release.
    task automatic case_filler_core_reset();
        real start;
        real record_time;

        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        host_open();
        wait_table_loaded();
        while (crossing < global_grace_until)
            @(crossing);
        wait_crossings(200);
        host_check_read(24'h004000, 32'd20, "READ_DELAY 20, even");
        learn_record_time("before the core reset");
        record_time = lane_offset;

        // core reset alone
        lane_reset_seen = 1'b0;
        lane_release_seen = 1'b0;
        lane_starts = 0;
        lane_fillers = 0;
        lane_late = 0;
        lane_late_fillers = 0;
        lane_breaks = 0;
        grace_domain(DOMAIN_CORE);
        lane_watch = 2;
        host_write(DOMAIN_RESET, 32'h200, "DOMAIN_RESET written with 0x200, the core alone");
        start = $realtime;
        while (lane_watch == 2 && $realtime - start < 200000.0)
            @(crossing);
        lane_watch = 0;
        require(lane_reset_seen && lane_release_seen && lane_fillers > 0,
                $sformatf("core reset asserted and released, %0d filler records before the first record from the core",
                          lane_fillers));
        require(lane_late == 0 && lane_breaks == 0, lane_late == 0 && lane_breaks == 0 ?
                $sformatf("%0d record starts with %0d filler records, each %0.3f ns after its bunch edge, clock lane unbroken",
                          lane_starts, lane_fillers, record_time) :
                $sformatf("%0d of %0d filler records and %0d of %0d other record starts off the record time of %0.3f ns (last at %0.3f ns), clock lane broken at %0d record starts, expected none",
                          lane_late_fillers, lane_fillers, lane_late - lane_late_fillers, lane_starts - lane_fillers,
                          record_time, lane_late_offset, lane_breaks));

        // records good again, at the same record time
        while (crossing < global_grace_until + 200)
            @(crossing);
        expect_recovered("core reset");
        learn_record_time("after the core reset");
        require(offset_difference(lane_offset, record_time) < 0.1 && offset_difference(lane_offset, record_time) > -0.1,
                $sformatf("record time %0.3f ns after the reset, %0.3f ns before", lane_offset, record_time));
    endtask

    // Check the logged record starts from the first filler record on. Each must come one
    // crossing after the start before it and at the record time that the records after the
    // log showed.
    task automatic check_lane_log(input string what, input real record_time);
        int  first = -1;
        int  fillers = 0;
        int  fillers_off = 0;
        int  fillers_later = 0;
        int  core_starts = 0;
        int  core_off = 0;
        int  breaks = 0;
        real first_filler = 0.0;
        real last_filler = 0.0;
        real filler_low = 0.0;
        real filler_high = 0.0;
        real core_low = 0.0;
        real core_high = 0.0;
        real interval_low = CROSSING_NS;
        real interval_high = CROSSING_NS;

        // find the first filler record
        foreach (lane_log_filler[i])
            if (first < 0 && lane_log_filler[i])
                first = i;
        require(first == 0 && lane_log_core >= 100,
                $sformatf("%0d record starts logged %s, %0s, %0d of them from the core", lane_log_time.size(), what,
                          first == 0 ? "the first a filler record" : first < 0 ? "no filler record" :
                          $sformatf("the first filler record at start %0d", first), lane_log_core));
        if (first < 0)
            return;

        for (int i = first; i < lane_log_time.size(); i++) begin
            real off_time = offset_difference(lane_log_offset[i], record_time);
            bit  filler = lane_log_filler[i];

            // interval to the start before
            if (i > first) begin
                real interval = lane_log_time[i] - lane_log_time[i - 1];
                if (interval < interval_low)
                    interval_low = interval;
                if (interval > interval_high)
                    interval_high = interval;
                if (interval > CROSSING_NS + 0.5 || interval < CROSSING_NS - 0.5) begin
                    breaks++;
                    if (breaks <= 3)
                        $display("  WRONG clock lane broken %s at %0.3f ns: %0s record start %0.3f ns after the %0s record start before",
                                 what, lane_log_time[i], filler ? "filler" : "core", interval,
                                 lane_log_filler[i - 1] ? "filler" : "core");
                end
            end

            // offset from the record time
            if (filler) begin
                if (fillers == 0 || off_time < filler_low)
                    filler_low = off_time;
                if (fillers == 0 || off_time > filler_high)
                    filler_high = off_time;
                if (fillers == 0)
                    first_filler = lane_log_time[i];
                last_filler = lane_log_time[i];
                fillers++;
                fillers_later += int'(core_starts > 0);
            end else begin
                if (core_starts == 0 || off_time < core_low)
                    core_low = off_time;
                if (core_starts == 0 || off_time > core_high)
                    core_high = off_time;
                core_starts++;
            end
            if (off_time > 0.5 || off_time < -0.5) begin
                fillers_off += int'(filler);
                core_off += int'(!filler);
                if ((filler ? fillers_off : core_off) <= 3)
                    $display("  WRONG %0s record %s at %0.3f ns starts %0.3f ns after its bunch edge, %0.3f ns off the record time of %0.3f ns",
                             filler ? "filler" : "core", what, lane_log_time[i], lane_log_offset[i], off_time, record_time);
            end
        end

        require(fillers_off == 0, fillers_off == 0 ?
                $sformatf("%0d filler records %s from %0.3f ns to %0.3f ns, %0.3f to %0.3f ns off the record time of %0.3f ns, %0d after the first record from the core",
                          fillers, what, first_filler, last_filler, filler_low, filler_high, record_time, fillers_later) :
                $sformatf("%0d of %0d filler records %s more than 0.5 ns off the record time of %0.3f ns (%0.3f to %0.3f ns off), expected none",
                          fillers_off, fillers, what, record_time, filler_low, filler_high));
        require(core_off == 0, core_off == 0 ?
                $sformatf("%0d records from the core after them, %0.3f to %0.3f ns off the record time", core_starts,
                          core_low, core_high) :
                $sformatf("%0d of %0d records from the core after the filler records %s more than 0.5 ns off the record time (%0.3f to %0.3f ns off), expected none",
                          core_off, core_starts, what, core_low, core_high));
        require(breaks == 0, breaks == 0 ?
                $sformatf("%0d intervals between record starts from the first filler record on, %0.3f to %0.3f ns",
                          lane_log_time.size() - first - 1, interval_low, interval_high) :
                $sformatf("clock lane broken %s at %0d of %0d intervals from the first filler record on (%0.3f to %0.3f ns), expected %0.1f +- 0.5 ns",
                          what, breaks, lane_log_time.size() - first - 1, interval_low, interval_high, CROSSING_NS));
    endtask

    // Log until 100 records from the core have followed the filler records, then learn the
    // record time from the records after the log and check the log against it
    task automatic lane_log_finish(input string what, output real record_time);
        real start = $realtime;
        while (lane_log_core < 100 && $realtime - start < 200000.0)
            @(crossing);
        lane_watch = 0;
        learn_record_time($sformatf("after those logged %s", what));
        record_time = lane_offset;
        check_lane_log(what, record_time);
    endtask

    // Input clock edges while board_reset_n is low
    int  reset_low_edges [10];
    real reset_fell = -1.0;
    real reset_rose = -1.0;

    always @(negedge board_reset_n) begin
        reset_fell = $realtime;
        reset_low_edges = '{default: 0};
    end

    always @(posedge board_reset_n)
        reset_rose = $realtime;

    always @(posedge bunch_clk)
        if (!board_reset_n)
            reset_low_edges[8]++;

    always @(posedge eth_osc)
        if (!board_reset_n)
            reset_low_edges[9]++;

    for (genvar n = 0; n < 8; n++) begin : g_reset_low_edges
        always @(posedge node_clk[n])
            if (!board_reset_n)
                reset_low_edges[n]++;
    end

    // Every input clock must run through the pulse, within one edge of its count
    function automatic bit clocks_ran(input real length_ns);
        bit ran = reset_low_edges[8] >= int'(length_ns / CROSSING_NS) - 1 && reset_low_edges[8] <= int'(length_ns / CROSSING_NS) + 1 &&
                  reset_low_edges[9] >= int'(length_ns / 40.0) - 1 && reset_low_edges[9] <= int'(length_ns / 40.0) + 1;
        for (int n = 0; n < 8; n++)
            ran &= reset_low_edges[n] >= int'(length_ns / 12.5) - 1 && reset_low_edges[n] <= int'(length_ns / 12.5) + 1;
        return ran;
    endfunction

    // From configuration, or from the testbench's own board reset before the clocks run, the
    // link sends filler records until the core's first record. Each must leave at the record
    // time of the records after it, with the clock lane unbroken across the first record from
    // the core. The read delay keeps its reset value of 20. An even delay puts rec_valid in
    // core phase 1, whose capture edge a record phase cleared to 0 does not give.
    task automatic case_filler_start();
        real record_time;

        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        lane_log_finish("from the start", record_time);
        host_open();
        host_check_read(24'h004000, 32'd20, "READ_DELAY 20, its reset value, never written");

        // good records
        while (crossing < global_grace_until + 200)
            @(crossing);
        expect_recovered("the start");
    endtask

    // The start as in filler_start, then board_reset_n low for 1 us in mid-traffic with every
    // clock running. The system PLL locks again, and the filler records until the core's first
    // record must leave as those of the start.
    task automatic case_filler_board_reset();
        real record_time;
        real time_before;
        int  unlocked = 0;

        case_filler_start();
        learn_record_time("before the board reset");
        time_before = lane_offset;

        // board reset with every clock running
        $display("  %0.3f ns: board reset for 1 us", $realtime);
        mark_disturbance();
        board_reset_n = 1'b0;
        for (int step = 0; step < 10; step++) begin
            #100;
            unlocked += int'(led[1] === 1'b0);
        end
        board_reset_n = 1'b1;
        lane_log_start();
        wait_board_ready();
        require(reset_rose - reset_fell > 999.999 && reset_rose - reset_fell < 1000.001 && clocks_ran(1000.0),
                $sformatf("board_reset_n low for %0.3f ns with %0d bunch clock, %0d oscillator and %0d %0d %0d %0d %0d %0d %0d %0d node clock edges",
                          reset_rose - reset_fell, reset_low_edges[8], reset_low_edges[9], reset_low_edges[0],
                          reset_low_edges[1], reset_low_edges[2], reset_low_edges[3], reset_low_edges[4],
                          reset_low_edges[5], reset_low_edges[6], reset_low_edges[7]));
        require(unlocked > 0 && led[1] === 1'b1,
                $sformatf("system PLL unlocked at %0d of 10 reads of led[1] during the pulse and locked again (led[1] %b)",
                          unlocked, led[1]));
        lane_log_finish("after the board reset", record_time);
        require(offset_difference(record_time, time_before) < 0.1 && offset_difference(record_time, time_before) > -0.1,
                $sformatf("record time %0.3f ns after the board reset, %0.3f ns before", record_time, time_before));

        // records good again, read delay back at its reset value
        while (crossing < global_grace_until + 200)
            @(crossing);
        expect_recovered("board reset");
        host_flush_replies();
        host_open();
        host_check_read(24'h004000, 32'd20, "READ_DELAY 20 after the board reset");
    endtask

    // Read delay parity changes in mid-traffic. A record's crossing latency follows from its
    // read delay, so the receiver takes its latency from the offset of each record start.
    bit  parity_steer = 1'b0;
    real parity_time [2];
    int  parity_latency [2];
    real parity_even_time = 0.0;
    int  parity_even_latency = 0;

    typedef enum int { LOGGED_GOOD, LOGGED_FLAGGED, LOGGED_FILLER, LOGGED_UNKNOWN, LOGGED_CLOCK } logged_kind_t;

    always @(posedge link_clk)
        if (parity_steer) begin
            real offset;
            offset = crossing_offset($realtime);
            for (int p = 0; p < 2; p++)
                if (offset_difference(offset, parity_time[p]) <= 0.5 && offset_difference(offset, parity_time[p]) >= -0.5)
                    record_latency = parity_latency[p];
        end

    // Record start at a read delay, less the one at 20. An odd delay puts rec_valid in core
    // phase 0, whose capture edge gives the record a third of a core cycle less.
    function automatic real delay_shift(input int delay);
        return 12.5 * real'(delay - 20) - (delay % 2 == 1 ? 12.5 / 3.0 : 0.0);
    endfunction

    function automatic real delay_record_time(input int delay);
        real offset = parity_even_time + delay_shift(delay);
        return offset - CROSSING_NS * $floor(offset / CROSSING_NS);
    endfunction

    // The receiver reads the crossing half a bit after the record start
    function automatic int delay_latency(input int delay);
        return parity_even_latency + int'($floor((parity_even_time + delay_shift(delay) + CROSSING_NS / 24.0) / CROSSING_NS));
    endfunction

    // Time of a record start from its own record time at a read delay
    function automatic real delay_deviation(input real start, input longint c, input int delay);
        return start - crossing_time[slot(c)] - (CROSSING_NS * real'(parity_even_latency) + parity_even_time +
                                                 delay_shift(delay));
    endfunction

    // Find the crossing of a record from its content. A good record matches one crossing. A
    // flagged record carries only BCN[3:0], so it is looked for among the crossings that the
    // two read delays' latencies give, four either side, which is less than 16.
    function automatic longint record_crossing(input bit [191:0] record, input longint c_now, input int latency_low,
                                               input int latency_high, output logged_kind_t kind, output int match_count);
        bit [191:0] expected;
        longint found = -1;
        int layout = settings_layout[settings_count - 1];
        bit altered = planted("parity_match");
        int spread = altered ? 20 : 4;
        match_count = 0;
        kind = LOGGED_UNKNOWN;
        for (int l = 2; l < 64; l++) begin
            longint c = c_now - l;
            if (c < 0 || !sent_valid[slot(c)] || sent_kind[slot(c)] != FRAME_GOOD)
                continue;
            cal_load(cal_version_at(c));
            model_setting(c, int'(record[182]), settings_count - 1, expected);
            if (altered && c % 64 == 0)
                expected[0] = ~expected[0];
            if (expected == record) begin
                found = c;
                kind = LOGGED_GOOD;
                match_count++;
            end
        end
        if (match_count > 0 || !record[180])
            return found;
        for (int l = latency_low - spread; l <= latency_high + spread; l++) begin
            longint c = c_now - l;
            if (c < 0 || !sent_valid[slot(c)])
                continue;
            model_record_empty_layout(bcn_of(c), 0, int'(record[182]), layout, expected);
            if (expected == record) begin
                found = c;
                kind = LOGGED_FLAGGED;
                match_count++;
            end
        end
        return found;
    endfunction

    // Write one read delay and check every record start from 1 us before the write to 5 us after
    // its answer. After an odd decrease the event start of the crossing after the last at the
    // old delay may be skipped, and the next read of each of the other seven nodes meets the
    // last cycle of its previous read and is flagged, so those crossings may give flagged records.
    task automatic parity_change(input logic [31:0] control, input int old_delay, input int new_delay);
        string        what = $sformatf("%0d to %0d", old_delay, new_delay);
        bit           decrease = new_delay < old_delay && (old_delay - new_delay) % 2 == 1;
        bit           flagged_allowed = decrease && !planted("parity_flagged");
        int           latency_low = delay_latency(old_delay) < delay_latency(new_delay) ? delay_latency(old_delay) : delay_latency(new_delay);
        int           latency_high = delay_latency(old_delay) > delay_latency(new_delay) ? delay_latency(old_delay) : delay_latency(new_delay);
        bit [191:0]   filler;
        real          sent;
        real          answered;
        longint       graced_to = -1;
        int           count;
        longint       crossing_of [$];
        logged_kind_t kind_of [$];
        real          offset_of [$];
        int           copies [longint];
        int           first_index [longint];
        longint       c_low = -1;
        longint       c_high = -1;
        longint       highest = -1;
        int           unmatched = 0;
        int           ambiguous = 0;
        int           fillers = 0;
        int           second_copies = 0;
        int           out_of_order = 0;
        real          first_filler = 0.0;
        longint       last_old = -1;
        int           best_cost = -1;
        int           missing = 0;
        longint       first_missing = -1;
        longint       skipped = -1;
        int           flagged = 0;
        int           flagged_outside = 0;
        int           timing_faults = 0;
        int           old_records = 0;
        int           new_records = 0;
        real          old_low = 0.0;
        real          old_high = 0.0;
        real          new_low = 0.0;
        real          new_high = 0.0;
        real          first_new = -1.0;
        bit           showing = 1'b0;
        int           shown = 0;
        string        intervals = "";

        // steer the receiver's latency by parity
        parity_time[old_delay % 2] = delay_record_time(old_delay);
        parity_latency[old_delay % 2] = delay_latency(old_delay);
        parity_time[new_delay % 2] = delay_record_time(new_delay);
        parity_latency[new_delay % 2] = delay_latency(new_delay);
        parity_steer = 1'b1;

        // log from 1 us before the write to 5 us after its answer
        receiver.log_start = {};
        receiver.log_crossing = {};
        receiver.log_record = {};
        receiver.log_clock = {};
        receiver.log_records = 1'b1;
        $display("  %0.3f ns: %s: record starts logged, record time %0.3f ns at READ_DELAY %0d and %0.3f ns at %0d",
                 $realtime, what, delay_record_time(old_delay), old_delay, delay_record_time(new_delay), new_delay);
        wait_crossings(40);

        // Let the receiver take flagged records of the crossings up to 3 us after the write,
        // because they leave before its answer. Their crossings are checked below.
        if (decrease) begin
            graced_to = crossing + 120;
            grace_all(graced_to);
        end
        sent = $realtime;
        host_write(24'h004000, {control[31:8], 8'(planted("parity_ignored") ? old_delay : new_delay)},
                   $sformatf("CONTROL written with READ_DELAY %0d, bits 31:8 kept at %h", new_delay, control[31:8]));
        answered = $realtime;
        #5000;
        receiver.log_records = 1'b0;
        if (planted("parity_order")) begin
            receiver.log_start.insert(10, receiver.log_start[11]);
            receiver.log_crossing.insert(10, receiver.log_crossing[11]);
            receiver.log_record.insert(10, receiver.log_record[11]);
            receiver.log_clock.insert(10, receiver.log_clock[11]);
            receiver.log_start.delete(12);
            receiver.log_crossing.delete(12);
            receiver.log_record.delete(12);
            receiver.log_clock.delete(12);
        end
        if (planted("parity_copy")) begin
            receiver.log_start.push_back(receiver.log_start[0]);
            receiver.log_crossing.push_back(receiver.log_crossing[0]);
            receiver.log_record.push_back(receiver.log_record[0]);
            receiver.log_clock.push_back(receiver.log_clock[0]);
        end
        count = receiver.log_start.size();

        // find the crossing of every record
        model_record_empty_layout(0, 0, 1, settings_layout[settings_count - 1], filler);
        if (planted("parity_copy"))
            filler = receiver.log_record[1];
        for (int i = 0; i < count; i++) begin
            bit [191:0]   record = receiver.log_record[i];
            longint       c = -1;
            logged_kind_t kind = LOGGED_CLOCK;
            int           match_count = 0;
            real          offset = receiver.log_start[i] - crossing_time[slot(receiver.log_crossing[i])];

            offset_of.push_back(offset - CROSSING_NS * $floor(offset / CROSSING_NS));
            if (receiver.log_clock[i] == 12'b000000111111 && record == filler)
                kind = LOGGED_FILLER;
            else if (receiver.log_clock[i] == 12'b000000111111)
                c = record_crossing(record, receiver.log_crossing[i], latency_low, latency_high, kind, match_count);
            crossing_of.push_back(c);
            kind_of.push_back(kind);
            if (kind == LOGGED_FILLER) begin
                if (fillers == 0)
                    first_filler = receiver.log_start[i];
                fillers++;
            end
            unmatched += int'(kind == LOGGED_UNKNOWN || kind == LOGGED_CLOCK);
            ambiguous += int'(match_count > 1);
            flagged += int'(kind == LOGGED_FLAGGED);
            if (c < 0)
                continue;
            if (copies.exists(c)) begin
                copies[c]++;
            end else begin
                copies[c] = 1;
                first_index[c] = i;
            end
            if (c_low < 0 || c < c_low)
                c_low = c;
            if (c > c_high)
                c_high = c;
            if (copies[c] > 1)
                second_copies++;
            else if (c < highest)
                out_of_order++;
            if (c > highest)
                highest = c;
        end

        // Take as the last crossing at the old delay the one that leaves the fewest records off
        // their record time or flagged where no read was busy, and the fewest crossings without a
        // record. Its next crossing must reach the new record time between the write and 2 us
        // after the answer.
        for (longint b = c_low - 1; c_low >= 0 && b <= c_high; b++) begin
            real next_time = crossing_time[slot(b + 1)] + CROSSING_NS * real'(parity_even_latency) + parity_even_time +
                             delay_shift(new_delay);
            int  cost = 0;
            if (next_time < sent || next_time > answered + 2000.0)
                continue;
            for (int i = 0; i < count; i++) begin
                real deviation;
                if (crossing_of[i] < 0)
                    continue;
                deviation = delay_deviation(receiver.log_start[i], crossing_of[i],
                                            crossing_of[i] <= b ? old_delay : new_delay);
                cost += int'(deviation > 0.5 || deviation < -0.5);
                cost += int'(kind_of[i] == LOGGED_FLAGGED && !(decrease && crossing_of[i] > b + 1 && crossing_of[i] <= b + 8));
            end
            for (longint c = c_low; c <= c_high; c++)
                cost += int'(!copies.exists(c) && !(decrease && c == b + 1));
            if (best_cost < 0 || cost < best_cost) begin
                best_cost = cost;
                last_old = b;
            end
        end

        // count the missing crossings and the skipped event start
        for (longint c = c_low; best_cost >= 0 && c <= c_high; c++) begin
            if (copies.exists(c))
                continue;
            if (decrease && c == last_old + 1) begin
                skipped = c;
                continue;
            end
            missing++;
            if (first_missing < 0)
                first_missing = c;
            if (missing <= 4)
                $display("  WRONG %s: crossing %0d (BCN %0d) has no record", what, c, bcn_of(c));
        end

        // time every record and show the log around the change
        for (int i = 0; i < count; i++) begin
            real    deviation = 0.0;
            bit     old_side = 1'b1;
            string  note = "";
            longint c = crossing_of[i];
            real    interval = i > 0 ? receiver.log_start[i] - receiver.log_start[i - 1] : CROSSING_NS;

            if (interval > CROSSING_NS + 0.5 || interval < CROSSING_NS - 0.5)
                intervals = {intervals, $sformatf(" %0.3f", interval)};
            if (c >= 0 && best_cost >= 0) begin
                old_side = c <= last_old;
                deviation = delay_deviation(receiver.log_start[i], c, old_side ? old_delay : new_delay);
                if (old_side) begin
                    if (old_records == 0 || deviation < old_low)
                        old_low = deviation;
                    if (old_records == 0 || deviation > old_high)
                        old_high = deviation;
                    old_records++;
                end else begin
                    if (new_records == 0 || deviation < new_low)
                        new_low = deviation;
                    if (new_records == 0 || deviation > new_high)
                        new_high = deviation;
                    new_records++;
                    if (first_new < 0.0 && deviation <= 0.5 && deviation >= -0.5)
                        first_new = receiver.log_start[i];
                end
            end

            // name the faults
            if (kind_of[i] == LOGGED_CLOCK)
                note = $sformatf("clock lane %b", receiver.log_clock[i]);
            else if (kind_of[i] == LOGGED_FILLER)
                note = "filler record while the core runs";
            else if (kind_of[i] == LOGGED_UNKNOWN)
                note = "matches no recent crossing";
            if (c >= 0 && first_index[c] != i)
                note = "second copy";
            if (kind_of[i] == LOGGED_FLAGGED && best_cost >= 0 && !(flagged_allowed && c > last_old + 1 && c <= last_old + 8)) begin
                flagged_outside++;
                note = {note, note == "" ? "" : ", ", "flagged where no read was busy"};
            end
            if (c >= 0 && best_cost >= 0 && (deviation > 0.5 || deviation < -0.5)) begin
                timing_faults++;
                note = {note, note == "" ? "" : ", ", $sformatf("%0.3f ns off the record time of READ_DELAY %0d", deviation,
                                                               old_side ? old_delay : new_delay)};
            end

            // show the records from three crossings before the change, and every fault
            if (!showing && best_cost >= 0 && c > last_old - 3)
                showing = 1'b1;
            if ((showing && shown < 14) || note != "") begin
                shown++;
                $display("  %s %s: %0.3f ns, offset %0.3f ns, %0.3f ns after the start before, %0s, %h%0s",
                         note == "" ? "    " : "WRONG", what, receiver.log_start[i], offset_of[i], interval,
                         c < 0 ? (kind_of[i] == LOGGED_FILLER ? "filler" : "no crossing") :
                         $sformatf("%0s crossing %0d", kind_of[i] == LOGGED_FLAGGED ? "flagged" : "good", c),
                         receiver.log_record[i], note == "" ? "" : {", ", note});
            end
        end

        require(count > 0 && unmatched == 0 && ambiguous == 0,
                $sformatf("%s: %0d record starts from %0.3f to %0.3f ns, %0d good, %0d flagged, %0d filler records, %0d match no recent crossing and %0d more than one",
                          what, count, count > 0 ? receiver.log_start[0] : 0.0, count > 0 ? receiver.log_start[count - 1] : 0.0,
                          count - flagged - fillers - unmatched, flagged, fillers, unmatched, ambiguous));
        require(fillers == 0, fillers == 0 ?
                $sformatf("%s: no filler record among %0d record starts", what, count) :
                $sformatf("%s: %0d filler records while the core runs, the first at %0.3f ns, expected none", what, fillers,
                          first_filler));
        require(second_copies == 0 && out_of_order == 0,
                $sformatf("%s: crossings %0d to %0d, %0d of them sent a second time and %0d records out of crossing order, expected none",
                          what, c_low, c_high, second_copies, out_of_order));
        require(best_cost >= 0 && first_new >= 0.0,
                best_cost >= 0 && first_new >= 0.0 ?
                $sformatf("%s: crossing %0d (BCN %0d) is the last at READ_DELAY %0d, the first record at %0d starts %0.3f ns %0s the answer to the write",
                          what, last_old, bcn_of(last_old), old_delay, new_delay,
                          first_new > answered ? first_new - answered : answered - first_new,
                          first_new > answered ? "after" : "before") :
                $sformatf("%s: no crossing from %0d to %0d reaches the record time of READ_DELAY %0d between the write at %0.3f ns and 2 us after its answer at %0.3f ns",
                          what, c_low, c_high, new_delay, sent, answered));
        require(best_cost >= 0 && missing == 0,
                $sformatf("%s: %0d crossings from %0d to %0d without a record%0s, expected none%0s", what, missing,
                          c_low, c_high, missing > 0 ? $sformatf(" (first %0d)", first_missing) : "",
                          skipped >= 0 ? $sformatf(", crossing %0d skipped after the last at the old read delay", skipped) :
                          decrease ? ", no crossing skipped" : ""));
        require(best_cost >= 0 && flagged_outside == 0 && (!decrease || last_old + 8 <= graced_to), flagged_allowed ?
                $sformatf("%s: %0d flagged records, %0d of them outside crossings %0d to %0d, expected none, flagged records allowed by the receiver to crossing %0d",
                          what, flagged, flagged_outside, last_old + 2, last_old + 8, graced_to) :
                $sformatf("%s: %0d flagged records, expected none", what, flagged));
        require(best_cost >= 0 && timing_faults == 0,
                $sformatf("%s: %0d of %0d records more than 0.5 ns off their record time, %0d to crossing %0d at READ_DELAY %0d from %0.3f to %0.3f ns off, %0d after it at %0d from %0.3f to %0.3f ns off",
                          what, timing_faults, old_records + new_records, old_records, last_old, old_delay, old_low, old_high,
                          new_records, new_delay, new_low, new_high));
        $display("  %0.3f ns: %s: intervals between record starts 25.000 ns except%0s", $realtime, what,
                 intervals == "" ? " none" : intervals);
    endtask

    // READ_DELAY 20, 21, 22, 21 and 20 with all eight nodes sending good frames
    task automatic case_read_delay_parity();
        logic [31:0] control;
        logic [7:0]  status;
        real         record_time;
        int          good_before;
        int          wrong_before;
        int          delays [5] = '{20, 21, 22, 21, 20};
        int          expected_delay;

        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        host_open();
        wait_table_loaded();
        while (crossing < global_grace_until)
            @(crossing);
        wait_crossings(200);
        host_read(24'h004000, control, status);
        expected_delay = planted("parity_start") ? 21 : 20;
        require(status == 8'd0 && int'(control[7:0]) == expected_delay,
                $sformatf("CONTROL read as %h with status %0d, READ_DELAY %0d, expected %0d", control, status, control[7:0],
                          expected_delay));

        // learn the even record time from good records
        good_before = records_good;
        wrong_before = records_wrong;
        learn_record_time("at READ_DELAY 20");
        record_time = lane_offset;
        parity_even_time = lane_offset;
        parity_even_latency = record_latency;
        require(records_good - good_before >= (planted("parity_start") ? 1000 : 90) && records_wrong == wrong_before,
                $sformatf("%0d good records and %0d wrong while learning, records follow their crossing by %0d crossings",
                          records_good - good_before, records_wrong - wrong_before, record_latency));

        for (int step = 1; step < 5; step++)
            parity_change(control, delays[step - 1], delays[step]);

        // check the records back at READ_DELAY 20
        wait_crossings(100);
        good_before = records_good;
        wrong_before = records_wrong;
        learn_record_time("back at READ_DELAY 20");
        require(records_good - good_before >= 90 && records_wrong == wrong_before &&
                record_latency == parity_even_latency + int'(planted("parity_end")),
                $sformatf("%0d good records and %0d wrong back at READ_DELAY 20, %0d crossings after their crossing, %0d before",
                          records_good - good_before, records_wrong - wrong_before, record_latency, parity_even_latency));
        if (planted("parity_end"))
            record_time += 1.0;
        require(offset_difference(lane_offset, record_time) < 0.1 && offset_difference(lane_offset, record_time) > -0.1,
                $sformatf("record time %0.3f ns back at READ_DELAY 20, %0.3f ns before the writes", lane_offset, record_time));
        host_check_read(24'h004000, control ^ 32'(planted("parity_end")), "CONTROL read back as before the writes");
    endtask
`endif
