// Record layout cases

    localparam logic [23:0] RECORD_LAYOUT = 24'h002042;
    localparam logic [23:0] FORWARD_ETA = 24'h002043;

    // layout and mask held in the board's master copies
    int        master_layout = 1;
    bit [31:0] master_eta = FORWARD_ETA_RESET;

    // layout and mask asked for by the plusargs
    int        layout_wanted = 1;
    bit [31:0] forward_eta_wanted = FORWARD_ETA_RESET;
    bit        settings_wanted = 1'b0;
    bit        settings_applying = 1'b0;
    bit        compare_wanted = 1'b0;

    initial begin
        if ($value$plusargs("layout=%d", layout_wanted))
            settings_wanted = 1'b1;
        if ($value$plusargs("forward_eta=%h", forward_eta_wanted))
            settings_wanted = 1'b1;
        compare_wanted = $test$plusargs("compare_layout");
    end

    // A board reset returns the master copies, the core and the link to layout 1
    always @(negedge board_reset_n)
        if (crossing > 0) begin
            settings_board_reset(crossing);
            receiver.layout = 1;
            master_layout = 1;
            master_eta = FORWARD_ETA_RESET;
        end

    // Write one record setting register. Records from 24 crossings before the request to
    // the answer may use the old or the new setting.
    task automatic write_setting(input logic [23:0] address, input logic [31:0] data, input int layout,
                                 input bit [31:0] mask, input string what);
        int errors_before = host_errors;
        longint requested_at = crossing;
        int s = settings_open(layout, planted_layout("mask") ? mask ^ 32'h00FF_FF00 : mask, requested_at - 24);
        if (planted_layout("window"))
            settings_last[s] = requested_at;
        host_write(address, data, what);
        if (host_errors != errors_before) begin
            $display("  FAIL record setting %0d not answered with status 0, its window left open", s);
            return;
        end
        if (!planted_layout("window"))
            settings_last[s] = crossing;
        settings_order_planted = planted_layout("order");
        master_layout = layout;
        master_eta = mask;
        $display("  %0.3f ns: record setting %0d (layout %0d, FORWARD_ETA %h) takes effect between crossings %0d and %0d",
                 $realtime, s, layout, mask, settings_first[s], settings_last[s]);
    endtask

    // Write RECORD_LAYOUT, then FORWARD_ETA, each answered with status 0
    task automatic tb_set_record_settings(input int layout, input logic [31:0] forward_eta);
        if (!planted_layout("receiver"))
            receiver.layout = layout;
        write_setting(RECORD_LAYOUT, layout == 2 ? 32'd1 : 32'd0, layout, settings_mask[settings_count - 1],
                      $sformatf("RECORD_LAYOUT set to layout %0d", layout));
        write_setting(FORWARD_ETA, forward_eta, layout, forward_eta, $sformatf("FORWARD_ETA set to %h", forward_eta));
    endtask

    // Put the board in the layout and mask of the plusargs
    task automatic apply_wanted_settings();
        settings_applying = 1'b1;
        host_open();
        wait_table_loaded();
        tb_set_record_settings(layout_wanted, forward_eta_wanted);
        $display("  %0.3f ns: layout %0d and FORWARD_ETA %h in force from crossing %0d, grace window to crossing %0d",
                 $realtime, layout_wanted, forward_eta_wanted, settings_last[settings_count - 1], global_grace_until);

        // measure the latency in the new layout only
        if (compare_wanted) begin
            while (crossing < settings_last[settings_count - 1] + 64)
                @(crossing);
            clear_latency();
        end
        settings_applying = 1'b0;
    endtask

    // Write the settings again whenever a board reset has cleared them
    task automatic keep_wanted_settings();
        if (!settings_wanted || settings_applying)
            return;
        if (master_layout == layout_wanted && master_eta == forward_eta_wanted)
            return;
        settings_applying = 1'b1;
        fork
            apply_wanted_settings();
        join_none
    endtask

    // Measure every node again in the other layout. A layout change never moves a
    // record, so the latency must be the same to the picosecond.
    task automatic compare_layouts();
        real first_min [8];
        real first_max [8];
        int first_layout;
        int first_record_latency;

        while (settings_applying)
            @(crossing);
        first_layout = settings_layout[settings_count - 1];
        first_record_latency = record_latency;
        for (int n = 0; n < 8; n++) begin
            first_min[n] = latency_min[n] + (planted_layout("compare") ? 1.0 : 0.0);
            first_max[n] = latency_max[n];
            if (latency_count[n] == 0) begin
                $display("  FAIL node %0d has no latency in layout %0d", n, first_layout);
                failures++;
            end
        end
        $display("  %0.3f ns: latency measured in layout %0d, changing to layout %0d", $realtime, first_layout,
                 3 - first_layout);

        tb_set_record_settings(3 - first_layout, forward_eta_wanted);
        while (crossing < settings_last[settings_count - 1] + 64)
            @(crossing);
        clear_latency();
        wait_crossings(crossings);

        if (record_latency != first_record_latency) begin
            $display("  FAIL records follow their crossing by %0d crossings in layout %0d, %0d in layout %0d",
                     record_latency, 3 - first_layout, first_record_latency, first_layout);
            failures++;
        end
        for (int n = 0; n < 8; n++) begin
            $display("tb_top: node %0d latency layout %0d %0.0f to %0.0f ps, layout %0d %0.0f to %0.0f ps", n,
                     first_layout, first_min[n], first_max[n], 3 - first_layout, latency_min[n], latency_max[n]);
            if (latency_count[n] == 0 || latency_min[n] < first_min[n] - 0.5 || latency_min[n] > first_min[n] + 0.5 ||
                latency_max[n] < first_max[n] - 0.5 || latency_max[n] > first_max[n] + 0.5) begin
                $display("  FAIL node %0d latency differs between the layouts", n);
                failures++;
            end
        end
    endtask

    // Layout and mask changed several times in mid-run, with accepts, so that the
    // datagrams show where each change took effect
    task automatic case_layout_change();
        int        layouts [8] = '{2, 2, 1, 2, 2, 1, 2, 2};
        bit [31:0] masks [8];
        int        first_setting;
        int        changes [$];
        longint    last_old [$];
        longint    first_new [$];

        masks = '{FORWARD_ETA_RESET, $urandom(), $urandom(), 32'h0000_0000, 32'hFFFF_FFFF, $urandom(),
                  32'h0F0F_0F0F, FORWARD_ETA_RESET};
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        set_error_rate(2);
        small_energies = 1'b1;
        clocks.rule_accepts = 1'b1;
        clocks.rule_mean_gap = 80.0;
        host_open();
        host_readout_enable();
        wait_table_loaded();
        while (crossing < global_grace_until)
            @(crossing);
        clocks.accepts_enabled = 1'b1;
        wait_crossings(500);

        first_setting = settings_count;
        for (int k = 0; k < 8; k++) begin
            if (k == 5) begin
                // bits 31:1 of RECORD_LAYOUT are ignored on write and read as 0
                if (!planted_layout("receiver"))
                    receiver.layout = 1;
                write_setting(RECORD_LAYOUT, 32'hFFFF_FFFE, 1, settings_mask[settings_count - 1],
                              "RECORD_LAYOUT written with bits 31:1 set, layout 1");
                write_setting(FORWARD_ETA, masks[k], 1, masks[k], $sformatf("FORWARD_ETA set to %h", masks[k]));
            end else begin
                tb_set_record_settings(layouts[k], masks[k]);
            end
            host_expect({read_op(RECORD_LAYOUT), read_op(FORWARD_ETA)},
                        {read_answer(RECORD_LAYOUT, layouts[k] == 2 ? 32'd1 : 32'd0), read_answer(FORWARD_ETA, masks[k])},
                        $sformatf("layout %0d and FORWARD_ETA %h read back", layouts[k], masks[k]));
            wait_crossings(600 + $urandom_range(400));
        end

        // drain the readout
        clocks.accepts_enabled = 1'b0;
        wait_crossings(2000);

        // every setting that changes the record must have been used
        for (int s = first_setting; s < settings_count; s++) begin
            bit visible = settings_layout[s] != settings_layout[s - 1] ||
                          (settings_layout[s] == 2 && settings_mask[s] != settings_mask[s - 1]);
            if (settings_layout[s] != settings_layout[s - 1])
                changes.push_back(s);
            if (!visible)
                $display("  setting %0d (layout %0d, FORWARD_ETA %h) changes no record", s, settings_layout[s],
                         settings_mask[s]);
            else
                require(settings_used_from[s] >= 0,
                        $sformatf("setting %0d (layout %0d, FORWARD_ETA %h) used from crossing %0d, written between crossings %0d and %0d",
                                  s, settings_layout[s], settings_mask[s], settings_used_from[s], settings_first[s],
                                  settings_last[s]));
        end

        // each layout change shows in the datagrams once, inside its window
        for (int i = 1; i < ro_layout_bit.size(); i++)
            if (ro_layout_bit[i] != ro_layout_bit[i - 1]) begin
                last_old.push_back(ro_layout_crossing[i - 1]);
                first_new.push_back(ro_layout_crossing[i]);
            end
        require(first_new.size() == changes.size(),
                $sformatf("datagram layout changes %0d times, the layout was changed %0d times", first_new.size(),
                          changes.size()));
        for (int i = 0; i < changes.size() && i < first_new.size(); i++)
            require(last_old[i] <= settings_last[changes[i]] && first_new[i] >= settings_first[changes[i]],
                    $sformatf("layout %0d from a datagram between crossings %0d and %0d, written between crossings %0d and %0d",
                              settings_layout[changes[i]], last_old[i], first_new[i], settings_first[changes[i]],
                              settings_last[changes[i]]));

        // a layout change never moves a record
        for (int n = 0; n < 8; n++)
            require(latency_count[n] > 0 && latency_max[n] - latency_min[n] < 0.5,
                    $sformatf("node %0d latency %0.0f to %0.0f ps over every change", n, latency_min[n],
                              latency_max[n]));
        require(overflows_forward > 0, $sformatf("%0d layout 2 records flag a saturated forward field alone", overflows_forward));
        $display("  %0d datagrams, %0d good, %0d flagged, %0d no data (%0d with bit 3), %0d wrong", ro_datagrams,
                 ro_good, ro_flagged, ro_no_data, ro_no_data_layout2, ro_errors);
        require(ro_good > 0, "datagrams received");
    endtask

    // The testbench-edge cases below force the bus copies of the RTL hierarchy
`ifndef NETLIST
    localparam logic [23:0] LINK_STATUS = 24'h00300A;

    // With +link_status_in_reset, read LINK_STATUS from the bus while the second core reset
    // of the case holds the core. The link keeps its copy of the layout and sends filler
    // records in it.
    int link_status_reads = 0;

    initial
        if ($test$plusargs("link_status_in_reset")) begin
            int rises = 0;
            while (rises < 2) begin
                @(posedge dut.rst_core);
                if (reset_case_domain == DOMAIN_CORE)
                    rises++;
            end
            link_status_during_reset();
        end

    task automatic link_status_during_reset();
        bit acked;
        logic [7:0] status;
        logic [31:0] data;
        real taken;
        bit [2:0] wanted = {master_layout == 2, 1'b0, 1'b1};

        // The first-cycle reads of the case take the link bus up to 200 ns after the rise
        #320;
        @(posedge dut.clk_eth);
        #0.05;
        bus_read(3, 12'h00A, acked, status, data, taken);
        link_status_reads++;
        require(dut.rst_core === 1'b1, $sformatf("core still held in reset after the LINK_STATUS read at %0.3f ns", taken));
        require(acked && status == 8'd0 && {data[2], data[0]} == {wanted[2], wanted[0]} && data[31:3] == '0,
                $sformatf("LINK_STATUS %h with the core in reset: layout copy %0d, sending filler records (status %0d)",
                          data, data[2] ? 2 : 1, status));
    endtask

    // Layout write cut by a core reset. DOMAIN_RESET bit 9 goes on unit 1's bus copy and the
    // RECORD_LAYOUT write on unit 2's copy, the write from `offset` Ethernet cycles after the
    // reset (or before it when negative), so that the reset meets the write before it is taken,
    // while it crosses into the core and after the core has applied it.
    int cut_outcomes [2][4];

    task automatic layout_cut_run(input int old_layout, input int offset);
        int new_layout = 3 - old_layout;
        int direction = old_layout - 1;
        longint written_at;
        int s_new;
        bit acked = 1'b0;
        logic [7:0] status = 8'hFF;
        logic [31:0] data;
        logic [31:0] master;
        logic [7:0] master_status;
        real taken_reset;
        real taken_write;
        real rise_time = -1.0;
        real answer_time = -1.0;
        real core_changed = -1.0;
        bit core_at_reset;
        bit core_at_write;
        bit master_new;
        string outcome;

        wait_crossings(20);
        @(posedge dut.clk_eth);
        #0.05;
        written_at = crossing;
        s_new = settings_open(new_layout, master_eta, written_at - 24);
        receiver.layout = new_layout;
        grace_domain(DOMAIN_CORE);
        fork
            begin
                fork
                    begin
                        @(dut.core_unit.layout);
                        core_changed = $realtime;
                    end
                    #5000;
                join_any
                disable fork;
            end
            begin
                if (offset < 0)
                    repeat (-offset) @(posedge dut.clk_eth);
                #0.05;
                bus_drive(1, 1'b1, 12'h004, 32'h200, 1'b0, taken_reset);
            end
            begin
                if (offset > 0)
                    repeat (offset) @(posedge dut.clk_eth);
                #0.05;
                core_at_write = dut.core_unit.layout;
                fork
                    bus_drive(2, 1'b1, 12'h042, new_layout == 2 ? 32'd1 : 32'd0, 1'b0, taken_write);
                    begin
                        bus_answer(2, acked, status, data);
                        answer_time = $realtime;
                    end
                join
            end
            begin
                @(posedge dut.rst_core);
                rise_time = $realtime;
                #0.01;
                core_at_reset = dut.core_unit.layout;
            end
        join

        // A BCR that falls in the reset is missed, so the BCN turns valid one orbit later
        wait (dut.rst_core === 1'b0);
        grace_domain(DOMAIN_CORE);

        // master copy, core copy and link copy once the reload has ended
        wait_table_loaded();
        host_read(RECORD_LAYOUT, master, master_status);
        master_new = master_status == 8'd0 && master == (new_layout == 2 ? 32'd1 : 32'd0);
        if (!acked)
            outcome = "no answer";
        else if (status == 8'd0)
            outcome = "applied before the reset";
        else if (status == 8'd1 && master_new)
            outcome = core_at_reset == (new_layout == 2) ? "cut, reached the core" : "cut, reached the master copy only";
        else if (status == 8'd1)
            outcome = "refused, nothing changed";
        else
            outcome = $sformatf("status %0d", status);
        $display("  %0.3f ns: layout %0d to %0d, write %0d cycles after the reset: %s (core copy %0d at the write, %0d at the reset)",
                 $realtime, old_layout, new_layout, offset, outcome, core_at_write ? 2 : 1, core_at_reset ? 2 : 1);
        $display("    DOMAIN_RESET taken at %0.3f ns, RECORD_LAYOUT taken at %0.3f ns, core reset at %0.3f ns, core copy changed at %0.3f ns, answer at %0.3f ns",
                 taken_reset, taken_write, rise_time, core_changed, answer_time);
        require(acked && (status == 8'd0 || status == 8'd1) && (status == 8'd1 || master_new),
                $sformatf("write answered with status %0d, master copy holds layout %0d", status, master[0] ? 2 : 1));
        if (acked && status == 8'd0)
            cut_outcomes[direction][0]++;
        else if (acked && status == 8'd1 && master_new && core_at_reset != (new_layout == 2))
            cut_outcomes[direction][1]++;
        else if (acked && status == 8'd1 && master_new)
            cut_outcomes[direction][2]++;
        else
            cut_outcomes[direction][3]++;

        // every later record in the master copy's layout
        if (!master_new) begin
            int s_old = settings_open(old_layout, master_eta, written_at - 24);
            settings_last[s_old] = crossing;
        end
        settings_last[s_new] = crossing;
        receiver.layout = master[0] ? 2 : 1;
        master_layout = master[0] ? 2 : 1;
        wait_crossings(40);
        require(dut.core_unit.layout == master[0] && dut.readout.u_serializer.link_layout == master[0],
                $sformatf("core copy %0d and link copy %0d after the reload, master copy %0d",
                          dut.core_unit.layout ? 2 : 1, dut.readout.u_serializer.link_layout ? 2 : 1,
                          master[0] ? 2 : 1));
        host_read(LINK_STATUS, data, master_status);
        require(master_status == 8'd0 && data[2] == master[0],
                $sformatf("LINK_STATUS %h shows the link's copy, layout %0d", data, data[2] ? 2 : 1));
    endtask

    task automatic case_layout_cut();
        int first_offset = -20;
        int last_offset = 4;
        if ($value$plusargs("first_offset=%d", first_offset)) ;
        if ($value$plusargs("last_offset=%d", last_offset)) ;
        set_latency(node_latency_ns);
        place_nodes(25.0, 0.0, 0.0, 0.0);
        reset_case_domain = DOMAIN_CORE;
        host_open();
        wait_table_loaded();
        while (crossing < global_grace_until)
            @(crossing);
        wait_crossings(200);

        for (int direction = 0; direction < 2; direction++) begin
            int old_layout = direction + 1;
            if (master_layout != old_layout) begin
                receiver.layout = old_layout;
                write_setting(RECORD_LAYOUT, old_layout == 2 ? 32'd1 : 32'd0, old_layout, master_eta,
                              $sformatf("RECORD_LAYOUT set to layout %0d", old_layout));
            end
            for (int offset = first_offset; offset <= last_offset; offset++) begin
                layout_cut_run(old_layout, offset);
                if (master_layout != old_layout) begin
                    receiver.layout = old_layout;
                    write_setting(RECORD_LAYOUT, old_layout == 2 ? 32'd1 : 32'd0, old_layout, master_eta,
                                  $sformatf("RECORD_LAYOUT set back to layout %0d", old_layout));
                end
            end

            // good records again after the last reset
            while (crossing < global_grace_until + 400)
                @(crossing);
            expect_recovered($sformatf("layout %0d writes cut by core resets", old_layout));
            $display("  layout %0d to %0d: %0d applied before the reset, %0d cut before the core took it, %0d cut after, %0d refused",
                     old_layout, 3 - old_layout, cut_outcomes[direction][0], cut_outcomes[direction][1],
                     cut_outcomes[direction][2], cut_outcomes[direction][3]);
            require(cut_outcomes[direction][1] > 0 && cut_outcomes[direction][3] > 0,
                    $sformatf("a layout %0d to %0d write reached the master copy and not the core, and a later one was refused",
                              old_layout, 3 - old_layout));
        end
    endtask
`endif
