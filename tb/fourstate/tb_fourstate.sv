`timescale 1ns / 1ps

// Four-state output check
module tb_fourstate;
    import merger_pkg::*;

    localparam int WINDOW_CYCLES = 2500;
    localparam real CROSSING_NS = 25.0;
    localparam real FIRST_EDGE_NS = 7.0;
    localparam real NODE_LATENCY_NS = 240.0;
    localparam longint BCR_CROSSING = 3000;
    localparam int ACCEPT_SPACING = 211;
    localparam int PORTS = 11;

    // Board pins
    logic         bunch_clk = 1'b0;
    logic         eth_osc = 1'b0;
    logic         rgmii_rxc = 1'b0;
    logic         rgmii_rx_ctl = 1'b0;
    logic [3:0]   rgmii_rxd = 4'd0;
    logic         bcr = 1'b0;
    logic         accept = 1'b0;
    logic         board_reset_n;
    wire  [127:0] node_line;
    wire  [7:0]   node_clk;
    logic [15:0]  link_data;
    logic         link_clk;
    logic [3:0]   rgmii_txd;
    logic         rgmii_tx_ctl;
    logic         rgmii_txc;
    logic         mdc;
    wire          mdio;
    logic         phy_reset_n;
    logic [3:0]   led;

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

    // MDIO is pulled up on the board, as IEEE 802.3 clause 22 requires
    pullup (mdio);

    // Run settings
    real    check_us = 60.0;
    real    ready_limit_us = 200.0;
    string  plant = "";
    longint crossing = -1;
    int     accepts_sent = 0;

    initial begin
        if ($value$plusargs("check_us=%f", check_us)) ;
        if ($value$plusargs("plant=%s", plant)) ;
    end

    // Bunch clock, BCR and accepts
    function automatic int bcn_of(input longint c);
        return int'(((c - BCR_CROSSING) % ORBIT_LENGTH + ORBIT_LENGTH) % ORBIT_LENGTH);
    endfunction

    initial begin
        #(FIRST_EDGE_NS);
        forever begin
            crossing = crossing + 1;
            bunch_clk = 1'b1;
            #(CROSSING_NS / 2.0);
            bunch_clk = 1'b0;

            // Change BCR and accept on the falling edge. The board loads the BCN offset in
            // the crossing after the one in which it samples the BCR.
            bcr = bcn_of(crossing + 2) == 0;
            accept = crossing % ACCEPT_SPACING == 0;
            if (accept)
                accepts_sent++;
            #(CROSSING_NS / 2.0);
        end
    end

    // Ethernet oscillator and PHY receive clock
    always #20.0 eth_osc = ~eth_osc;
    always #4.0 rgmii_rxc = ~rgmii_rxc;

    // Shorten the Ethernet start-up hold to 20 us, as the top-level testbench does
    always @(negedge dut.rst_eth) begin
        #20000.0;
        if (dut.ethernet.restarting === 1'b1 && dut.rst_eth === 1'b0) begin
            force dut.ethernet.startup_count = 21'(1_250_000 - 2);
            #1;
            release dut.ethernet.startup_count;
        end
    end

    // Node frames
    // Positions 0 to 7 carry phases 3, 6, 0, 5, 1, 7, 2 and 4
    localparam logic [23:0] CABLE_PHASES = {3'd4, 3'd2, 3'd7, 3'd1, 3'd5, 3'd0, 3'd6, 3'd3};

    function automatic logic [511:0] make_frame(input longint c);
        logic [511:0] frame = '0;
        logic [15:0] crc = FRAME_CRC_PRESET;
        frame[FRAME_BCN_LSB +: 12] = 12'(bcn_of(c));
        for (int j = 0; j < JET_COUNT; j++) begin
            logic [28:0] jet;
            jet[JET_ET1_LSB +: JET_ET1_BITS] = 9'((c * 7 + j * 31) % 509);
            jet[JET_ET2_LSB +: JET_ET2_BITS] = 10'((c * 13 + j * 17) % 1021);
            jet[JET_ETA_LSB +: 5] = 5'(c + 3 * j);
            jet[JET_PHI_LSB +: 5] = 5'(c * 5 + j);
            frame[FRAME_JETS_LSB + JET_BITS * j +: JET_BITS] = jet;
        end
        for (int w = 0; w < FRAME_WORDS; w++)
            crc = frame_crc_word(crc, frame[32 * w +: 32], w == FRAME_WORDS - 1 ? 16 : 32);
        frame[FRAME_CRC_LSB +: 16] = crc;
        return frame;
    endfunction

    for (genvar n = 0; n < NODE_COUNT; n++) begin : nodes
        logic [15:0] line = '0;
        logic        clock = 1'b0;

        assign node_line[16 * n +: 16] = line;
        assign node_clk[n] = clock;

        // Send every eighth crossing back to back, with the clock edge in the middle
        // of each half word
        initial begin
            longint c;
            logic [511:0] frame;
            real start;
            real word_start;

            c = longint'(CABLE_PHASES[3 * n +: 3]);
            forever begin
                frame = make_frame(c);
                start = FIRST_EDGE_NS + CROSSING_NS * real'(c) + NODE_LATENCY_NS;
                for (int w = 0; w < FRAME_WORDS; w++) begin
                    word_start = start + real'(w) * CROSSING_NS / 2.0;
                    if (word_start > $realtime)
                        #(word_start - $realtime);
                    line = frame[32 * w +: 16];
                    #(CROSSING_NS / 8.0);
                    clock = 1'b1;
                    #(CROSSING_NS / 8.0);
                    line = frame[32 * w + 16 +: 16];
                    #(CROSSING_NS / 8.0);
                    clock = 1'b0;
                end
                c = c + 8;
            end
        end
    end

    // Ports under check
    string      port_name [PORTS] = '{"link_data", "link_clk", "rgmii_txc", "rgmii_tx_ctl", "rgmii_txd", "mdc",
                                      "mdio", "mdio_out", "mdio_enable", "phy_reset_n", "led"};
    localparam logic [5 * PORTS - 1:0] PORT_WIDTHS = {5'd4, 5'd1, 5'd1, 5'd1, 5'd1, 5'd1, 5'd4, 5'd1, 5'd1, 5'd1, 5'd16};
    wire [16 * PORTS - 1:0] port_value;

    assign port_value[0 +: 16] = link_data;
    assign port_value[16 +: 16] = 16'(link_clk);
    assign port_value[32 +: 16] = 16'(rgmii_txc);
    assign port_value[48 +: 16] = 16'(rgmii_tx_ctl);
    assign port_value[64 +: 16] = 16'(rgmii_txd);
    assign port_value[80 +: 16] = 16'(mdc);
    assign port_value[96 +: 16] = 16'(mdio);
    assign port_value[112 +: 16] = 16'(dut.mdio_out);
    assign port_value[128 +: 16] = 16'(dut.mdio_enable);
    assign port_value[144 +: 16] = 16'(phy_reset_n);
    assign port_value[160 +: 16] = 16'(led);

    function automatic string shown(input int port);
        string text = "";
        for (int b = int'(PORT_WIDTHS[5 * port +: 5]) - 1; b >= 0; b--)
            text = {text, $sformatf("%b", port_value[16 * port + b])};
        return text;
    endfunction

    // Reduce to one bit, because $isunknown of this part-select flagged known values in Icarus 13
    function automatic bit unknown(input int port);
        logic [15:0] value;
        value = port_value[16 * port +: 16];
        return (^value) === 1'bx;
    endfunction

    // First unknown value per port, before and inside the checked interval
    bit    checking = 1'b0;
    bit    released = 1'b0;
    int    changes [PORTS];
    real   early_unknown [PORTS];
    real   early_known [PORTS];
    real   first_unknown [PORTS];
    string first_value [PORTS];

    initial
        for (int p = 0; p < PORTS; p++) begin
            changes[p] = 0;
            early_unknown[p] = -1.0;
            early_known[p] = -1.0;
            first_unknown[p] = -1.0;
        end

    task automatic note(input int port);
        if (checking)
            changes[port]++;
        if (!unknown(port)) begin
            if (released && !checking && early_unknown[port] >= 0.0 && early_known[port] < 0.0) begin
                early_known[port] = $realtime;
                $display("  %0.3f ns: %s is known from here on", $realtime, port_name[port]);
            end
            return;
        end
        if (checking && first_unknown[port] < 0.0) begin
            first_unknown[port] = $realtime;
            first_value[port] = shown(port);
            $display("  %0.3f ns: FAIL %s is %s", $realtime, port_name[port], first_value[port]);
        end else if (released && !checking && (early_unknown[port] < 0.0 || early_known[port] >= 0.0)) begin
            early_unknown[port] = $realtime;
            early_known[port] = -1.0;
            $display("  %0.3f ns: %s is %s before the checked interval", $realtime, port_name[port],
                     shown(port));
        end
    endtask

    // Check every value that a port takes
    for (genvar p = 0; p < PORTS; p++) begin : watch
        always @(port_value[16 * p +: 16])
            note(p);
    end

    // Plant an unknown value for the check's own test
    task automatic plant_fault();
        if (plant == "")
            return;
        #1000.0;
        $display("  %0.3f ns: planting %s", $realtime, plant);
        if (plant == "link_aligned")
            force dut.clocks.link_aligned = 1'bx;
        else if (plant == "phy_reset")
            force dut.ethernet.phy_rst_n = 1'bx;
        else
            $display("  FAIL unknown fault %s", plant);
        #100.0;
        release dut.clocks.link_aligned;
        release dut.ethernet.phy_rst_n;
    endtask

    // Count the events that reach the core with a good verdict
    int good_events = 0;

    always @(posedge dut.clk_core)
        if (dut.ev_verdict_valid === 1'b1 && dut.ev_good === 1'b1)
            good_events++;

    // Report progress every 10 us
    initial forever begin
        #10000.0;
        $display("  %0.3f ns: crossing %0d, LEDs %b, PHY reset %b, receivers locked %b, %0d accepts, %0d good events",
                 $realtime, crossing, led, phy_reset_n, dut.inputs.locked, accepts_sent, good_events);
        $fflush();
    end

    // Reset, qualification, checked interval
    real ready_time;
    int  passed = 0;
    int  failed = 0;

    initial begin
        $display("tb_fourstate: window %0d cycles, BCR at crossing %0d, accept every %0d crossings",
                 WINDOW_CYCLES, BCR_CROSSING, ACCEPT_SPACING);
        // Assert the board reset after time zero, so the asynchronous resets see an edge
        #10.0;
        board_reset_n = 1'b0;
        #990.0;
        board_reset_n = 1'b1;
        released = 1'b1;
        $display("  %0.3f ns: board reset released", $realtime);

        // Wait until every domain is out of reset and the PHY is released
        fork
            wait (led === 4'b1111 && phy_reset_n === 1'b1);
            #(ready_limit_us * 1000.0);
        join_any
        disable fork;
        if (led !== 4'b1111 || phy_reset_n !== 1'b1) begin
            $display("  FAIL board not ready %0.1f us after the reset release (LEDs %b, PHY reset %b)",
                     ready_limit_us, led, phy_reset_n);
            $display("0 passed, %0d failed", PORTS);
            $finish;
        end
        ready_time = $realtime;
        $display("  %0.3f ns: every domain out of reset, checking %0.1f us", ready_time, check_us);

        // Check every change, and the values held once the port assignments have settled
        checking = 1'b1;
        #1.0;
        for (int p = 0; p < PORTS; p++)
            note(p);
        fork
            plant_fault();
        join_none
        #(check_us * 1000.0);
        checking = 1'b0;

        $display("tb_fourstate: checked from %0.3f ns to %0.3f ns, crossings up to %0d, %0d accepts, %0d good events",
                 ready_time, $realtime, crossing, accepts_sent, good_events);
        for (int p = 0; p < PORTS; p++) begin
            if (first_unknown[p] < 0.0) begin
                passed++;
                $display("pass %-12s %0d changes, none unknown", port_name[p], changes[p]);
            end else begin
                failed++;
                $display("FAIL %-12s %0d changes, first unknown %s at %0.3f ns", port_name[p], changes[p],
                         first_value[p], first_unknown[p]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
