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
