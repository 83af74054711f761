`timescale 1ns / 1ps

// Processor node model
module node_model #(
    parameter int INDEX = 0
) (
    output logic [15:0] line,
    output logic        clock
);
    import tb_pkg::*;

    import "DPI-C" function void model_frame_to_lines(input bit [511:0] frame, output bit [31:0] lines[16]);

    // settings, changed by the testbench between frames
    int  phase = INDEX;
    real latency_ns = 100.0;
    real offset_ns = 0.0;
    real wander_ns = 0.0;
    real wander_ppm = 0.0;
    bit  clock_stopped = 1'b0;
    bit  frames_stopped = 1'b0;
    int  error_per_mille = 0;
    frame_kind_t forced_kind = FRAME_GOOD;
    bit  force_kind = 1'b0;
    real boundary_shift_ns = 0.0;
    bit  orbit_coded = 1'b0;

    real wander = 0.0;
    real wander_direction = 1.0;
    longint next_crossing = 0;
    int  frames_sent = 0;
    real last_end = -1.0;
    real shift_sent = 0.0;

    // A receiver may unlock after a bad frame and needs up to 32 good frames to
    // lock again, so later frames of this node may be flagged for a while.
    localparam int GRACE_FRAMES = 40;

    initial begin
        line = '0;
        clock = 1'b0;
    end

    // Follow a bounded triangle in time, so the node drifts at ppm level but stays
    // within its window.
    function automatic real wander_at(real now);
        real step = wander_ppm * 1.0e-6 * 200.0;
        wander = wander + wander_direction * step;
        if (wander > wander_ns) begin
            wander = wander_ns;
            wander_direction = -1.0;
        end else if (wander < -wander_ns) begin
            wander = -wander_ns;
            wander_direction = 1.0;
        end
        return wander;
    endfunction

    function automatic frame_kind_t choose_kind(longint c);
        int unsigned draw;
        if (frames_stopped)
            return FRAME_SILENT;
        if (force_kind)
            return forced_kind;
        draw = $urandom_range(999);
        if (int'(draw) >= error_per_mille)
            return FRAME_GOOD;
        case ($urandom_range(2))
            0: return FRAME_BAD_CRC;
            1: return FRAME_BAD_BCN;
            default: return FRAME_DROPPED;
        endcase
    endfunction

    // Send one word from a start time, with a clock rising in the middle of the
    // first half and falling in the middle of the second. Lines in early_lines
    // change early_ns before the others and the clock.
    bit [15:0] early_lines = '0;
    real early_ns = 0.0;

    // The clock edge of a half word is kept pending and given on the way to the next
    // line change, because with early lines it falls after the next word's early
    // lines have changed. One process per node then drives lines and clock.
    real clock_due = -1.0;
    bit  clock_level = 1'b0;

    task automatic give_clock();
        if (clock_due > $realtime)
            #(clock_due - $realtime);
        clock = clock_stopped ? 1'b0 : clock_level;
        clock_due = -1.0;
    endtask

    // wait for a time, giving a clock edge due before it
    task automatic wait_until(input real due);
        if (clock_due >= 0.0 && clock_due <= due)
            give_clock();
        if (due > $realtime)
            #(due - $realtime);
    endtask

    task automatic send_word(input bit [31:0] word, input real start);
        real half = CROSSING_NS / 4.0;
        for (int h = 0; h < 2; h++) begin
            real edge_time = start + h * half;
            wait_until(edge_time);
            for (int l = 0; l < 16; l++)
                if (early_lines[l])
                    line[l] = clock_stopped ? 1'b0 : word[16 * h + l];
            wait_until(edge_time + early_ns);
            for (int l = 0; l < 16; l++)
                if (!early_lines[l])
                    line[l] = clock_stopped ? 1'b0 : word[16 * h + l];
            clock_due = $realtime + half / 2;
            clock_level = (h == 0);
        end
    endtask

    // send one frame, two bits per line per clock cycle
    task automatic send_frame(input bit [511:0] frame, input real start);
        bit [31:0] lines [16];
        bit [31:0] word;
        model_frame_to_lines(frame, lines);
        for (int w = 0; w < 16; w++) begin
            for (int l = 0; l < 16; l++) begin
                word[l] = lines[l][2 * w];
                word[16 + l] = lines[l][2 * w + 1];
            end
            send_word(word, start + w * CROSSING_NS / 2.0);
        end

        // Return after the last falling edge, where the frame ends. With early lines
        // the frame ends at its last line change, and the edge is left to a process
        // of its own.
        if (early_ns == 0.0) begin
            give_clock();
        end else begin
            fork
                automatic real edge_delay = clock_due - $realtime;
                automatic bit edge_level = clock_level;
                begin
                    #(edge_delay);
                    clock = clock_stopped ? 1'b0 : edge_level;
                end
            join_none
            clock_due = -1.0;
        end
    endtask

    // A stopped clock also loses the frames still in the receiver's pipeline
    always @(posedge clock_stopped)
        if (grace_until[INDEX] < crossing + 8 * GRACE_FRAMES)
            grace_until[INDEX] = crossing + 8 * GRACE_FRAMES;

    // Wait for the first crossing of this node's phase, then send one frame per
    // eight crossings.
    initial begin
        wait (crossing >= 0);
        next_crossing = crossing + 1;
        while ((next_crossing % 8) != phase)
            next_crossing++;
        forever begin
            longint c;
            frame_kind_t kind;
            bit [511:0] frame;
            real start;

            c = next_crossing;
            while (crossing < c)
                @(crossing);
            start = crossing_time[slot(c)] + latency_ns + offset_ns + wander_at($realtime) + boundary_shift_ns;
            kind = clock_stopped ? FRAME_SILENT : choose_kind(c);
            if (kind != FRAME_GOOD && grace_until[INDEX] < c + 8 * GRACE_FRAMES)
                grace_until[INDEX] = c + 8 * GRACE_FRAMES;
            frame = make_frame(c, kind, orbit_coded);
            sent_frame[slot(c)] = frame;
            sent_kind[slot(c)] = kind;
            sent_node[slot(c)] = INDEX;
            sent_last_bit[slot(c)] = start + early_ns + 31 * CROSSING_NS / 4.0;
            sent_valid[slot(c)] = 1'b1;

            // keep the clock running through the words that a boundary shift inserts
            if (boundary_shift_ns != shift_sent) begin
                while (last_end >= 0.0 && start - last_end > CROSSING_NS / 2.0 - 0.001 && !clock_stopped) begin
                    send_word('0, last_end);
                    last_end = last_end + CROSSING_NS / 2.0;
                end
                shift_sent = boundary_shift_ns;
            end

            send_frame(frame, start);
            last_end = start + 16 * CROSSING_NS / 2.0;
            frames_sent++;
            next_crossing = c + 8;
        end
    end
endmodule
