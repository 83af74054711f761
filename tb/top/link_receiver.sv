`timescale 1ns / 1ps

// Output link receiver model
module link_receiver (
    input logic [15:0] lane,
    input logic        clock_lane
);
    import tb_pkg::*;

    bit         enabled = 1'b0;
    int         layout = 1;
    int         pattern_errors = 0;
    real        bit_ns = CROSSING_NS / 12.0;
    real        last_start = 0.0;

    // Take each rising edge of the clock lane as a record start and sample every
    // bit in the middle of its bit time. The crossing count is read half a bit in,
    // because the record start can share a time step with a bunch clock edge.
    initial forever begin
        bit [191:0] record;
        bit [11:0]  clock_bits;
        real        start;
        longint     c_now;

        @(posedge clock_lane);
        start = $realtime;
        if (start - last_start > CROSSING_NS * 0.9 && start - last_start < CROSSING_NS * 1.1)
            bit_ns = (start - last_start) / 12.0;
        last_start = start;
        for (int t = 0; t < 12; t++) begin
            #(start + (t + 0.5) * bit_ns - $realtime);
            if (t == 0)
                c_now = crossing;
            for (int k = 0; k < 16; k++)
                record[12 * k + t] = lane[k];
            clock_bits[t] = clock_lane;
        end
        if (enabled) begin
            if (clock_bits != 12'b000000111111 && start > disturbance_time - 100.0 &&
                start < disturbance_time + 100.0 && records_cut < disturbances) begin
                records_cut++;
                $display("  %0.3f ns: record cut by the reset, clock lane %b", start, clock_bits);
            end else if (clock_bits != 12'b000000111111) begin
                pattern_errors++;
                if (pattern_errors <= 5)
                    $display("  WRONG clock lane pattern at %0.3f ns: %b (bit 0 on the right)", start, clock_bits);
            end else begin
                check_record(record, start, c_now, layout);
            end
        end
    end
endmodule
