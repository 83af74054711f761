// Host on the RGMII port

    import "DPI-C" function int model_readout_datagram(input int unsigned event_counter, input int restart_count,
                                                       input int flags, input int bcn, input int orbit,
                                                       input bit [511:0] frame, input bit [191:0] record,
                                                       output bit [31:0] words_out[26]);

    localparam logic [47:0] BOARD_MAC = 48'h0200_4D52_0001;
    localparam logic [31:0] BOARD_IP  = 32'hC0A8_010A;
    localparam logic [47:0] HOST_MAC  = 48'h0250_5600_0010;
    localparam logic [31:0] HOST_IP   = 32'hC0A8_0101;
    localparam logic [15:0] HOST_PORT = 16'hC350;
    localparam logic [47:0] DAQ_MAC   = 48'h0250_5600_0020;
    localparam logic [31:0] DAQ_IP    = 32'hC0A8_0102;
    localparam logic [15:0] DAQ_PORT  = 16'hC351;

    // Shorten the start-up hold from 10 ms to 20 us. The top level has no parameter
    // for it, so the hold counter is moved to two cycles before its end. A case may
    // set another length for the releases that follow.
    real startup_ns = 20000.0;

    // Apply the force half a cycle after a clock edge. The netlist copies the count into
    // the counter flops, and a copy made in the time step of an edge is overwritten by
    // their own update.
    always @(negedge dut.rst_eth) begin
        #(startup_ns);
        @(negedge dut.clk_eth);
        if (dut.ethernet.restarting === 1'b1 && dut.rst_eth === 1'b0) begin
            force dut.ethernet.startup_count = 21'(1_250_000 - 2);
            #1;
            release dut.ethernet.startup_count;
        end
    end

    rgmii_host host (.rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd), .txc(rgmii_txc),
                     .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));

    // Sort the board's frames: register replies to the host, readout datagrams to
    // the checker. Anything else is an error.
    byte unsigned reply_bytes [32][1600];
    int           reply_length [32];
    int           replies_received = 0;
    int           replies_taken = 0;
    int           host_errors = 0;
    int           arp_replies = 0;
    bytes_t       arp_reply;

    function automatic void host_error(input string what);
        host_errors++;
        if (host_errors <= 20)
            $display("  WRONG host: %s at %0.3f ns", what, $realtime);
    endfunction

    // An Ethernet reset cuts the frame that the board is sending, which then ends without
    // its FCS. Such a frame is dropped as a receiving port would drop it.
    real eth_reset_time = -1.0e9;
    int  frames_cut = 0;

    always @(posedge dut.rst_eth)
        eth_reset_time = $realtime;

    function automatic bit fcs_ok(input bytes_t frame);
        bytes_t body;
        logic [31:0] fcs;
        if (frame.size() < 64)
            return 1'b0;
        for (int i = 0; i < frame.size() - 4; i++)
            body.push_back(frame[i]);
        fcs = crc32(body);
        for (int i = 0; i < 4; i++)
            if (frame[frame.size() - 4 + i] != fcs[8*i +: 8])
                return 1'b0;
        return 1'b1;
    endfunction

    initial begin
        forever begin
            bytes_t frame;
            bytes_t payload;
            bit preamble_ok;
            host.receive_frame(frame, preamble_ok, 1.0e9);
            if (frame.size() == 0)
                continue;
            payload = udp_payload(frame);
            if (!fcs_ok(frame) && $realtime - eth_reset_time < 1000.0) begin
                frames_cut++;
                $display("  %0.3f ns: frame of %0d bytes cut by the Ethernet reset, dropped", $realtime, frame.size());
            end else if (!preamble_ok)
                host_error("frame without a correct preamble");
            else if (get(frame, 12, 2) == 64'h0806) begin
                arp_replies++;
                arp_reply = frame;
            end
            else if (payload.size() > 0 && get(frame, 34, 2) == 64'h4D52) begin
                if (frame != udp_frame(HOST_MAC, BOARD_MAC, BOARD_IP, HOST_IP, 16'h4D52, HOST_PORT, payload, 1'b0))
                    host_error($sformatf("register reply with wrong headers %s", show(frame)));
                foreach (payload[i])
                    reply_bytes[replies_received % 32][i] = payload[i];
                reply_length[replies_received % 32] = payload.size();
                replies_received++;
            end else if (payload.size() > 0 && get(frame, 34, 2) == 64'h4D45)
                check_datagram(frame, payload);
            else if (echo_reply_taken(frame))
                ;
            else
                host_error($sformatf("unexpected frame %s", show(frame)));
        end
    end

    // Register protocol, following the host rules
    logic [15:0] host_session = 16'd0;
    logic [15:0] host_sequence = 16'd0;
    logic [15:0] host_open_sequence = 16'd0;
    int          host_starts = 0;
    int          replies_ignored = 0;
    real         reply_timeout_ns = 100000.0;

    task automatic serve_send(input bytes_t payload);

        host.send_frame(udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, 16'h4D52, payload, 1'b0));
    endtask

    task automatic serve_next_reply(output bytes_t payload, input real timeout_ns);

        real start = $realtime;
        payload = {};
        while (replies_taken == replies_received && $realtime - start < timeout_ns)
            #8;
        if (replies_taken == replies_received)
            return;
        for (int i = 0; i < reply_length[replies_taken % 32]; i++)
            payload.push_back(reply_bytes[replies_taken % 32][i]);
        replies_taken++;
    endtask

    // Drop replies that nobody waits for any more
    task automatic host_flush_replies();
        replies_ignored += replies_received - replies_taken;
        replies_taken = replies_received;
    endtask

    // Open a session. The OPEN sequence comes from a free-running counter, here in
    // microseconds because a run is shorter than a few milliseconds.
    task automatic serve_open();
        bytes_t reply;
        for (int attempt = 0; attempt < 20; attempt++) begin
            real sent;
            host_open_sequence = 16'(longint'($realtime / 1000.0));
            serve_send(register_header(8'h01, 16'h0, host_open_sequence));
            sent = $realtime;
            while ($realtime - sent < reply_timeout_ns) begin
                serve_next_reply(reply, reply_timeout_ns - ($realtime - sent));
                if (reply.size() == 0)
                    break;
                if (get(reply, 6, 2) != 64'(host_open_sequence)) begin
                    replies_ignored++;
                    continue;
                end
                if (get(reply, 0, 4) == 64'h4D52_0181 && reply.size() == 8) begin
                    host_session = 16'(get(reply, 4, 2));
                    host_sequence = 16'd0;
                    $display("  %0.3f ns: host opened session %0d", $realtime, host_session);
                    return;
                end
                if (reply == reject_payload(16'h0, host_open_sequence, 8'd3)) begin
                    $display("  %0.3f ns: OPEN rejected as restarting", $realtime);
                    #5000;
                    break;
                end
                host_error($sformatf("unexpected reply to OPEN %s", show(reply)));
            end
        end
        host_error("no session opened after 20 attempts");
    endtask

    task automatic host_restart();

        host_starts++;
        host_flush_replies();
        $display("  %0.3f ns: host restarts", $realtime);
        #2000;
        host_open();
    endtask

    // One request: resend after a time-out, open a new session on a stale
    // reject. Returns the reply payload.
    task automatic serve_transact(input logic [63:0] operations [$], output logic [71:0] answers [$],
                                  output bytes_t reply);
        answers = {};
        for (int attempt = 0; attempt < 5; attempt++) begin
            real sent;
            serve_send(request_payload(host_session, host_sequence, operations));
            sent = $realtime;
            while ($realtime - sent < reply_timeout_ns) begin
                serve_next_reply(reply, reply_timeout_ns - ($realtime - sent));
                if (reply.size() == 0)
                    break;
                if (get(reply, 4, 4) != {32'h0, host_session, host_sequence}) begin
                    replies_ignored++;
                    continue;
                end
                if (get(reply, 0, 4) == 64'h4D52_0182) begin
                    int count = int'(get(reply, 8, 2));
                    if (reply.size() != 10 + 12 * count || count != operations.size())
                        host_error($sformatf("RESPONSE of wrong length %s", show(reply)));
                    for (int i = 0; i < count; i++) begin
                        logic [63:0] status = get(reply, 18 + 12 * i, 1);
                        answers.push_back({get(reply, 10 + 12 * i, 8), status[7:0]});
                    end
                    host_sequence++;
                    return;
                end
                if (reply == reject_payload(host_session, host_sequence, 8'd2)) begin
                    $display("  %0.3f ns: session %0d rejected as stale, opening a new one", $realtime,
                             host_session);
                    serve_open();
                    attempt = -1;
                    break;
                end
                host_error($sformatf("unexpected reply %s to session %0d sequence %0d", show(reply), host_session,
                                     host_sequence));
                return;
            end
            if (attempt >= 0)
                $display("  %0.3f ns: no reply to sequence %0d, resending", $realtime, host_sequence);
        end
        host_error($sformatf("no reply to session %0d sequence %0d", host_session, host_sequence));
    endtask

    // Every exchange with the board runs in one process, so the long tasks above
    // are expanded once and not at every call.
    typedef enum int { JOB_FRAME, JOB_SEND, JOB_REPLY, JOB_OPEN, JOB_TRANSACT } job_t;

    job_t        job_kind;
    bit          job_pending = 1'b0;
    int          job_tickets = 0;
    int          job_serving = 0;
    bytes_t      job_payload;
    real         job_timeout;
    logic [63:0] job_operations [$];
    logic [71:0] job_answers [$];

    // Wait with a level test. In the netlist build an edge wait here missed the first job,
    // which then waited for the server forever.
    initial forever begin
        wait (job_pending);
        case (job_kind)
            JOB_FRAME: host.send_frame(job_payload);
            JOB_SEND: serve_send(job_payload);
            JOB_REPLY: serve_next_reply(job_payload, job_timeout);
            JOB_OPEN: serve_open();
            default: serve_transact(job_operations, job_answers, job_payload);
        endcase
        job_pending = 1'b0;
    end

    // Cases and the layout settings can ask at the same time, so the arguments of a job
    // are placed only once its turn has come.
    task automatic run_job(input job_t kind, input bytes_t payload, input real timeout_ns,
                           input logic [63:0] operations [$]);
        int ticket = job_tickets++;

        // Wait on the two variables alone, because a wait on the ticket would give every call
        // site a trigger of its own, which the simulator evaluates at every time step
        while (job_serving != ticket || job_pending)
            @(job_serving or job_pending);
        job_kind = kind;
        job_payload = payload;
        job_timeout = timeout_ns;
        job_operations = operations;
        job_pending = 1'b1;
        wait (!job_pending);
        job_serving++;
    endtask

    bytes_t      no_payload;
    logic [63:0] no_operations [$];

    task automatic host_send_frame(input bytes_t frame);
        run_job(JOB_FRAME, frame, 0.0, no_operations);
    endtask

    task automatic host_send(input bytes_t payload);
        run_job(JOB_SEND, payload, 0.0, no_operations);
    endtask

    task automatic host_next_reply(output bytes_t payload, input real timeout_ns);
        run_job(JOB_REPLY, no_payload, timeout_ns, no_operations);
        payload = job_payload;
    endtask

    task automatic host_open();
        run_job(JOB_OPEN, no_payload, 0.0, no_operations);
    endtask

    task automatic host_transact(input logic [63:0] operations [$], output logic [71:0] answers [$],
                                 output bytes_t reply);
        run_job(JOB_TRANSACT, no_payload, 0.0, operations);
        answers = job_answers;
        reply = job_payload;
    endtask

    // Execute operations and compare every answer
    task automatic host_expect(input logic [63:0] operations [$], input logic [71:0] expected [$],
                               input string what);
        logic [71:0] answers [$];
        bytes_t reply;
        bit same;
        host_transact(operations, answers, reply);
        same = answers.size() == expected.size();
        foreach (expected[i])
            if (same && answers[i] !== expected[i])
                same = 1'b0;
        if (same) begin
            $display("  %0.3f ns: %s, %0d operations as expected", $realtime, what, expected.size());
            return;
        end
        host_error(what);
        foreach (expected[i])
            if (i >= answers.size() || answers[i] !== expected[i])
                $display("    operation %0d: expected %h, got %h", i, expected[i],
                         i < answers.size() ? answers[i] : 72'h0);
    endtask

    // Single accesses
    task automatic host_write(input logic [23:0] address, input logic [31:0] data, input string what);
        host_expect({write_op(address, data)}, {answer(write_op(address, data), 8'd0)}, what);
    endtask

    task automatic host_read(input logic [23:0] address, output logic [31:0] data, output logic [7:0] status);

        logic [71:0] answers [$];
        bytes_t reply;
        host_transact({read_op(address)}, answers, reply);
        data = answers.size() == 1 ? answers[0][39:8] : 32'hX;
        status = answers.size() == 1 ? answers[0][7:0] : 8'hFF;
    endtask

    task automatic host_check_read(input logic [23:0] address, input logic [31:0] expected, input string what);

        host_expect({read_op(address)}, {answer(read_op(address) | 64'(expected), 8'd0)}, what);
    endtask

    task automatic host_readout_enable();

        host_expect({write_op(24'h000006, 32'(DAQ_MAC[47:32])), write_op(24'h000007, DAQ_MAC[31:0]),
                      write_op(24'h000008, DAQ_IP), write_op(24'h000009, 32'(DAQ_PORT)),
                      write_op(24'h00000A, 32'h1)},
                    {answer(write_op(24'h000006, 32'(DAQ_MAC[47:32])), 8'd0),
                      answer(write_op(24'h000007, DAQ_MAC[31:0]), 8'd0),
                      answer(write_op(24'h000008, DAQ_IP), 8'd0),
                      answer(write_op(24'h000009, 32'(DAQ_PORT)), 8'd0),
                      answer(write_op(24'h00000A, 32'h1), 8'd0)},
                    "readout destination set and enabled");
    endtask

    // Readout datagrams. Event numbers run on from 0 within a restart count, and
    // every datagram is compared byte for byte with the model's datagram of the
    // accepted crossing.
    int     accept_latency = 160;
    int     ro_restart = -1;
    longint ro_event = -1;
    int     ro_orbit_offset = 0;
    bit     ro_orbit_known = 1'b0;
    int     ro_datagrams = 0;
    int     ro_good = 0;
    int     ro_flagged = 0;
    int     ro_no_data = 0;
    int     ro_errors = 0;
    int     ro_restarts_seen = 0;
    int     ro_accepts_lost = 0;
    int     ro_start_gaps = 0;
    bit     ro_no_data_allowed = 1'b0;

    // Exceptions that a reset case allows: event numbers skipped across an Ethernet reset,
    // the orbit learned again from the first crossing with a valid BCN after a bunch
    // reset, and the record taken from the model for a crossing that a link reset kept
    // off the lanes
    bit     ro_gap_allowed = 1'b0;
    int     ro_gaps = 0;
    longint ro_orbit_from = -1;
    longint ro_orbit_lost_from = -1;
    int     ro_orbit_unchecked = 0;
    bit     ro_record_from_model = 1'b0;
    int     ro_model_records = 0;

    // record layout of every datagram with data, in arrival order
    longint ro_layout_crossing [$];
    bit     ro_layout_bit [$];
    int     ro_no_data_layout2 = 0;

    // A planted fault in the layout checks, to see each of them fail once
    // (+plant=layout_receiver, layout_mask, layout_flags, layout_order, layout_window,
    // layout_compare)
    function automatic bit planted_layout(input string name);
        string value;
        return $value$plusargs("plant=%s", value) && value == {"layout_", name};
    endfunction

    function automatic void ro_error(input string what);
        ro_errors++;
        if (ro_errors <= 10)
            $display("  WRONG datagram at %0.3f ns: %s", $realtime, what);
    endfunction

    function automatic int machine_orbit(input longint c);
        longint from = (orbit_moved_at >= 0 && c >= orbit_moved_at) ? orbit_moved_bcr : longint'(bcr_crossing);
        longint difference = c - from;
        return int'(difference >= 0 ? difference / ORBIT : (difference - ORBIT + 1) / ORBIT);
    endfunction

    function automatic void check_datagram(input bytes_t frame, input bytes_t payload);
        int unsigned event_number;
        int restart;
        int flags;
        int bcn;
        int orbit;
        longint c = -1;
        bit [31:0] words [26];
        bit [511:0] board_frame;
        bit [191:0] record;
        bit layout_bit;
        bytes_t expected;

        ro_datagrams++;
        if (payload.size() != 104 || get(payload, 0, 4) != 64'h4D45_0110) begin
            ro_error($sformatf("payload of %0d bytes %s", payload.size(), show(payload)));
            return;
        end
        event_number = int'(get(payload, 4, 4));
        restart = int'(get(payload, 8, 2));
        flags = int'(get(payload, 10, 2));
        bcn = int'(get(payload, 12, 2));
        orbit = int'(get(payload, 14, 2));

        // event counter
        if (restart != ro_restart) begin
            if (ro_restart >= 0 && ((restart - ro_restart) & 16'hFFFF) >= 16'h8000)
                ro_error($sformatf("restart count %0d after %0d", restart, ro_restart));
            if (ro_restart >= 0)
                ro_restarts_seen++;
            if (event_number != 0)
                ro_start_gaps++;
            ro_restart = restart;
            ro_orbit_known = 1'b0;
        end else if (event_number == 0 && ro_event >= 0) begin
            ro_error($sformatf("event 0 after event %0d under restart count %0d, a new core run with the count of the run before",
                               ro_event, restart));
        end else if (ro_gap_allowed && longint'(event_number) > ro_event + 1) begin
            ro_gaps++;
            ro_gap_allowed = 1'b0;
            $display("  %0.3f ns: events %0d to %0d of restart %0d lost with the Ethernet reset", $realtime, ro_event + 1,
                     event_number - 1, restart);
        end else if (longint'(event_number) != ro_event + 1) begin
            ro_error($sformatf("event %0d follows event %0d in restart %0d", event_number, ro_event, restart));
        end
        ro_event = event_number;

        // find the accept that names this crossing
        while (accept_sampled.size() > 0) begin
            longint named = accept_sampled.pop_front() - accept_latency;
            if (bcn_of(named) == bcn) begin
                c = named;
                break;
            end
            ro_accepts_lost++;
        end
        if (c < 0) begin
            ro_error($sformatf("event %0d names BCN %0d, which no accept named", event_number, bcn));
            return;
        end

        // An accept within four crossings of the bunch reset may be named before or after it
        if (ro_orbit_from >= 0 && c >= ro_orbit_from) begin
            ro_orbit_known = 1'b0;
            ro_orbit_from = -1;
        end
        if (ro_orbit_from >= 0 && c >= ro_orbit_lost_from + 4) begin
            if (!flags[0])
                ro_error($sformatf("event %0d for crossing %0d carries data before the BCN is valid", event_number, c));
        end else if (ro_orbit_from >= 0 && c >= ro_orbit_lost_from - 4) begin
            ro_orbit_unchecked++;
        end else if (!ro_orbit_known) begin
            ro_orbit_offset = orbit - machine_orbit(c);
            ro_orbit_known = 1'b1;
        end else if (((orbit - machine_orbit(c) - ro_orbit_offset) & 16'hFFFF) != 0)
            ro_error($sformatf("event %0d has orbit %0d for crossing %0d", event_number, orbit, c));

        board_frame = '0;
        record = '0;
        if (flags[0]) begin
            ro_no_data++;
            if (!ro_no_data_allowed && c > global_grace_until)
                ro_error($sformatf("event %0d for crossing %0d flagged no data outside a restart", event_number, c));
        end else begin
            if (!link_record_valid[slot(c)] && ro_record_from_model && sent_valid[slot(c)]) begin
                int version;
                bit ambiguous;
                int candidates [$];
                bit [191:0] busy_record;
                link_record[slot(c)] = '0;
                settings_between(c, c, candidates);
                foreach (candidates[i])
                    for (int busy = 0; busy < 2; busy++) begin
                        if (sent_kind[slot(c)] == FRAME_GOOD)
                            model_expected(c, busy, candidates[i], busy_record, version, ambiguous);
                        else
                            model_record_empty_layout(bcn_of(c), 0, busy, settings_layout[candidates[i]], busy_record);
                        if (get(payload, 80, 4) == 64'(busy_record[31:0]) &&
                            get(payload, 100, 4) == 64'(busy_record[191:160])) begin
                            link_record[slot(c)] = busy_record;
                            link_record_layout[slot(c)] = settings_layout[candidates[i]];
                        end
                    end
                link_record_valid[slot(c)] = 1'b1;
                ro_model_records++;
            end
            if (!link_record_valid[slot(c)]) begin
                ro_error($sformatf("event %0d for crossing %0d, whose link record was not received", event_number, c));
                return;
            end
            record = link_record[slot(c)];
            board_frame = sent_frame[slot(c)];
            if (record[180])
                ro_flagged++;
            else
                ro_good++;
        end
        // Bit 3 gives the layout of the record. A datagram without data has no record,
        // so its bit 3 is taken as sent and only counted.
        if (flags[0]) begin
            ro_no_data_layout2 += flags[3];
            flags = flags[3] ? 9 : 1;
        end else begin
            layout_bit = link_record_layout[slot(c)] == 2;
            flags = {28'd0, layout_bit ^ planted_layout("flags"), record[183], record[180], 1'b0};
            ro_layout_crossing.push_back(c);
            ro_layout_bit.push_back(layout_bit);
        end
        void'(model_readout_datagram(event_number, restart, flags, bcn, orbit, board_frame, record, words));
        foreach (words[w])
            put(expected, 64'(words[w]), 4);
        if (flags[0] == 0 && record[180] && payload != expected) begin
            // a flagged frame may also be read as zero
            expected = {};
            void'(model_readout_datagram(event_number, restart, flags, bcn, orbit, '0, record, words));
            foreach (words[w])
                put(expected, 64'(words[w]), 4);
        end
        if (frame != udp_frame(DAQ_MAC, BOARD_MAC, BOARD_IP, DAQ_IP, 16'h4D45, DAQ_PORT, expected, 1'b0)) begin
            ro_error($sformatf("event %0d, crossing %0d, BCN %0d differs from the model\n    got      %s\n    expected %s",
                               event_number, c, bcn, show(payload), show(expected)));
        end
    endfunction
