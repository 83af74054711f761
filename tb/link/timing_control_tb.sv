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
  logic        eth_rx_hold;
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

  // Register access on the Ethernet clock. The answer time counts from the edge that
  // samples the request.
  int answer_cycles = 0;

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
    answer_cycles = wait_cycles + 1;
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

  // Reset actions: cycles each reset is asserted, counted on the Ethernet clock
  localparam logic [11:0] DOMAIN_RESET = 12'h004;

  bit      action_counting = 1'b0;
  int      asserted_cycles [12];
  longint  eth_cycle = 0;
  longint  strobe_cycles [$];

  function automatic bit reset_level(input int index);
    if (index < 8)
      return node_arst[index];
    case (index)
      8:       return rst_bunch;
      9:       return rst_core;
      10:      return rst_link;
      default: return eth_rx_hold;
    endcase
  endfunction

  always @(posedge clk_eth) begin
    eth_cycle = eth_cycle + 1;
    if (dut.action_strobe)
      strobe_cycles.push_back(eth_cycle);
    if (action_counting)
      for (int i = 0; i < 12; i++)
        if (reset_level(i))
          asserted_cycles[i] = asserted_cycles[i] + 1;
  end

  task automatic clear_counts();
    for (int i = 0; i < 12; i++)
      asserted_cycles[i] = 0;
    strobe_cycles.delete();
  endtask

  // Core phase checked in every cycle, locked or not
  bit strict_phase = 1'b0;
  int strict_phase_errors = 0;

  always @(posedge clk_core) begin
    int expected_phase;
    expected_phase = int'((tick % 12) / 6);
    #1;
    if (strict_phase && core_phase != 1'(expected_phase))
      strict_phase_errors = strict_phase_errors + 1;
  end

  // Any assertion of the other system resets while one domain is reset alone
  bit watch_bunch = 1'b0;
  bit watch_core = 1'b0;
  int bunch_resets_seen = 0;
  int core_resets_seen = 0;

  always @(posedge clk_eth) begin
    if (watch_bunch && rst_bunch)
      bunch_resets_seen = bunch_resets_seen + 1;
    if (watch_core && rst_core)
      core_resets_seen = core_resets_seen + 1;
  end

  // Longest time from the release of a synchronized reset to the end of its hold
  function automatic int hold_slack(input int index);
    case (index)
      8:       return 16;
      9:       return 8;
      10:      return 8;
      default: return 0;
    endcase
  endfunction

  // Drop the Ethernet PLL lock for 200 ns and return at the first Ethernet edge out of reset
  task automatic eth_lock_loss();
    eth_pll_locked = 1'b0;
    #200;
    eth_pll_locked = 1'b1;
    @(posedge clk_eth);
    while (rst_eth) @(posedge clk_eth);
  endtask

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
  int          written_answer;

  initial begin
    $display("timing_control_tb: resets, clock monitors, BCN, accept, settings");

    // Check the values loaded at configuration, before any clock edge. The node resets
    // are left out, because the asynchronous board reset sets them at once.
    #0.2;
    begin_test("values at configuration");
    expect_true(dut.qualify_windows == 4'd2, $sformatf("QUALIFY_WINDOWS %0d", dut.qualify_windows));
    expect_true(dut.tolerance_shift == 4'd6, $sformatf("TOLERANCE_SHIFT %0d", dut.tolerance_shift));
    expect_true(!dut.system_ready && !dut.link_ready && dut.unlock_count == '0 && dut.lock_windows == '0,
                "qualification state");
    end_test();

    // Board power-up
    #49.8;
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
    eth_lock_loss();
    reg_access(1'b0, 12'h000, '0, value, error);
    expect_true(!error && value == 32'd100,
                $sformatf("BCN offset %0d, error %0d, in the first cycle after the Ethernet reset", value, error));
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

    // Ethernet reset while the system domains are in reset. The bunch domain then holds no
    // copy of the settings, so the Ethernet side must keep its own.
    begin_test("Ethernet reset during a system PLL lock loss");
    sys_pll_locked = 1'b0;
    #500;
    eth_lock_loss();
    reg_access(1'b0, 12'h000, '0, value, error);
    expect_true(!error && value == 32'd100, $sformatf("BCN offset %0d, error %0d, after the Ethernet reset", value, error));
    reg_access(1'b0, 12'h001, '0, value, error);
    expect_true(!error && value == 32'd150, $sformatf("accept latency %0d, error %0d, after the Ethernet reset", value, error));
    sys_pll_locked = 1'b1;
    wait_release(taken, 2ms);
    expect_true(!rst_bunch, "bunch domain not released after relock");
    fork
      pulse_pin(1'b1);
      wait_core_event(1'b1, seen, 20);
    join
    fork
      pulse_pin(1'b0);
      wait_core_event(1'b0, seen, 20);
    join
    expect_true(seen && int'(core_accept_bcn) == (int'(core_bcn) + ORBIT_LENGTH - 151) % ORBIT_LENGTH,
                $sformatf("accept at BCN %0d with the core at %0d, latency lost over the Ethernet reset",
                          core_accept_bcn, core_bcn));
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
    expect_true(value == 2, $sformatf("unlock count %0d after two lock losses", value));
    end_test();


    // Host reset actions, one bit at a time
    begin_test("DOMAIN_RESET: each bit resets its own domain alone");
    action_counting = 1'b1;
    for (int i = 0; i < 12; i++) begin
      clear_counts();
      reg_access(1'b1, DOMAIN_RESET, 32'(1) << i, value, error);
      expect_true(!error, $sformatf("bit %0d: write answered with status %0d", i, value));
      expect_true(reset_level(i), $sformatf("bit %0d: answered before its reset was asserted", i));
      expect_true(answer_cycles <= 24, $sformatf("bit %0d: answered after %0d cycles", i, answer_cycles));
      written_answer = answer_cycles;
      reg_access(1'b0, DOMAIN_RESET, '0, value, error);
      expect_true(!error && value == 32'(1) << i, $sformatf("bit %0d: read back %03h while holding", i, value));
      while (reset_level(i)) @(posedge clk_eth);
      reg_access(1'b0, DOMAIN_RESET, '0, value, error);
      expect_true(!error && value == 0, $sformatf("bit %0d: first access after the reset gave %0d, %03h", i, error, value));
      repeat (40) @(posedge clk_eth);
      expect_true(asserted_cycles[i] >= 64 && asserted_cycles[i] <= 64 + hold_slack(i),
                  $sformatf("bit %0d: reset asserted for %0d Ethernet cycles", i, asserted_cycles[i]));
      for (int j = 0; j < 12; j++)
        if (j != i)
          expect_true(asserted_cycles[j] == 0, $sformatf("bit %0d also asserted reset %0d for %0d cycles",
                                                         i, j, asserted_cycles[j]));
      $display("    bit %0d: answered after %0d cycles, reset asserted for %0d Ethernet cycles", i,
               written_answer, asserted_cycles[i]);
    end
    action_counting = 1'b0;
    end_test();

    begin_test("DOMAIN_RESET: bits 31:12 refused with status 2");
    clear_counts();
    action_counting = 1'b1;
    for (int b = 12; b < 32; b++) begin
      reg_access(1'b1, DOMAIN_RESET, (32'(1) << b) | 32'hFFF, value, error);
      expect_true(error && value == 2, $sformatf("bit %0d set: error %0d status %0d", b, error, value));
    end
    repeat (40) @(posedge clk_eth);
    action_counting = 1'b0;
    for (int j = 0; j < 12; j++)
      expect_true(asserted_cycles[j] == 0, $sformatf("refused write asserted reset %0d", j));
    reg_access(1'b0, DOMAIN_RESET, '0, value, error);
    expect_true(!error && value == 0, $sformatf("hold %03h after refused writes", value));
    end_test();

    begin_test("DOMAIN_RESET: a second write restarts the hold");
    clear_counts();
    action_counting = 1'b1;
    reg_access(1'b1, DOMAIN_RESET, 32'h001, value, error);
    repeat (20) @(posedge clk_eth);
    reg_access(1'b1, DOMAIN_RESET, 32'h001, value, error);
    while (node_arst[0]) @(posedge clk_eth);
    repeat (4) @(posedge clk_eth);
    action_counting = 1'b0;
    expect_true(strobe_cycles.size() == 2, $sformatf("%0d writes decoded", strobe_cycles.size()));
    if (strobe_cycles.size() == 2)
      expect_true(asserted_cycles[0] == int'(strobe_cycles[1] - strobe_cycles[0]) + 64,
                  $sformatf("node 0 reset %0d cycles for writes %0d cycles apart", asserted_cycles[0],
                            strobe_cycles[1] - strobe_cycles[0]));
    end_test();

    // Bunch reset alone in mid-traffic
    begin_test("bunch reset alone, in mid-traffic");
    fork
      pulse_pin(1'b1);
      wait_core_event(1'b1, seen, 20);
    join
    expect_true(seen && core_bcn_valid, "no valid BCN before the bunch reset");
    strict_phase = 1'b1;
    watch_core = 1'b1;
    fork
      pulse_pin(1'b0);
      reg_access(1'b1, DOMAIN_RESET, 32'h100, value, error);
    join
    expect_true(!error && rst_bunch, "bunch reset not asserted when answered");
    reg_access(1'b0, 12'h00B, '0, value, error);
    expect_true(error && value == 1, $sformatf("bunch counters in reset gave %0d, %0d", error, value));
    reg_access(1'b0, 12'h00D, '0, value, error);
    expect_true(error && value == 1, $sformatf("accept count in reset gave %0d, %0d", error, value));
    pulse_pin(1'b0);
    expect_true(rst_bunch, "bunch reset ended too early for the test");
    while (rst_bunch) @(posedge clk_eth);
    reg_access(1'b0, 12'h008, '0, value, error);
    expect_true(!error && value[4] == 1'b0, $sformatf("first access after the bunch reset: status %02h", value));
    taken = $realtime;
    do
      reg_access(1'b0, 12'h00B, '0, value, error);
    while (error && $realtime - taken < 2000);
    $display("    bunch counters readable %0.0f ns after the reset ended", $realtime - taken);
    expect_true(!error, "bunch counters not readable after the bunch reset");
    expect_true(!core_bcn_valid, "BCN valid after the bunch reset without a BCR");
    reg_access(1'b0, 12'h00D, '0, value, error);
    expect_true(!error && value == 0, $sformatf("accept count %0d after accepts in reset", value));
    reg_access(1'b0, 12'h00C, '0, value, error);
    expect_true(!error && value == 0, $sformatf("BCR errors %0d after the bunch reset", value));
    fork
      pulse_pin(1'b1);
      wait_core_event(1'b1, seen, 20);
    join
    expect_true(seen && core_bcn == 12'd100 && core_bcn_valid, $sformatf("BCR after the bunch reset gave BCN %0d", core_bcn));
    #300;
    reg_access(1'b0, 12'h008, '0, value, error);
    expect_true(!error && value[4] == 1'b1, $sformatf("status %02h after the BCR", value));
    fork
      pulse_pin(1'b0);
      wait_core_event(1'b0, seen, 20);
    join
    expect_true(seen && int'(core_accept_bcn) == (int'(core_bcn) + ORBIT_LENGTH - 151) % ORBIT_LENGTH,
                "latency changed by the bunch reset");
    #300;
    reg_access(1'b0, 12'h00D, '0, value, error);
    expect_true(!error && value == 1, $sformatf("accept count %0d after one accept", value));
    strict_phase = 1'b0;
    watch_core = 1'b0;
    expect_true(strict_phase_errors == 0, $sformatf("%0d core cycles with the wrong phase", strict_phase_errors));
    expect_true(core_resets_seen == 0, "core reset during the bunch reset");
    end_test();

    // Core reset alone in mid-traffic
    begin_test("core reset alone, in mid-traffic");
    watch_bunch = 1'b1;
    reg_access(1'b0, 12'h00D, '0, value, error);
    orbit_before = int'(value);
    reg_access(1'b1, DOMAIN_RESET, 32'h200, value, error);
    expect_true(!error && rst_core && !rst_link, "core reset not asserted when answered");
    while (rst_core) @(posedge clk_eth);
    reg_access(1'b0, 12'h008, '0, value, error);
    expect_true(!error && value[4] == 1'b1, $sformatf("first access after the core reset: status %02h", value));
    repeat (20) @(posedge clk_bunch);
    expect_true(!core_bcn_valid, "core BCN valid after the core reset without a BCR");
    fork
      pulse_pin(1'b0);
      wait_core_event(1'b0, seen, 20);
    join
    expect_true(seen && int'(core_accept_bcn) == (int'(core_bcn) + ORBIT_LENGTH - 151) % ORBIT_LENGTH,
                "latency changed by the core reset");
    #300;
    reg_access(1'b0, 12'h00D, '0, value, error);
    expect_true(!error && int'(value) == orbit_before + 1, $sformatf("accept count %0d, was %0d", value, orbit_before));
    fork
      pulse_pin(1'b1);
      wait_core_event(1'b1, seen, 20);
    join
    expect_true(seen && core_bcn == 12'd100 && core_bcn_valid, "no valid BCN after the BCR");
    watch_bunch = 1'b0;
    expect_true(bunch_resets_seen == 0, "bunch reset during the core reset");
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
