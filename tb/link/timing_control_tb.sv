`timescale 1ns / 1ps

// Timing and control testbench
module timing_control_tb;
  import merger_pkg::*;
  `include "link_check.svh"

  localparam int  WINDOW_CYCLES = 12500;
  localparam real TICK = 25.0 / 12.0;

  // Clocks from one tick, rising edges of a crossing meet at tick 0
  logic   clk_link = 1'b0;
  logic   clk_core = 1'b0;
  logic   clk_bunch = 1'b0;
  logic   clk_eth = 1'b0;
  logic   clk_eth_rx = 1'b0;
  logic [7:0] clk_node = '0;
  longint tick = 0;
  bit     system_clocks_on = 1'b1;
  bit [7:0] node_on = '1;

  initial begin
    forever begin
      #((tick + 1) * TICK - $realtime);
      tick = tick + 1;
      if (system_clocks_on) begin
        clk_link  = (tick % 4) < 2;
        clk_core  = (tick % 6) < 3;
        clk_bunch = (tick % 12) < 6;
      end
    end
  end

  initial begin
    #0.3;
    forever #4.0 clk_eth = ~clk_eth;
  end

  initial begin
    #1.7;
    forever #3.9995 clk_eth_rx = ~clk_eth_rx;
  end

  for (genvar n = 0; n < 8; n++) begin : g_node
    initial begin
      #(0.9 * n + 0.1);
      forever begin
        #6.25;
        if (node_on[n])
          clk_node[n] = ~clk_node[n];
      end
    end
  end

  // Device under test
  logic        board_reset = 1'b1;
  logic        accept_in = 1'b0;
  logic        bcr_in = 1'b0;
  logic        sys_pll_locked = 1'b0;
  logic        eth_pll_locked = 1'b0;
  logic        link_aligned = 1'b0;
  logic        rst_core;
  logic        rst_bunch;
  logic        rst_link;
  logic        rst_eth;
  logic [7:0]  node_arst;
  logic        core_phase;
  logic [11:0] core_bcn;
  logic [15:0] core_orbit;
  logic        core_bcn_valid;
  logic        core_bcr;
  logic        core_accept;
  logic [11:0] core_accept_bcn;
  logic [1:0]  core_accept_orbit;
  logic [11:0] clock_present;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  timing_control #(.WINDOW_CYCLES(WINDOW_CYCLES)) dut (.*);

  // Register access on the Ethernet clock
  task automatic reg_access(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int wait_cycles;
    @(posedge clk_eth);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = {4'd1, offset};
    reg_wdata = wdata;
    @(posedge clk_eth);
    #1;
    reg_req = 1'b0;
    wait_cycles = 0;
    while (!reg_ack && wait_cycles < 1024) begin
      @(posedge clk_eth);
      #1;
      wait_cycles = wait_cycles + 1;
    end
    expect_true(reg_ack, "register access not acknowledged");
    rdata = reg_rdata;
    error = reg_error;
  endtask

  // Core phase must be 0 in the core cycle that starts at a bunch edge
  int phase_errors = 0;
  bit phase_checking = 1'b0;

  always @(posedge clk_core) begin
    int expected_phase;
    expected_phase = int'((tick % 12) / 6);
    #1;
    if (phase_checking && dut.phase_locked && core_phase != 1'(expected_phase))
      phase_errors = phase_errors + 1;
  end

  // The applied bunch settings must not move while the Ethernet domain restarts
  bit watch_settings = 1'b0;
  int settings_changes = 0;

  always @(posedge clk_bunch)
    if (watch_settings && (dut.applied_offset != 12'd100 || dut.applied_latency != 12'd150))
      settings_changes = settings_changes + 1;

  // Pins driven just after a bunch edge, as the central trigger does
  task automatic pulse_pin(input bit is_bcr);
    @(posedge clk_bunch);
    #2;
    if (is_bcr) bcr_in = 1'b1; else accept_in = 1'b1;
    @(posedge clk_bunch);
    #2;
    bcr_in = 1'b0;
    accept_in = 1'b0;
  endtask

  task automatic wait_core_event(input bit want_bcr, output bit seen, input int limit);
    int cycles;
    cycles = 0;
    seen = 1'b0;
    while (cycles < limit && !seen) begin
      @(posedge clk_core);
      #1;
      seen = want_bcr ? core_bcr : core_accept;
      cycles = cycles + 1;
    end
  endtask

  realtime released_at;

  task automatic wait_release(output realtime taken, input realtime limit);
    realtime start;
    start = $realtime;
    while ((rst_core || rst_bunch || rst_link) && $realtime - start < limit)
      #100;
    taken = $realtime - start;
  endtask

  logic [31:0] value;
  bit          error;
  bit          seen;
  realtime     taken;
  int          first_bcn;
  int          orbit_before;

  initial begin
    $display("timing_control_tb: resets, clock monitors, BCN, accept, settings");

    // Board power-up
    #50;
    board_reset = 1'b0;
    eth_pll_locked = 1'b1;
    @(posedge clk_eth);
    while (rst_eth) @(posedge clk_eth);

    begin_test("register access in the first Ethernet cycle after reset");
    reg_access(1'b0, 12'h001, '0, value, error);
    expect_true(!error && value == 32'd160, $sformatf("accept latency reads %0d", value));
    reg_access(1'b0, 12'h00B, '0, value, error);
    expect_true(error, "bunch counters readable while the bunch domain is in reset");
    reg_access(1'b1, 12'h000, 32'd3564, value, error);
    expect_true(error, "BCN offset of 3564 accepted");
    reg_access(1'b1, 12'h000, 32'd100, value, error);
    expect_true(!error, "BCN offset write refused");
    reg_access(1'b1, 12'h001, 32'd150, value, error);
    expect_true(!error, "accept latency write refused");
    end_test();

    // System PLL locks, then link alignment
    begin_test("reset release after lock and clock qualification");
    sys_pll_locked = 1'b1;
    #1000;
    expect_true(rst_core && rst_bunch && rst_link, "reset released before qualification");
    link_aligned = 1'b1;
    wait_release(taken, 2ms);
    expect_true(!rst_core && !rst_bunch && !rst_link, "domains still in reset");
    $display("    system domains released %0.1f us after lock", taken / 1000.0);
    expect_true(taken < 4 * WINDOW_CYCLES * 8.0, "release took more than four windows");
    expect_true(node_arst == 8'h00, $sformatf("node resets %02h", node_arst));
    reg_access(1'b0, 12'h009, '0, value, error);
    expect_true(value[11:0] == 12'hFFF, $sformatf("clock present %03h", value[11:0]));
    end_test();

    begin_test("clock counts");
    for (int n = 0; n < 12; n++) begin
      int target;
      target = (n == 0) ? 1000 : (n == 2) ? 3000 : (n == 11) ? 3125 : 2000;
      reg_access(1'b0, 12'h010 + 12'(n), '0, value, error);
      expect_true(!error && int'(value) >= target - 3 && int'(value) <= target + 3,
                  $sformatf("clock %0d counts %0d, expected %0d", n, value, target));
    end
    end_test();

    // Bunch counter and core timing signals
    begin_test("core phase from the bunch clock");
    phase_checking = 1'b1;
    #2000;
    expect_true(phase_errors == 0, $sformatf("%0d core cycles with the wrong phase", phase_errors));
    end_test();

    begin_test("BCR loads the offset");
    expect_true(!core_bcn_valid, "BCN valid before the first BCR");
    fork
      pulse_pin(1'b1);
      wait_core_event(1'b1, seen, 20);
    join
    expect_true(seen && core_bcn == 12'd100 && core_bcn_valid && core_phase == 1'b0,
                $sformatf("BCR gave BCN %0d valid %0d", core_bcn, core_bcn_valid));
    first_bcn = int'(core_bcn);
    orbit_before = int'(core_orbit);
    repeat (2 * (ORBIT_LENGTH - 100)) @(posedge clk_core);
    #1;
    expect_true(core_bcn == 12'd0 && int'(core_orbit) == orbit_before + 1,
                $sformatf("after the wrap BCN %0d orbit %0d", core_bcn, core_orbit));
    reg_access(1'b0, 12'h00C, '0, value, error);
    expect_true(!error && value == 0, $sformatf("%0d BCR errors", value));
    end_test();

    begin_test("accept names the crossing latency before");
    for (int i = 0; i < 5; i++) begin
      int bcn_at_accept;
      fork
        pulse_pin(1'b0);
        wait_core_event(1'b0, seen, 20);
      join
      bcn_at_accept = (int'(core_bcn) + ORBIT_LENGTH - 150 - 1) % ORBIT_LENGTH;
      expect_true(seen && core_phase == 1'b0, "no core accept in phase 0");
      expect_true(int'(core_accept_bcn) == bcn_at_accept,
                  $sformatf("accept names %0d with core BCN %0d", core_accept_bcn, core_bcn));
      repeat (300 + 700 * i) @(posedge clk_bunch);
    end
    end_test();

    // A node clock stops and returns
    begin_test("node clock loss and qualification");
    node_on[3] = 1'b0;
    #1000;
    expect_true(node_arst == 8'h08, $sformatf("node resets %02h after clock 3 stopped", node_arst));
    expect_true(!rst_core && !rst_bunch, "system domains reset by a node clock");
    node_on[3] = 1'b1;
    taken = $realtime;
    while (node_arst[3] && $realtime - taken < 2ms) #100;
    taken = $realtime - taken;
    $display("    node 3 released %0.1f us after its clock returned", taken / 1000.0);
    expect_true(!node_arst[3], "node 3 still in reset");
    expect_true(taken >= 2 * WINDOW_CYCLES * 8.0, "node released before two good windows");
    end_test();

    // Link alignment lost alone
    begin_test("link reset alone");
    link_aligned = 1'b0;
    #100;
    expect_true(rst_link && !rst_core && !rst_bunch, "link alignment loss reset other domains");
    link_aligned = 1'b1;
    #200;
    expect_true(!rst_link, "link reset not released");
    end_test();

    // Ethernet reset alone: no other domain resets and the settings are kept
    begin_test("Ethernet reset alone");
    watch_settings = 1'b1;
    eth_pll_locked = 1'b0;
    #200;
    eth_pll_locked = 1'b1;
    @(posedge clk_eth);
    while (rst_eth) @(posedge clk_eth);
    reg_access(1'b0, 12'h000, '0, value, error);
    expect_true(error, "BCN offset readable before it was taken back");
    taken = $realtime;
    while ($realtime - taken < 4 * WINDOW_CYCLES * 8.0) begin
      #100;
      expect_true(!rst_core && !rst_bunch && !rst_link && node_arst == 8'h00 && core_bcn_valid,
                  "another domain reset by the Ethernet reset");
    end
    reg_access(1'b0, 12'h000, '0, value, error);
    expect_true(!error && value == 32'd100, $sformatf("BCN offset %0d after the Ethernet reset", value));
    reg_access(1'b0, 12'h001, '0, value, error);
    expect_true(!error && value == 32'd150, $sformatf("accept latency %0d after the Ethernet reset", value));
    fork
      pulse_pin(1'b0);
      wait_core_event(1'b0, seen, 20);
    join
    expect_true(seen && int'(core_accept_bcn) == (int'(core_bcn) + ORBIT_LENGTH - 151) % ORBIT_LENGTH,
                "latency changed by the Ethernet reset");
    watch_settings = 1'b0;
    expect_true(settings_changes == 0, $sformatf("bunch settings changed %0d times", settings_changes));
    end_test();

    // Lock loss and recovery with the settings re-applied
    begin_test("PLL lock loss, recovery and settings re-applied");
    sys_pll_locked = 1'b0;
    #5;
    expect_true(rst_core && rst_bunch && rst_link, "lock loss did not reset at once");
    expect_true(node_arst == 8'h00, "lock loss reset the nodes");
    #3000;
    sys_pll_locked = 1'b1;
    wait_release(taken, 2ms);
    $display("    system domains released %0.1f us after relock", taken / 1000.0);
    expect_true(!rst_core && !core_bcn_valid, "BCN valid before a BCR");
    expect_true(taken >= 2 * WINDOW_CYCLES * 8.0, "released before the lock was qualified");
    #1000;
    reg_access(1'b0, 12'h00B, '0, value, error);
    expect_true(!error, "bunch counters not readable after release");
    fork
      pulse_pin(1'b1);
      wait_core_event(1'b1, seen, 20);
    join
    expect_true(seen && core_bcn == 12'd100, $sformatf("BCR after recovery gave BCN %0d", core_bcn));
    fork
      pulse_pin(1'b0);
      wait_core_event(1'b0, seen, 20);
    join
    expect_true(int'(core_accept_bcn) == (int'(core_bcn) + ORBIT_LENGTH - 151) % ORBIT_LENGTH,
                "latency not re-applied");
    reg_access(1'b0, 12'h00A, '0, value, error);
    expect_true(value == 1, $sformatf("unlock count %0d", value));
    end_test();

    phase_checking = 1'b0;
    begin_test("core phase after recovery");
    expect_true(phase_errors == 0, $sformatf("%0d core cycles with the wrong phase", phase_errors));
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("timing_control_tb: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
