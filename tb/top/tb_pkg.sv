// Top-level testbench shared state
package tb_pkg;

    import "DPI-C" function void model_frame_pack(input int bcn, input bit [31:0] jets[12], input int towers[6],
                                                  input int forward[4], output bit [511:0] frame_out);
    import "DPI-C" function void model_process_crossing(input bit [511:0] frame, input int bcn, input int good,
                                                        input int test, input int busy,
                                                        output bit [191:0] record_out);
    import "DPI-C" function void model_record_empty(input int bcn, input int test, input int busy,
                                                    output bit [191:0] record_out);
    import "DPI-C" function int model_record_check(input bit [191:0] record);
    import "DPI-C" function void model_process_layout(input bit [511:0] frame, input int bcn, input int good,
                                                      input int test, input int busy, input int layout,
                                                      input int unsigned forward_eta, output bit [191:0] record_out);
    import "DPI-C" function void model_record_empty_layout(input int bcn, input int test, input int busy,
                                                           input int layout, output bit [191:0] record_out);
    import "DPI-C" function int model_record_check_layout(input bit [191:0] record, input int layout);
    import "DPI-C" function void model_cal_reset();
    import "DPI-C" function void model_cal_write(input int half, input int eta, input int unsigned word);
    import "DPI-C" function void model_cal_select(input int half);

    localparam int ORBIT = 3564;
    localparam int HISTORY = 8192;
    localparam real CROSSING_NS = 25.0;

    // Shorten the clock qualification window from 1 ms to 20 us, so a reset takes
    // about 60 us of simulated time in place of 3 ms.
    localparam int WINDOW_CYCLES = 2500;

    // A node whose clock returns stays in reset for up to three windows
    localparam longint QUALIFY_CROSSINGS = longint'(3 * WINDOW_CYCLES * 8) / 25;

    // Frame kinds a node can send for one crossing
    typedef enum int { FRAME_GOOD, FRAME_BAD_CRC, FRAME_BAD_BCN, FRAME_DROPPED, FRAME_SILENT } frame_kind_t;

    // crossing timeline, written by the bunch clock generator
    longint crossing = -1;
    real    crossing_time [HISTORY];
    int     bcr_crossing = 0;

    // The machine may restart its orbit elsewhere: from crossing orbit_moved_at on,
    // the BCN counts from orbit_moved_bcr.
    longint orbit_moved_at = -1;
    longint orbit_moved_bcr = 0;

    // frames as sent, indexed by crossing
    bit [511:0]  sent_frame [HISTORY];
    frame_kind_t sent_kind [HISTORY];
    int          sent_node [HISTORY];
    real         sent_last_bit [HISTORY];
    bit          sent_valid [HISTORY];

    // per-node grace: crossings up to this one may give flagged empty records
    longint grace_until [8];
    longint global_grace_until = 0;

    // Board resets and bunch clock stops cut the record in flight. The receiver
    // allows one cut record per disturbance, starting at most 100 ns before it.
    real    disturbance_time = -1.0e9;
    int     disturbances = 0;
    int     records_cut = 0;

    // Before the first BCR after a reset the board's BCN is not valid
    longint bcn_valid_from = 0;

    int  orbit_energy = 0;
    int  seed = 1;

    // twelve different eta values in every frame
    bit  distinct_eta = 1'b0;

    // Energies and tower sums an eighth of their range, so that HT, ET and the full
    // magnitudes seldom saturate and the overflow bit shows the forward fields
    bit  small_energies = 1'b0;

    // accepts as sampled by the board, by the crossing of the sampling edge
    longint accept_sampled [$];

    // link records as received, by crossing
    bit [191:0] link_record [HISTORY];
    bit         link_record_valid [HISTORY];
    int         link_record_layout [HISTORY];

    // Record settings (layout and forward mask) as the host wrote them. Setting s may take
    // effect in any crossing from settings_first[s] to settings_last[s]. Once a record has
    // used a setting, no later crossing may use an older one.
    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
    localparam bit [31:0] FORWARD_ETA_RESET = 32'hF000000F;

    int        settings_count = 1;
    int        settings_layout [$] = '{1};
    bit [31:0] settings_mask [$] = '{FORWARD_ETA_RESET};
    longint    settings_first [$] = '{-1};
    longint    settings_last [$] = '{-1};
    longint    settings_used_from [$] = '{-1};
    int        settings_floor = 0;
    longint    settings_floor_at = -1;
    int        settings_order_errors = 0;
    bit        settings_order_planted = 1'b0;

    // filler records, and good records with the overflow bit, by layout
    int        fillers_of_layout [3];
    int        overflows_of_layout [3];

    // good layout 2 records whose overflow bit comes from a forward field alone
    int        overflows_forward = 0;

    // Records that arrive while the testbench rewrites the settings are counted only
    bit     checking_paused = 1'b0;
    int     records_unchecked = 0;

    // Calibration as the host switched it. Table version v is active from a crossing
    // between cal_first[v] and cal_last[v], and the records in that window may use
    // version v - 1 or v.
    int         cal_versions = 1;
    longint     cal_first [$] = '{-1};
    longint     cal_last [$] = '{-1};
    int         cal_half [$] = '{0};
    bit [17:0]  cal_words [$];
    longint     cal_new_from [$] = '{-1};
    longint     cal_old_until [$] = '{-1};
    int         cal_loaded = -1;
    int         cal_order_errors = 0;

    function automatic int bcn_of(longint c);
        longint value = (c - bcr_crossing) % ORBIT;
        if (orbit_moved_at >= 0 && c >= orbit_moved_at)
            value = (c - orbit_moved_bcr) % ORBIT;
        if (value < 0)
            value += ORBIT;
        return int'(value);
    endfunction

    function automatic int slot(longint c);
        return int'(c % HISTORY);
    endfunction

    // Build the frame of crossing c, with energies from a hash of c so a run repeats.
    function automatic bit [511:0] make_frame(longint c, frame_kind_t kind, bit orbit_coded);
        bit [31:0]  jets [12];
        int         towers [6];
        int         forward [4];
        bit [511:0] frame;
        int unsigned hash;
        int bcn;

        hash = int'(c) * 32'h9E3779B1 ^ seed;
        for (int j = 0; j < 12; j++) begin
            hash = hash ^ (hash << 13);
            hash = hash ^ (hash >> 17);
            hash = hash ^ (hash << 5);
            jets[j] = {3'd0, hash[28:24], hash[23:19], hash[18:9], hash[8:0]};
            if (orbit_coded)
                jets[j][18:9] = 10'(orbit_energy * 16 + j);
        end
        if (distinct_eta)
            for (int j = 0; j < 12; j++)
                jets[j][23:19] = 5'(int'(hash[31:27]) + 7 * j);
        towers[0] = int'(hash[12:0]);
        towers[1] = int'($signed(hash[26:13]));
        towers[2] = int'($signed({hash[5:0], hash[31:24]}));
        towers[3] = int'(hash[28:16]);
        towers[4] = int'($signed(hash[13:0]));
        towers[5] = int'($signed({hash[9:0], hash[31:28]}));
        if (small_energies) begin
            for (int j = 0; j < 12; j++)
                jets[j][18:0] = {3'd0, jets[j][15:9], 3'd0, jets[j][5:0]};
            for (int t = 0; t < 6; t++)
                towers[t] = towers[t] >>> 3;
        end

        // Draw the forward sums after the towers, so jets and towers stay as they were. One
        // draw in 32 gives each end of the range, the values a node sends when it saturates.
        for (int i = 0; i < 4; i++) begin
            hash = hash ^ (hash << 13);
            hash = hash ^ (hash >> 17);
            hash = hash ^ (hash << 5);
            case (hash[17:13])
                5'd0: forward[i] = -4096;
                5'd1: forward[i] = 4095;
                default: forward[i] = int'($signed(hash[12:0]));
            endcase
        end

        bcn = bcn_of(c);
        if (kind == FRAME_BAD_BCN)
            bcn = (bcn + 1 + int'(hash[3:0])) % ORBIT;
        model_frame_pack(bcn, jets, towers, forward, frame);
        if (kind == FRAME_BAD_CRC)
            frame[496 + int'(hash[3:0])] = ~frame[496 + int'(hash[3:0])];
        if (kind == FRAME_DROPPED || kind == FRAME_SILENT)
            frame = '0;
        return frame;
    endfunction

    // version 0 is the identity table in half 0
    function automatic void cal_init();
        for (int e = 0; e < 32; e++)
            cal_words.push_back(18'h10080);
    endfunction

    // Start a new table version, 32 words of the half that becomes active
    function automatic void cal_switch(input int half, input bit [17:0] words [32], input longint first,
                                       input longint last);
        cal_first.push_back(first);
        cal_last.push_back(last);
        cal_half.push_back(half);
        for (int e = 0; e < 32; e++)
            cal_words.push_back(words[e]);
        cal_new_from.push_back(-1);
        cal_old_until.push_back(-1);
        cal_versions++;
    endfunction

    // load table version v into the model
    function automatic void cal_load(input int v);
        if (v == cal_loaded)
            return;
        if (cal_words.size() == 0)
            cal_init();
        for (int e = 0; e < 32; e++)
            model_cal_write(cal_half[v], e, int'(cal_words[32 * v + e]) );
        model_cal_select(cal_half[v]);
        cal_loaded = v;
    endfunction

    // the newest version that may be active at crossing c
    function automatic int cal_version_at(input longint c);
        int v = 0;
        for (int i = 1; i < cal_versions; i++)
            if (cal_first[i] <= c)
                v = i;
        return v;
    endfunction

    // Note which version a record used, and require that no record uses the
    // older version after one has used the newer.
    function automatic void cal_note(input int v, input longint c, input bit used_new);
        if (used_new && (cal_new_from[v] < 0 || c < cal_new_from[v]))
            cal_new_from[v] = c;
        if (!used_new && c > cal_old_until[v])
            cal_old_until[v] = c;
        if (cal_new_from[v] >= 0 && cal_old_until[v] >= cal_new_from[v]) begin
            cal_order_errors++;
            if (cal_order_errors <= 5)
                $display("  WRONG crossing %0d uses table version %0d after crossing %0d used version %0d",
                         cal_old_until[v], v - 1, cal_new_from[v], v);
        end
    endfunction

    // start a setting from crossing first, open until settings_close
    function automatic int settings_open(input int layout, input bit [31:0] mask, input longint first);
        settings_layout.push_back(layout);
        settings_mask.push_back(mask);
        settings_first.push_back(first);
        settings_last.push_back(NEVER);
        settings_used_from.push_back(-1);
        settings_count++;
        return settings_count - 1;
    endfunction

    // A board reset returns both registers to their reset values at once
    function automatic void settings_board_reset(input longint c);
        int s;
        if (settings_layout[settings_count - 1] == 1 && settings_mask[settings_count - 1] == FORWARD_ETA_RESET &&
            settings_last[settings_count - 1] < c)
            return;
        s = settings_open(1, FORWARD_ETA_RESET, c - 64);
        settings_last[s] = c;
    endfunction

    // The settings that may be in force for crossings c_low to c_high, oldest first
    function automatic void settings_between(input longint c_low, input longint c_high, output int list [$]);
        int s = 0;
        for (int i = 1; i < settings_count; i++)
            if (settings_first[i] <= c_high)
                s = i;
        list = {s};
        while (s > 0 && c_low <= settings_last[s]) begin
            s--;
            list.push_front(s);
        end
    endfunction

    // Take the oldest matching setting that keeps the order. A record that matches only
    // settings older than one already used is an order error.
    function automatic void settings_note(input int matching [$], input longint c);
        int chosen = -1;
        foreach (matching[i])
            if (chosen < 0 && matching[i] >= settings_floor)
                chosen = matching[i];
        if (chosen < 0 || settings_order_planted) begin
            settings_order_errors++;
            if (settings_order_errors <= 5)
                $display("  WRONG crossing %0d uses record setting %0d after crossing %0d used setting %0d", c,
                         matching.size() > 0 ? matching[$] : -1, settings_floor_at, settings_floor);
            return;
        end
        settings_floor = chosen;
        settings_floor_at = c;
        if (settings_used_from[chosen] < 0)
            settings_used_from[chosen] = c;
    endfunction

    // the model's record of a good frame under setting s
    function automatic void model_setting(input longint c, input int busy, input int s, output bit [191:0] expected);
        model_process_layout(sent_frame[slot(c)], bcn_of(c), 1, 0, busy, settings_layout[s], settings_mask[s],
                             expected);
    endfunction

    function automatic void model_expected(longint c, int busy, int s, output bit [191:0] expected,
                                           output int version, output bit ambiguous);
        version = cal_version_at(c);
        ambiguous = version > 0 && c <= cal_last[version];
        cal_load(version);
        model_setting(c, busy, s, expected);
    endfunction

    // scoreboard counts
    int     records_seen = 0;
    int     records_good = 0;
    int     records_empty = 0;
    int     records_wrong = 0;
    int     records_bad_crc = 0;
    int     records_filler = 0;
    int     flagged_of_node [8];
    int     record_latency = -1;
    longint last_good_crossing = -1;
    longint last_good_node [8] = '{default: -1};
    real    latency_min [8];
    real    latency_max [8];
    int     latency_count [8];
    bit     busy_now = 1'b0;

    function automatic void report_wrong(string what, longint c, bit [191:0] record, bit [191:0] expected);
        records_wrong++;
        if (records_wrong <= 10)
            $display("  WRONG record at %0.3f ns, crossing %0d (BCN %0d, node %0d): %s\n    got      %h\n    expected %h",
                     $realtime, c, bcn_of(c), sent_node[slot(c)], what, record, expected);
    endfunction

    // Find the crossing latency that makes this record match a sent frame.
    function automatic int learn_latency(bit [191:0] record, longint c_now, int layout);
        bit [191:0] expected;
        int candidates [$];
        for (int l = 2; l < 64; l++) begin
            longint c = c_now - l;
            if (c < 0 || !sent_valid[slot(c)] || sent_kind[slot(c)] != FRAME_GOOD)
                continue;
            cal_load(cal_version_at(c));
            settings_between(c, c, candidates);
            foreach (candidates[i]) begin
                if (settings_layout[candidates[i]] != layout)
                    continue;
                model_setting(c, int'(record[182]), candidates[i], expected);
                if (expected == record)
                    return l;
            end
        end

        // report the nearest match on the jets alone, to tell a BCN offset from wrong data
        for (int l = 2; l < 64; l++) begin
            longint c = c_now - l;
            if (c < 0 || !sent_valid[slot(c)] || sent_kind[slot(c)] != FRAME_GOOD)
                continue;
            settings_between(c, c, candidates);
            model_setting(c, int'(record[182]), candidates[$], expected);
            if (layout == 1 ? expected[115:0] == record[115:0] : expected[79:0] == record[79:0]) begin
                $display("  jets match crossing %0d (latency %0d) but the record differs in %h", c, l,
                         expected ^ record);
                break;
            end
        end
        return -1;
    endfunction

    // Compare one received record with the model. The receiver takes the CRC preset of the
    // layout it was told, and that of an older setting for a crossing whose setting may not
    // have changed yet.
    function automatic void check_record(bit [191:0] record, real first_bit, longint c_now, int told_layout);
        bit [191:0] expected;
        bit [191:0] newest;
        bit [191:0] empty;
        longint c;
        int node;
        bit graced;
        real latency;
        int layout;
        int candidates [$];
        int usable [$];
        int matching [$];

        records_seen++;
        if (record_latency >= 0)
            settings_between(c_now - record_latency, c_now - record_latency, candidates);
        else
            settings_between(c_now - 64, c_now, candidates);
        layout = model_record_check_layout(record, told_layout) != 0 ? told_layout : 0;
        foreach (candidates[i])
            if (layout == 0 && candidates[i] != settings_count - 1 &&
                model_record_check_layout(record, settings_layout[candidates[i]]) != 0)
                layout = settings_layout[candidates[i]];
        if (layout == 0) begin
            // A reset late in a record leaves its clock lane intact but cuts the data
            if (first_bit > disturbance_time - CROSSING_NS && first_bit < disturbance_time &&
                records_cut < disturbances) begin
                records_cut++;
                $display("  %0.3f ns: record cut by the reset, bad CRC", first_bit);
                return;
            end
            records_bad_crc++;
            if (records_bad_crc <= 10)
                $display("  WRONG record CRC for layout %0d at %0.3f ns: %h", told_layout, first_bit, record);
            return;
        end
        busy_now = record[182];
        if (checking_paused) begin
            records_unchecked++;
            return;
        end
        if (record_latency < 0) begin
            if (record[180])
                return;
            record_latency = learn_latency(record, c_now, layout);
            if (record_latency < 0) begin
                records_wrong++;
                if (records_wrong <= 5)
                    $display("  WRONG first good record at %0.3f ns matches no sent frame: %h", first_bit, record);
                return;
            end
            $display("  %0.3f ns: records follow their crossing by %0d crossings", first_bit, record_latency);
        end

        c = c_now - record_latency;
        if (c >= 0) begin
            link_record[slot(c)] = record;
            link_record_valid[slot(c)] = 1'b1;
            link_record_layout[slot(c)] = layout;
        end

        // settings of the record's layout that may be in force for its crossing
        settings_between(c, c, candidates);
        foreach (candidates[i])
            if (settings_layout[candidates[i]] == layout)
                usable.push_back(candidates[i]);
        if (usable.size() == 0) begin
            report_wrong($sformatf("record in layout %0d, which no setting in force has", layout), c, record, '0);
            return;
        end

        if (c < 0 || !sent_valid[slot(c)]) begin
            if (!record[180]) begin
                report_wrong("good status for a crossing with no frame", c, record, '0);
            end else begin
                records_empty++;
                settings_note(usable, c);
            end
            return;
        end
        node = sent_node[slot(c)];
        graced = c <= global_grace_until || c <= grace_until[node];

        // accept the link's filler record while the board restarts
        model_record_empty_layout(0, 0, 1, layout, empty);
        if (record == empty && c <= global_grace_until) begin
            records_empty++;
            records_filler++;
            fillers_of_layout[layout]++;
            settings_note(usable, c);
            return;
        end

        // accept a flagged empty record with any BCN before the first BCR
        if (c < bcn_valid_from) begin
            model_record_empty_layout(int'(record[179:176]), 0, int'(record[182]), layout, empty);
            if (record == empty) begin
                records_empty++;
                settings_note(usable, c);
                return;
            end
        end

        model_record_empty_layout(bcn_of(c), 0, int'(record[182]), layout, empty);
        if (sent_kind[slot(c)] == FRAME_GOOD) begin
            int version = cal_version_at(c);
            bit ambiguous = version > 0 && c <= cal_last[version];
            bit matched_new = 1'b0;
            bit matched_old = 1'b0;

            // try every usable setting with the newer table, and with the older one
            // while the switch may be in progress
            for (int older = 0; older <= int'(ambiguous); older++) begin
                cal_load(version - older);
                foreach (usable[i]) begin
                    model_setting(c, int'(record[182]), usable[i], expected);
                    if (older == 0 && i == usable.size() - 1)
                        newest = expected;
                    if (record == expected) begin
                        if (older == 0)
                            matched_new = 1'b1;
                        else
                            matched_old = 1'b1;
                        if (matching.size() == 0 || matching[$] < usable[i])
                            matching.push_back(usable[i]);
                    end
                end
                if (matched_new)
                    break;
            end
            matching.sort();
            if (ambiguous && (matched_new || matched_old))
                cal_note(version, c, matched_new);
            if (matching.size() > 0) begin
                settings_note(matching, c);
                records_good++;
                overflows_of_layout[layout] += int'(record[181]);
                if (layout == 2 && record[181] && record[91:80] != 12'd4095 && record[109:98] != 12'd4095) begin
                    model_process_crossing(sent_frame[slot(c)], bcn_of(c), 1, 0, int'(record[182]), expected);
                    overflows_forward += int'(!expected[181]);
                end
                last_good_crossing = c;
                last_good_node[node] = c;
                latency = (first_bit - sent_last_bit[slot(c)]) * 1000.0;
                if (latency_count[node] == 0 || latency < latency_min[node])
                    latency_min[node] = latency;
                if (latency_count[node] == 0 || latency > latency_max[node])
                    latency_max[node] = latency;
                latency_count[node]++;
            end else if (record == empty && graced) begin
                records_empty++;
                flagged_of_node[node]++;
                settings_note(usable, c);
            end else begin
                report_wrong(graced ? "neither the good nor the flagged record" : "good frame not passed",
                             c, record, newest);
            end
        end else if (record == empty) begin
            records_empty++;
            settings_note(usable, c);
        end else begin
            report_wrong("failed or missing frame not flagged", c, record, empty);
        end
    endfunction

    function automatic void clear_latency();
        for (int n = 0; n < 8; n++)
            latency_count[n] = 0;
    endfunction

endpackage
