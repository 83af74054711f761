// Cases without a board reset

    // Count board reset pulses
    int board_resets = 0;

    always @(negedge board_reset_n)
        board_resets++;

    // Node resets at configuration and at their first release
    logic [7:0] node_reset_at_start;
    real        node_release [8] = '{8{-1.0}};

    initial begin
        #0.1;
        for (int n = 0; n < 8; n++)
            node_reset_at_start[n] = node_reset_of(n);
    end

    for (genvar n = 0; n < 8; n++) begin : g_node_release
        always @(negedge dut.inputs.g_node[n].u_node.rst_node)
            if (node_release[n] < 0.0)
                node_release[n] = $realtime;
    end

    function automatic logic node_reset_of(input int n);
        case (n)
            0: return dut.inputs.g_node[0].u_node.rst_node;
            1: return dut.inputs.g_node[1].u_node.rst_node;
            2: return dut.inputs.g_node[2].u_node.rst_node;
            3: return dut.inputs.g_node[3].u_node.rst_node;
            4: return dut.inputs.g_node[4].u_node.rst_node;
            5: return dut.inputs.g_node[5].u_node.rst_node;
            6: return dut.inputs.g_node[6].u_node.rst_node;
            default: return dut.inputs.g_node[7].u_node.rst_node;
        endcase
    endfunction

`ifndef NETLIST
    // Configuration values of the node clock lost flags and node_arst in unit 1
    logic [7:0] node_lost_at_start;
    logic [7:0] node_arst_at_start;

    initial begin
        #0.1;
        node_lost_at_start = dut.timing.node_lost;
        node_arst_at_start = dut.timing.node_arst;
    end
`endif

    // Reset values of every setting
    logic [23:0] reset_address [$];
    logic [31:0] reset_value [$];

    task automatic add_reset_value(input logic [23:0] address, input logic [31:0] value);
        reset_address.push_back(address);
        reset_value.push_back(value);
    endtask

    // Read every setting, one request per unit
    task automatic check_reset_values();
        logic [63:0] operations [$];
        logic [71:0] expected [$];
        int errors_before = host_errors;

        // board unit
        add_reset_value(24'h000002, 32'h0);
        add_reset_value(24'h000003, 32'h0200);
        add_reset_value(24'h000004, 32'h4D52_0001);
        add_reset_value(24'h000005, 32'hC0A8_010A);
        add_reset_value(24'h000006, 32'h0);
        add_reset_value(24'h000007, 32'h0);
        add_reset_value(24'h000008, 32'h0);
        add_reset_value(24'h000009, 32'h4D45);
        add_reset_value(24'h00000A, 32'h0);
        add_reset_value(24'h00000B, 32'h0);
        add_reset_value(24'h00000C, 32'h0);

        // timing, calibration, readout and aligner
        add_reset_value(24'h001000, 32'd0);
        add_reset_value(24'h001001, 32'd160);
        add_reset_value(24'h001002, 32'd2);
        add_reset_value(24'h001003, 32'd6);
        for (int e = 0; e < 64; e++)
            add_reset_value(24'h002000 | 24'(e), 32'h0001_0080);
        add_reset_value(24'h002040, 32'd0);
        add_reset_value(24'h002042, 32'd0);
        add_reset_value(24'h002043, FORWARD_ETA_RESET);
        add_reset_value(24'h003000, 32'd442);
        add_reset_value(24'h004000, 32'h14);

        // node units
        for (int n = 0; n < 8; n++) begin
            logic [23:0] unit = 24'(8 + n) << 12;
            add_reset_value(unit | 24'h000, 32'h44);
            add_reset_value(unit | 24'h008, 32'h0400_0000);
            add_reset_value(unit | 24'h00A, 32'h0);
            add_reset_value(unit | 24'h00C, 32'h0);
            for (int l = 0; l < 16; l++)
                add_reset_value(unit | 24'h010 | 24'(l), 32'h0);
        end

        foreach (reset_address[i]) begin
            operations.push_back(read_op(reset_address[i]));
            expected.push_back(answer(read_op(reset_address[i]) | 64'(reset_value[i]), 8'd0));
            if (i == reset_address.size() - 1 || reset_address[i + 1][15:12] != reset_address[i][15:12]) begin
                host_expect(operations, expected, $sformatf("reset values of unit %0d", reset_address[i][15:12]));
                operations = {};
                expected = {};
            end
        end
        require(host_errors == errors_before,
                $sformatf("every one of %0d settings at its reset value", reset_address.size()));
    endtask

    // Start from configuration alone, with the nodes placed as in latency_0
    task automatic case_no_board_reset();
        if (!$test$plusargs("no_board_reset")) begin
            $display("  FAIL case no_board_reset needs +no_board_reset");
            failures++;
            return;
        end
        case_latency();

        $display("  %0.3f ns: reading every setting back", $realtime);
        host_open();
        check_reset_values();
        require(board_resets == 0, "board_reset_n never asserted");

        // A node unit must stay in reset from configuration until unit 1 has qualified its
        // clock, which takes at least one monitor window
`ifndef NETLIST
        require(node_lost_at_start === 8'hFF && node_arst_at_start === 8'hFF,
                $sformatf("unit 1 node clock lost flags %h and node_arst %h at configuration, every node held",
                          node_lost_at_start, node_arst_at_start));
`endif
        for (int n = 0; n < 8; n++)
            require(node_reset_at_start[n] === 1'b1 && node_release[n] >= real'(WINDOW_CYCLES) * 8.0,
                    $sformatf("node %0d unit in reset at configuration (%b), first released at %0.3f ns", n,
                              node_reset_at_start[n], node_release[n]));
    endtask
