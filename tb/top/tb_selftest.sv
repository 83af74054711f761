`timescale 1ns / 1ps

// Testbench self-test on an ideal board
module tb_selftest;
    import tb_pkg::*;

    import "DPI-C" function void model_link_serialize(input bit [191:0] record, output bit [31:0] lanes[17]);

    localparam int RECORD_LATENCY = 12;
    localparam int CABLE_PHASE [8] = '{3, 6, 0, 5, 1, 7, 2, 4};

    logic         bunch_clk;
    logic         eth_osc;
    logic         bcr;
    logic         accept;
    logic [127:0] node_line;
    logic [7:0]   node_clk;
    logic [15:0]  link_data = '0;
    logic         link_clk = 1'b0;
    string        fault = "none";
    int           frames_checked = 0;
    int           frames_wrong = 0;
    int           failures = 0;

    tb_clocks clocks (.bunch_clk(bunch_clk), .eth_osc(eth_osc), .bcr(bcr),
                      .accept(accept));

    link_receiver receiver (.lane(link_data), .clock_lane(link_clk));

    for (genvar n = 0; n < 8; n++) begin : nodes
        logic [15:0] rise_bits;
        logic [15:0] fall_bits;
        logic [511:0] words = '0;

        node_model #(.INDEX(n)) node (.line(node_line[16 * n +: 16]), .clock(node_clk[n]));

        // capture each line on both clock edges, as the IDDRX1F does
        always @(posedge node_clk[n])
            rise_bits <= node_line[16 * n +: 16] ^ ((fault == "line" && n == 4) ? 16'h0020 : 16'h0000);
        always @(negedge node_clk[n]) begin
            fall_bits = node_line[16 * n +: 16];
            words = {fall_bits, rise_bits, words[511:32]};
        end

        // compare the last sixteen words with the frame once it has ended
        initial begin
            #1;
            node.phase = CABLE_PHASE[n];
            node.offset_ns = 3.3 * n;
            node.wander_ns = 0.3;
            node.wander_ppm = 20.0;
            wait (node.frames_sent > 2);
            forever begin
                longint c;
                @(node.frames_sent);
                c = node.next_crossing - 8;
                #1;
                frames_checked++;
                if (words != sent_frame[slot(c)]) begin
                    frames_wrong++;
                    if (frames_wrong <= 5)
                        $display("  WRONG node %0d frame of crossing %0d as seen on the lines", n, c);
                end
            end
        end
    end

    // Send each crossing's expected record a fixed number of crossings later, as
    // an ideal board would, starting 2 ns after the bunch clock edge.
    initial begin
        bit [191:0] record;
        bit [31:0]  lanes [17];
        longint     c;
        wait (crossing >= 0);
        forever begin
            @(posedge bunch_clk);
            #2.0;
            c = crossing - RECORD_LATENCY;
            if (fault == "stale" && crossing % 101 == 0)
                c = c - 8;
            if (c >= 0 && sent_valid[slot(c)] && sent_kind[slot(c)] == FRAME_GOOD)
                model_process_crossing(sent_frame[slot(c)], bcn_of(c), 1, 0, 0, record);
            else
                model_record_empty(bcn_of(c < 0 ? 0 : c), 0, 0, record);
            if (fault == "lane" && crossing % 97 == 0)
                record[12 * 3 + 5] = ~record[12 * 3 + 5];
            model_link_serialize(record, lanes);
            if (fault == "clock" && crossing % 89 == 0)
                lanes[16][7] = 1'b1;
            for (int t = 0; t < 12; t++) begin
                if (t > 0)
                    #(CROSSING_NS / 12.0);
                for (int k = 0; k < 16; k++)
                    link_data[k] = lanes[k][t];
                link_clk = lanes[16][t];
            end
        end
    end

    initial begin
        if ($value$plusargs("fault=%s", fault)) ;
        $display("tb_selftest: ideal board, planted fault %s", fault);
        model_cal_reset();
        bcr_crossing = 20;
        nodes[0].node.error_per_mille = 50;
        nodes[3].node.error_per_mille = 50;
        global_grace_until = 40;
        receiver.enabled = 1'b1;
        wait (crossing >= 1500);
        $display("tb_selftest: %0d frames checked on the lines, %0d wrong", frames_checked, frames_wrong);
        $display("tb_selftest: %0d records, %0d good, %0d flagged, %0d wrong, %0d bad CRC, %0d clock-lane errors",
                 records_seen, records_good, records_empty, records_wrong, records_bad_crc,
                 receiver.pattern_errors);
        if (record_latency != RECORD_LATENCY) begin
            $display("  FAIL record latency %0d, expected %0d", record_latency, RECORD_LATENCY);
            failures++;
        end
        if (frames_checked < 1000 || frames_wrong != 0 || records_good < 1200 || records_empty == 0 ||
            records_wrong != 0 || records_bad_crc != 0 || receiver.pattern_errors != 0)
            failures++;
        $display("RESULT selftest %s", failures == 0 ? "PASS" : "FAIL");
        $finish;
    end
endmodule
