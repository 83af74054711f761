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

    // Keep the recent changes of the lanes, in picoseconds. A record is read from them
    // at its last bit time, so a record costs one time step of the simulation in
    // place of twelve.
    localparam int CHANGES = 64;

    // Every record start with its bits and clock lane, kept while log_records is set
    bit         log_records = 1'b0;
    real        log_start [$];
    longint     log_crossing [$];
    bit [191:0] log_record [$];
    bit [11:0]  log_clock [$];

    longint    change_ps [CHANGES];
    bit [16:0] change_value [CHANGES];
    longint    change_count = 0;

    always @(lane or clock_lane) begin
        change_ps[change_count % CHANGES] = longint'($realtime * 1000.0);
        change_value[change_count % CHANGES] = {clock_lane, lane};
        change_count++;
    end

    // Give the lanes as they were before a time. A change in the same time step is
    // left out, because the lanes change after a sampling process has run.
    function automatic bit [16:0] lanes_before(input longint sample_ps);
        for (longint i = change_count - 1; i >= 0 && i >= change_count - CHANGES; i--)
            if (change_ps[i % CHANGES] < sample_ps)
                return change_value[i % CHANGES];
        return '0;
    endfunction

    function automatic longint crossing_at(input longint sample_ps);
        longint c = crossing;
        while (c > 0 && longint'(crossing_time[slot(c)] * 1000.0) > sample_ps)
            c--;
        return c;
    endfunction

    // Take each rising edge of the clock lane as a record start and sample every
    // bit in the middle of its bit time. The crossing count is read half a bit in,
    // because the record start can share a time step with a bunch clock edge.
    initial forever begin
        bit [191:0] record;
        bit [11:0]  clock_bits;
        bit [16:0]  sample;
        real        start;
        longint     start_ps;
        longint     sample_ps [12];
        longint     c_now;

        @(posedge clock_lane);
        start = $realtime;
        if (start - last_start > CROSSING_NS * 0.9 && start - last_start < CROSSING_NS * 1.1)
            bit_ns = (start - last_start) / 12.0;
        last_start = start;

        // wait for the last bit time, rounded to the time step as a delay is
        start_ps = longint'(start * 1000.0);
        for (int t = 0; t < 12; t++)
            sample_ps[t] = start_ps + longint'((t + 0.5) * bit_ns * 1000.0);
        #(real'(sample_ps[11] - start_ps) / 1000.0);

        for (int t = 0; t < 12; t++) begin
            sample = lanes_before(sample_ps[t]);
            for (int k = 0; k < 16; k++)
                record[12 * k + t] = sample[k];
            clock_bits[t] = sample[16];
        end
        c_now = crossing_at(sample_ps[0]);
        if (log_records) begin
            log_start.push_back(start);
            log_crossing.push_back(c_now);
            log_record.push_back(record);
            log_clock.push_back(clock_bits);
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
