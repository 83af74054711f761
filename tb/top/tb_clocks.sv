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
            accept = bunch_enabled && accepts_enabled && !hold_accepts &&
                     $urandom_range(999999) < accept_per_million;
            if (accept) begin
                accepts_sent++;
                accept_sampled.push_back(crossing + 1);
            end
            #(half);
        end
    end
endmodule
