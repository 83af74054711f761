`timescale 1ns / 1ps

// Merger board testbench
module tb_top;
    import tb_pkg::*;
    import host_pkg::*;

    logic         bunch_clk;
    logic         eth_osc;
    logic         rgmii_rxc;
    logic         rgmii_rx_ctl;
    logic [3:0]   rgmii_rxd;
    logic         bcr;
    logic         accept;
    // High at time 0, so that the board reset pulse below gives every synchronizer an edge
    logic         board_reset_n = 1'b1;
    logic [127:0] node_line;
    logic [7:0]   node_clk;
    logic [15:0]  link_data;
    logic         link_clk;
    logic [3:0]   rgmii_txd;
    logic         rgmii_tx_ctl;
    logic         rgmii_txc;
    logic         mdc;
    wire          mdio;
    logic         phy_reset_n;
    logic [3:0]   led;

    string  case_name = "smoke";
    longint crossings = 4000;
    real    node_latency_ns = 240.0;
    int     failures = 0;

    tb_clocks clocks (.bunch_clk(bunch_clk), .eth_osc(eth_osc), .bcr(bcr),
                      .accept(accept));

    // nodes, cabled in an order that differs from their phases
    localparam int CABLE_PHASE [8] = '{3, 6, 0, 5, 1, 7, 2, 4};

    for (genvar n = 0; n < 8; n++) begin : nodes
        node_model #(.INDEX(n)) node (.line(node_line[16 * n +: 16]), .clock(node_clk[n]));
    end

    merger_top #(.WINDOW_CYCLES(WINDOW_CYCLES)) dut (
        .bunch_clk     (bunch_clk),
        .eth_osc       (eth_osc),
        .board_reset_n (board_reset_n),
        .accept        (accept),
        .bcr           (bcr),
        .node_line     (node_line),
        .node_clk      (node_clk),
        .link_data     (link_data),
        .link_clk      (link_clk),
        .rgmii_rxc     (rgmii_rxc),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_rxd     (rgmii_rxd),
        .rgmii_txc     (rgmii_txc),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .rgmii_txd     (rgmii_txd),
        .mdc           (mdc),
        .mdio          (mdio),
        .phy_reset_n   (phy_reset_n),
        .led           (led)
    );

    pullup (mdio);

    // PHY management model, off unless a case sets phy_answers. It answers every read with
    // 0x1234 plus the register number. Without it a read finds the pull-up and returns all ones.
    bit          phy_answers = 1'b0;
    logic        phy_drive;
    logic        phy_data;

    assign mdio = phy_drive ? phy_data : 1'bz;

    mdio_phy_model phy (.mdc(mdc), .enable(phy_answers), .board_bit(mdio), .drive(phy_drive), .data(phy_data));

    link_receiver receiver (.lane(link_data), .clock_lane(link_clk));

    // report progress every 100 us
    initial forever begin
        #100000;
        $display("  %0.3f ns: crossing %0d, %0d records, %0d good, %0d wrong", $realtime, crossing,
                 records_seen, records_good, records_wrong);
        $fflush();
    end

    // report the status LEDs (core out of reset, link aligned, system PLL, Ethernet PLL)
    always @(led)
        $display("  %0.3f ns: status LEDs %b", $realtime, led);

    // count the ALIGNWD pulses that slip the link clock
    int link_slips = 0;

    always @(posedge dut.clocks.align_word)
        link_slips++;

    // hold accepts while the records report busy
    always @(posedge bunch_clk)
        clocks.hold_accepts <= busy_now;

    // Wait for the core to leave reset, then allow flagged records until the
    // board has seen a BCR and every node has locked.
    task automatic wait_board_ready();
        real start = $realtime;
        while (led[3] !== 1'b1 && $realtime - start < 20.0e6)
            @(led);
        if (led[3] !== 1'b1) begin
            $display("  FAIL core still in reset 20 ms after %0.3f ns", start);
            failures++;
            finish_run();
        end
        $display("  %0.3f ns: core out of reset after %0.3f us", $realtime, ($realtime - start) / 1000.0);
        grace_global(600);
        keep_wanted_settings();
    endtask

    task automatic wait_crossings(input longint count);
        longint target = crossing + count;
        while (crossing < target)
            @(crossing);
    endtask

    // Allow flagged records until the board has seen a BCR and every node has
    // relocked after a disturbance that starts now.
    task automatic grace_global(input int extra_crossings);
        longint next_bcr = crossing + ((clocks.bcr_bcn - bcn_of(crossing)) % ORBIT + ORBIT) % ORBIT;
        global_grace_until = next_bcr + extra_crossings;
        bcn_valid_from = next_bcr;
    endtask

    initial begin
        int value;
        if ($value$plusargs("case=%s", case_name)) ;
        if ($value$plusargs("crossings=%d", value))
            crossings = value;
        if ($value$plusargs("seed=%d", value))
            seed = value;
        if ($value$plusargs("bcr_bcn=%d", value))
            clocks.bcr_bcn = value;
        if ($value$plusargs("node_latency_ns=%f", node_latency_ns)) ;
        void'($urandom(seed));
        model_cal_reset();
        cal_init();
        bcr_crossing = 200;
        $display("tb_top: case %s, %0d crossings, seed %0d", case_name, crossings, seed);
    end

    // node settings common to every case
    initial begin
        #1;
        nodes[0].node.phase = CABLE_PHASE[0];
        nodes[1].node.phase = CABLE_PHASE[1];
        nodes[2].node.phase = CABLE_PHASE[2];
        nodes[3].node.phase = CABLE_PHASE[3];
        nodes[4].node.phase = CABLE_PHASE[4];
        nodes[5].node.phase = CABLE_PHASE[5];
        nodes[6].node.phase = CABLE_PHASE[6];
        nodes[7].node.phase = CABLE_PHASE[7];
    end

    `include "tb_host.svh"
    `include "tb_cases.svh"
    `include "tb_host_cases.svh"
    `include "tb_long_cases.svh"
    `include "tb_layout_cases.svh"
    `include "tb_boot_cases.svh"

    // With +no_board_reset the board starts from its configuration alone
    initial begin
        #2;
        if (!$test$plusargs("no_board_reset")) begin
            board_reset_n = 1'b0;
            #1000;
            board_reset_n = 1'b1;
        end
        receiver.enabled = 1'b1;
        wait_board_ready();
        run_case(case_name);
        if (compare_wanted)
            compare_layouts();
        finish_run();
    end

    // count reads of node 7's buffer that met a write
    function automatic int late_collisions();
        return dut.inputs.g_node[7].u_node.u_receiver.u_words.collisions +
               dut.inputs.g_node[7].u_node.u_receiver.u_tags.collisions;
    endfunction

    // read the aligner's phase margin monitor
    function automatic int margin_of(input int n);
        return int'(dut.inputs.u_aligner.margin_min[5 * n +: 5]);
    endfunction

    // print the figures and the verdict
    task automatic finish_run();
        $display("tb_top: %0d records, %0d good, %0d flagged, %0d wrong, %0d bad CRC, %0d clock-lane errors, %0d cut by resets, %0d accepts",
                 records_seen, records_good, records_empty, records_wrong, records_bad_crc,
                 receiver.pattern_errors, records_cut, clocks.accepts_sent);
        $display("tb_top: smallest phase margin per receiver %0d %0d %0d %0d %0d %0d %0d %0d node periods",
                 margin_of(0), margin_of(1), margin_of(2), margin_of(3), margin_of(4), margin_of(5),
                 margin_of(6), margin_of(7));
        for (int n = 0; n < 8; n++)
            if (latency_count[n] > 0)
                $display("tb_top: node %0d (phase %0d) latency %0.0f to %0.0f ps, %0.3f to %0.3f core cycles, %0d records",
                         n, CABLE_PHASE[n], latency_min[n], latency_max[n], latency_min[n] / 12500.0,
                         latency_max[n] / 12500.0, latency_count[n]);
        if (records_good == 0) begin
            $display("tb_top: no good record was received");
            failures++;
        end
        // The core's flagged records of BCN 0 during a reload with busy set equal the link's
        // filler bit for bit, so both are counted here
        $display("tb_top: layout %0d at the end, %0d record settings, %0d filler records (%0d layout 1, %0d layout 2), %0d setting order errors",
                 settings_layout[settings_count - 1], settings_count, records_filler, fillers_of_layout[1],
                 fillers_of_layout[2], settings_order_errors);
        $display("tb_top: good records with the overflow bit %0d in layout 1, %0d in layout 2, %0d of them from a forward field alone",
                 overflows_of_layout[1], overflows_of_layout[2], overflows_forward);
        if ($test$plusargs("require_fillers") && fillers_of_layout[layout_wanted] == 0) begin
            $display("tb_top: no filler record in layout %0d was received", layout_wanted);
            failures++;
        end
`ifndef NETLIST
        if ($test$plusargs("link_status_in_reset") && link_status_reads == 0) begin
            $display("tb_top: LINK_STATUS was not read while the core was held in reset");
            failures++;
        end
`endif
        if (records_unchecked > 0)
            $display("tb_top: %0d records not checked while the settings were written", records_unchecked);
        if (host.frames_sent > 0)
            $display("tb_top: host sent %0d frames, %0d register replies, %0d ignored, %0d host errors, %0d datagrams, %0d wrong",
                     host.frames_sent, replies_received, replies_ignored, host_errors, ro_datagrams, ro_errors);
        if (records_wrong != 0 || records_bad_crc != 0 || receiver.pattern_errors != 0 || host_errors != 0 ||
            ro_errors != 0 || settings_order_errors != 0)
            failures++;
        if (failures == 0)
            $display("RESULT %s PASS", case_name);
        else
            $display("RESULT %s FAIL (%0d checks failed)", case_name, failures);
        $finish;
    endtask
endmodule
