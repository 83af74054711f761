`timescale 1ns / 1ps

// Bunch clock, oscillator and trigger inputs
module tb_clocks (
    output logic bunch_clk,
    output logic eth_osc,
    output logic bcr,
    output logic accept
);
    import tb_pkg::*;

    real bunch_ppm = 0.0;
    bit  bunch_enabled = 1'b1;
    int  bcr_bcn = 0;
    int  accept_per_million = 5000;
    bit  accepts_enabled = 1'b0;
    bit  hold_accepts = 1'b0;
    int  accepts_sent = 0;
    bit  eth_enabled = 1'b1;

    // Accepts drawn under the trigger rules. Every rule_burst_every accepts, a burst of
    // rule_window_count accepts at the least spacing goes into an empty window, which
    // is the derandomizer's worst case.
    bit     rule_accepts = 1'b0;
    int     rule_spacing = 4;
    int     rule_window = 512;
    int     rule_window_count = 8;
    real    rule_mean_gap = 190.0;
    int     rule_burst_every = 200;
    int     rule_drop_at = -1;
    longint rule_recent [$];
    longint rule_next = 0;
    int     rule_burst_left = 0;
    int     rule_bursts = 0;

    // Decide the accept sampled in crossing sampled_at
    function automatic bit rule_accept(input longint sampled_at);
        real draw;
        while (rule_recent.size() > 0 && rule_recent[0] <= sampled_at - rule_window)
            void'(rule_recent.pop_front());
        if (sampled_at < rule_next)
            return 1'b0;
        if (rule_recent.size() > 0 && sampled_at - rule_recent[$] < rule_spacing)
            return 1'b0;
        if (rule_recent.size() >= rule_window_count)
            return 1'b0;

        // start a burst only into an empty window
        if (rule_burst_left == 0 && rule_burst_every > 0 && accepts_sent > 0 &&
            accepts_sent % rule_burst_every == 0) begin
            if (rule_recent.size() > 0)
                return 1'b0;
            rule_burst_left = rule_window_count;
            rule_bursts++;
        end

        rule_recent.push_back(sampled_at);
        if (rule_burst_left > 0)
            rule_burst_left--;
        if (rule_burst_left > 0) begin
            rule_next = sampled_at + rule_spacing;
        end else begin
            draw = real'($urandom_range(32'hFFFF_FFFE) + 1) / 4294967296.0;
            rule_next = sampled_at + longint'($ceil(-rule_mean_gap * $ln(draw)));
        end
        return 1'b1;
    endfunction

    initial begin
        bunch_clk = 1'b0;
        eth_osc = 1'b0;
        bcr = 1'b0;
        accept = 1'b0;
    end

    always #20.0 eth_osc = eth_enabled ? ~eth_osc : 1'b0;

    // The machine keeps counting crossings while the pin is stopped, as the
    // nodes do.
    initial begin
        real half;
        #7.0;
        forever begin
            half = CROSSING_NS * (1.0 + bunch_ppm * 1.0e-6) / 2.0;
            crossing_time[slot(crossing + 1)] = $realtime;
            sent_valid[slot(crossing + 1)] = 1'b0;
            link_record_valid[slot(crossing + 1)] = 1'b0;
            crossing = crossing + 1;
            if (bcn_of(crossing) == 0)
                orbit_energy = (orbit_energy + 1) % 64;
            bunch_clk = bunch_enabled;
            #(half);
            bunch_clk = 1'b0;

            // Change the trigger inputs half a period before they are sampled. A BCR
            // sampled in one crossing loads the offset into the next, so it is sent
            // for the crossing before the one with BCN bcr_bcn.
            bcr = bunch_enabled && bcn_of(crossing + 2) == bcr_bcn;
            accept = 1'b0;
            if (bunch_enabled && accepts_enabled && !hold_accepts)
                accept = rule_accepts ? rule_accept(crossing + 1) : $urandom_range(999999) < accept_per_million;
            if (accept) begin
                accepts_sent++;
                accept_sampled.push_back(crossing + 1);

                // Withhold one accept from the pin to plant a lost datagram
                if (accepts_sent == rule_drop_at) begin
                    $display("  %0.3f ns: accept %0d withheld from the board", $realtime, accepts_sent);
                    accept = 1'b0;
                end
            end
            #(half);
        end
    end
endmodule
