// Input subsystem unit testbench

`timescale 1ns / 1ps

module input_tb;

  import merger_pkg::*;
  import node_frames_pkg::*;

  localparam longint FIRST_CROSSING = 3168;
  localparam real    LAG = 100.0;
  localparam int     PHASE_A = 2;
  localparam int     PHASE_B = 5;
  localparam real    SKEW_A = 3.3;
  localparam real    SKEW_B = 9.1;

  logic          clk_core = 1'b0;
  logic          clk_eth = 1'b0;
  logic          rst_core = 1'b1;
  logic          rst_eth = 1'b1;
  logic          rst_eth_board = 1'b1;
  logic [7:0]    node_arst = 8'hFF;
  logic [7:0]    node_clk;
  logic [127:0]  node_line;

  logic          core_phase = 1'b1;
  logic [11:0]   core_bcn = '0;
  logic [15:0]   core_orbit = '0;
  logic          core_bcn_valid = 1'b0;
  logic          core_bcr = 1'b0;

  logic          ev_jets_valid;
  logic [347:0]  ev_jets;
  logic [11:0]   ev_bcn;
  logic          ev_test;
  logic          ev_sums_valid;
  logic [81:0]   ev_towers;
  logic [13:0]   ev_forward_x;
  logic [13:0]   ev_forward_y;
  logic          ev_forward_saturated;
  logic          ev_verdict_valid;
  logic          ev_good;
  logic [511:0]  ev_frame;

  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic          reg_error;
  logic [31:0]   reg_rdata;

  logic          run_a = 1'b1;
  logic          run_b = 1'b1;
  int            shift_a = 0;
  int            shift_b = 1;
  longint        corrupt_a = -1;

  longint        crossing = FIRST_CROSSING - 1;
  longint        cycle = 0;
  longint        start_cycle [longint];
  int            read_delay = 30;
  logic          bcr_enable = 1'b0;

  int            passed = 0;
  int            failed = 0;
  longint        eth_cycle = 0;
  longint        request_cycle = 0;
  longint        answer_cycles = 0;

  always #6.25 clk_core = ~clk_core;
  always #4.0  clk_eth = ~clk_eth;

  input_subsystem dut (.*);

  // Two nodes; the other six stay without a clock and in reset
  node_model #(.FIRST(FIRST_CROSSING + 8 + PHASE_A),
               .START(6.25 + 25.0 * (8 + PHASE_A) + LAG + SKEW_A)) u_node_a (
    .run(run_a), .shift(shift_a), .corrupt_crossing(corrupt_a),
    .clk(node_clk[0]), .line(node_line[15:0])
  );

  node_model #(.FIRST(FIRST_CROSSING + 8 + PHASE_B),
               .START(6.25 + 25.0 * (8 + PHASE_B) + LAG + SKEW_B)) u_node_b (
    .run(run_b), .shift(shift_b), .corrupt_crossing(-1),
    .clk(node_clk[1]), .line(node_line[31:16])
  );

  assign node_clk[7:2]    = '0;
  assign node_line[127:32] = '0;

  // Core timing: BCN and orbit from the continuous crossing count. The core orbit
  // starts at 5 so that the learned orbit offsets are not zero.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_phase <= ~core_phase;
    core_bcr   <= 1'b0;
    if (core_phase) begin
      crossing   <= crossing + 1;
      core_bcn   <= 12'((crossing + 1) % ORBIT_LENGTH);
      core_orbit <= 16'((crossing + 1) / ORBIT_LENGTH + 5);
      start_cycle[crossing + 1] = cycle + 1;
      if ((crossing + 1) % ORBIT_LENGTH == 0 && bcr_enable) begin
        core_bcr       <= 1'b1;
        core_bcn_valid <= 1'b1;
      end
    end
  end

  // Results
  task automatic check(input string name, input bit ok, input string detail = "");
    if (ok) begin
      passed++;
      $display("[%0t] PASS %s %s", $realtime, name, detail);
    end else begin
      failed++;
      $display("[%0t] FAIL %s %s", $realtime, name, detail);
    end
  endtask

  // Count Ethernet cycles from the edge that takes a request to the edge that takes its answer
  always @(posedge clk_eth) begin
    eth_cycle <= eth_cycle + 1;
    if (reg_req)
      request_cycle <= eth_cycle;
    if (reg_ack)
      answer_cycles <= eth_cycle - request_cycle;
  end

  // Register access on the Ethernet clock
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit error);
    int waited;
    @(posedge clk_eth);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk_eth);
    reg_req <= 1'b0;
    waited = 0;
    while (!reg_ack && waited < 1000) begin
      @(posedge clk_eth);
      waited++;
    end
    if (!reg_ack) begin
      check("register answer", 1'b0, $sformatf("no ack for address %h", address));
      error  = 1'b1;
      result = '0;
    end else begin
      error  = reg_error;
      result = reg_rdata;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit error;
    access(1'b1, address, data, result, error);
    if (error)
      check("register write", 1'b0, $sformatf("error at %h", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] result);
    bit error;
    access(1'b0, address, 32'd0, result, error);
    if (error)
      check("register read", 1'b0, $sformatf("error at %h", address));
  endtask

  // Event scoreboard
  typedef struct {
    longint crossing;
    longint jets_cycle;
    bit     carried;
  } pending_t;

  pending_t pending [$];
  bit       steady = 1'b0;
  longint   skip_crossing = -1;
  int       timing_errors = 0;
  int       content_errors = 0;
  int       good_events = 0;
  int       flagged_events = 0;
  int       missed_events = 0;
  int       corrupt_flagged = 0;
  longint   last_event = -1;
  realtime  latency_ns = 0.0;

  function automatic longint crossing_of(input logic [11:0] bcn);
    longint now;
    now = crossing;
    return now - ((now % ORBIT_LENGTH - longint'(bcn) + ORBIT_LENGTH) % ORBIT_LENGTH);
  endfunction

  function automatic bit carried(input longint c);
    return c % 8 == PHASE_A || c % 8 == PHASE_B;
  endfunction

  always @(posedge clk_core) begin
    if (ev_jets_valid) begin
      pending_t item;
      logic [511:0] frame;
      item.crossing   = crossing_of(ev_bcn);
      item.jets_cycle = cycle;
      item.carried    = carried(item.crossing);
      frame = frame_of(item.crossing);
      if (start_cycle.exists(item.crossing)) begin
        if (cycle - start_cycle[item.crossing] != longint'(read_delay + 14)) begin
          if (timing_errors < 3 && steady)
            $display("  jets of crossing %0d came %0d cycles after it", item.crossing, cycle - start_cycle[item.crossing]);
          timing_errors++;
        end
      end
      if (last_event >= 0 && item.crossing != last_event + 1)
        timing_errors++;
      last_event = item.crossing;
      if (steady && item.carried && item.crossing != skip_crossing && ev_jets != frame[359:12]) begin
        if (content_errors < 3 && steady)
          $display("  jets of crossing %0d: %h, expected %h", item.crossing, ev_jets[31:0], frame[43:12]);
        content_errors++;
      end
      pending.push_back(item);
    end

    if (ev_sums_valid) begin
      int found;
      found = -1;
      foreach (pending[i])
        if (cycle - pending[i].jets_cycle == 2)
          found = i;
      if (found < 0) begin
        timing_errors++;
      end else if (steady && pending[found].carried && pending[found].crossing != skip_crossing) begin
        logic [511:0] frame;
        frame = frame_of(pending[found].crossing);
        if (ev_towers != frame[441:360])
          content_errors++;
      end
    end

    if (ev_verdict_valid) begin
      if (pending.size() == 0) begin
        timing_errors++;
      end else begin
        pending_t item;
        logic [511:0] frame;
        item  = pending.pop_front();
        frame = frame_of(item.crossing);
        if (cycle - item.jets_cycle != 6)
          timing_errors++;
        if (ev_good) begin
          good_events++;
          if (!item.carried || ev_frame != frame)
            content_errors++;
        end else begin
          flagged_events++;
          if (item.crossing == corrupt_a)
            corrupt_flagged++;
          else if (steady && item.carried)
            missed_events++;
          if (!item.carried && ev_frame != '0)
            content_errors++;
        end
      end
    end
  end

  // Latency: from the capture edge of the last half-word of node A to J+4
  always @(posedge clk_core) begin
    if (ev_jets_valid && crossing_of(ev_bcn) % 8 == PHASE_A && latency_ns == 0.0 && steady) begin
      realtime last_capture;
      last_capture = 6.25 + 25.0 * real'(crossing_of(ev_bcn) - FIRST_CROSSING) + LAG + SKEW_A
                     + 6.25 * real'(shift_a) + 200.0 - 3.125;
      latency_ns = $realtime + 3 * 12.5 - last_capture;
    end
  end

  // Settings of units 8 to 15 that survive an Ethernet reset: CONTROL, SPY_CONTROL,
  // SPY_ADDRESS, PLAYBACK_ADDRESS and DELAY0 to DELAY15
  localparam int SETTING_COUNT = 20;

  function automatic logic [11:0] setting_offset(input int index);
    case (index)
      0:       return 12'h000;
      1:       return 12'h008;
      2:       return 12'h00A;
      3:       return 12'h00C;
      default: return 12'(16 + index - 4);
    endcase
  endfunction

  function automatic logic [31:0] setting_default(input int index);
    case (index)
      0:       return 32'h0000_0044;
      1:       return 32'h0400_0000;
      default: return 32'd0;
    endcase
  endfunction

  // Non-default values, with delays inside the half-word window of the node model
  function automatic logic [31:0] setting_written(input int node, input int index);
    case (index)
      0:       return node == 0 ? 32'h0000_0065 : 32'h0000_0056;
      1:       return {5'd0, 11'(300 + node), 14'd0, 2'(3 - node)};
      2:       return 32'(12'h123 + node);
      3:       return 32'(12'h456 + node);
      default: return 32'((index - 4) % 8 + 1 + 2 * node);
    endcase
  endfunction

  // The node's settings word as the receiver holds it
  function automatic logic [132:0] settings_word(input logic [31:0] values [SETTING_COUNT]);
    logic [111:0] delays;
    for (int l = 0; l < 16; l++)
      delays[7*l +: 7] = values[4 + l][6:0];
    return {values[1][26:16], values[1][1:0], values[0][7:4], values[0][3:0], delays};
  endfunction

  // Watch the applied settings in the node and core clocks
  logic          watch_settings = 1'b0;
  logic [132:0]  expected_node [2];
  logic [8:0]    expected_core;
  int            node_changes [2] = '{0, 0};
  int            core_changes = 0;

  always @(posedge node_clk[0])
    if (watch_settings && (!dut.g_node[0].u_node.settings_seen
                           || dut.g_node[0].u_node.settings_held != expected_node[0]))
      node_changes[0]++;

  always @(posedge node_clk[1])
    if (watch_settings && (!dut.g_node[1].u_node.settings_seen
                           || dut.g_node[1].u_node.settings_held != expected_node[1]))
      node_changes[1]++;

  always @(posedge clk_core)
    if (watch_settings && (!dut.u_aligner_registers.settings_valid
                           || {dut.u_aligner_registers.playback, dut.u_aligner_registers.read_delay}
                              != expected_core))
      core_changes++;

  // Read every setting of a node and count the values other than expected
  task automatic read_settings(input int node, input bit defaults, output int wrong);
    logic [31:0] value;
    logic [31:0] expected;
    wrong = 0;
    for (int i = 0; i < SETTING_COUNT; i++) begin
      expected = defaults ? setting_default(i) : setting_written(node, i);
      read_register(16'((8 + node) << 12) | 16'(setting_offset(i)), value);
      if (value != expected) begin
        if (wrong < 3)
          $display("  node %0d offset %h: read %h, expected %h", node, setting_offset(i), value,
                   expected);
        wrong++;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic clear_scores();
    timing_errors   = 0;
    content_errors  = 0;
    good_events     = 0;
    flagged_events  = 0;
    missed_events   = 0;
    corrupt_flagged = 0;
  endtask

  // Poll a node until it reports lock
  task automatic wait_lock(input int node, input int limit_us, output bit locked, output realtime when);
    logic [31:0] status;
    locked = 1'b0;
    for (int i = 0; i < limit_us * 2 && !locked; i++) begin
      #500;
      read_register(16'((8 + node) << 12 | 1), status);
      locked = status[2];
    end
    when = $realtime;
  endtask

  initial begin
    logic [31:0] value;
    bit          error;
    bit          locked_a;
    bit          locked_b;
    realtime     when;
    int          margin_a;
    int          margin_b;
    int          margin_low;

    $display("input_tb: reset");
    node_arst[1:0] = 2'b11;
    #100;
    rst_eth       = 1'b0;
    rst_eth_board = 1'b0;
    #100;
    rst_core = 1'b0;
    #50;
    node_arst[1:0] = 2'b00;

    // Access to a node held in reset and to a missing unit
    access(1'b0, 16'hA001, 32'd0, value, error);
    check("status 1 for node 2 in reset", error && value == 32'd1, $sformatf("status %0d", value));
    access(1'b0, 16'h5000, 32'd0, value, error);
    check("status 2 for unit 5", error && value == 32'd2, $sformatf("status %0d", value));

    $display("input_tb: set the read delay to %0d", read_delay);
    #500;
    write_register(16'h4000, 32'(read_delay));
    read_register(16'h4000, value);
    check("read delay register", value[7:0] == 8'(read_delay), $sformatf("read %0d", value[7:0]));
    @(posedge clk_eth);
    $display("input_tb: aligner register read answered after %0d Ethernet cycles", answer_cycles);

    $display("input_tb: hunting");
    wait_lock(0, 40, locked_a, when);
    check("node 0 locks (even offset)", locked_a, $sformatf("at %0t", when));
    wait_lock(1, 40, locked_b, when);
    check("node 1 locks (odd offset)", locked_b, $sformatf("at %0t", when));
    read_register(16'h9001, value);
    check("node 1 found half-word offset 1", value[8] == 1'b1, $sformatf("offset field %0d", value[8:4]));
    @(posedge clk_eth);
    $display("input_tb: node register read answered after %0d Ethernet cycles", answer_cycles);
    read_register(16'h900B, value);
    @(posedge clk_eth);
    $display("input_tb: spy word read answered after %0d Ethernet cycles", answer_cycles);

    // Entries are learned only after the first bunch-counter reset
    read_register(16'h4001, value);
    check("no carrier learned before the bunch-counter reset", value == 32'd0,
          $sformatf("entries %h", value));
    bcr_enable = 1'b1;
    wait (core_bcn_valid);
    wait_cycles(200);
    read_register(16'h4001, value);
    // The core's continuous count is 5 orbits ahead, which adds 4 to every phase
    check("carriers learned", value == {24'd0, 1'b1, 3'((PHASE_B + 4) % 8), 1'b1, 3'((PHASE_A + 4) % 8)},
          $sformatf("entries %h", value));

    // Phase margin and the read-delay rule
    write_register(16'h4006, 32'd1);
    wait_cycles(400);
    read_register(16'h4004, value);
    margin_a = int'(value[4:0]);
    margin_b = int'(value[12:8]);
    margin_low = margin_a < margin_b ? margin_a : margin_b;
    $display("input_tb: margins at read delay %0d: node 0 %0d, node 1 %0d", read_delay, margin_a, margin_b);
    read_delay = read_delay - (margin_low - 1);
    $display("input_tb: read delay set to %0d", read_delay);
    write_register(16'h4000, 32'(read_delay));
    wait_cycles(100);
    write_register(16'h4006, 32'd1);
    wait_cycles(400);
    read_register(16'h4004, value);
    margin_low = int'(value[4:0]) < int'(value[12:8]) ? int'(value[4:0]) : int'(value[12:8]);
    check("minimum margin is one node period after the rule", margin_low == 1,
          $sformatf("node 0 %0d, node 1 %0d", value[4:0], value[12:8]));

    // Steady run across an orbit wrap
    $display("input_tb: steady run");
    wait_cycles(40);
    clear_scores();
    last_event = -1;
    steady = 1'b1;
    wait_cycles(2 * 600);
    check("event timing (J, J+2, J+6, one event per crossing)", timing_errors == 0,
          $sformatf("%0d errors", timing_errors));
    check("event content", content_errors == 0, $sformatf("%0d errors", content_errors));
    check("carried crossings good", missed_events == 0 && good_events > 100,
          $sformatf("%0d good, %0d missed", good_events, missed_events));
    check("other crossings flagged", flagged_events > 400, $sformatf("%0d flagged", flagged_events));
    $display("input_tb: latency from the last capture edge to J+4: %0.2f ns (%0.2f core cycles)",
             latency_ns, latency_ns / 12.5);
    check("latency within the 7-cycle allocation", latency_ns > 0.0 && latency_ns < 87.5,
          $sformatf("%0.2f ns", latency_ns));

    // One corrupted frame
    $display("input_tb: corrupted frame");
    clear_scores();
    corrupt_a = crossing + 40 - (crossing + 40) % 8 + PHASE_A;
    skip_crossing = corrupt_a;
    wait_cycles(2 * 100);
    check("corrupted frame flagged alone", corrupt_flagged == 1 && missed_events == 0,
          $sformatf("%0d flagged, %0d others missed", corrupt_flagged, missed_events));
    read_register(16'h8003, value);
    check("CRC error counted", value == 32'd1, $sformatf("count %0d", value));
    read_register(16'h8001, value);
    check("one bad frame keeps the lock", value[2]);

    // Restart node 0 three half-words later without stopping its clock
    $display("input_tb: node 0 restarts 3 half-words later");
    steady = 1'b0;
    shift_a = 3;
    wait_cycles(16 * 6);
    read_register(16'h8001, value);
    check("lock dropped after 4 failed frames", value[2] == 1'b0, $sformatf("status %h", value));
    wait_lock(0, 20, locked_a, when);
    check("node 0 locks again", locked_a, $sformatf("at %0t", when));
    read_register(16'h8006, value);
    check("one lock loss counted", value == 32'd1, $sformatf("count %0d", value));
    wait_cycles(300);
    clear_scores();
    last_event = -1;
    steady = 1'b1;
    wait_cycles(2 * 200);
    check("good again after relock", missed_events == 0 && content_errors == 0 && good_events > 40,
          $sformatf("%0d good, %0d missed, %0d content errors", good_events, missed_events,
                    content_errors));

    // Spy capture and read-back through the block RAM output register
    $display("input_tb: spy capture on node 0");
    write_register(16'h8008, {5'd0, 11'd64, 16'd0});
    write_register(16'h8007, 32'd2);
    @(posedge clk_eth);
    $display("input_tb: COMMAND write answered after %0d Ethernet cycles", answer_cycles);
    begin
      int attempts;
      int wrong;
      logic [10:0] trigger;
      attempts = 0;
      value = '0;
      while (value[1:0] != 2'd3 && attempts < 40) begin
        read_register(16'h8009, value);
        attempts++;
      end
      check("spy done", value[1:0] == 2'd3, $sformatf("SPY_STATUS %h", value));
      trigger = value[26:16];
      write_register(16'h800A, 32'(trigger));
      wrong = 0;
      for (int i = 0; i < 16; i++) begin
        logic [31:0] stored;
        read_register(16'h800B, value);
        stored = dut.g_node[0].u_node.u_spy.memory[11'(trigger + 11'(i))];
        if (value != stored) begin
          if (wrong < 3)
            $display("  spy word %0d: read %h, memory holds %h", i, value, stored);
          wrong++;
        end
      end
      check("spy words read in order from the trigger", wrong == 0,
            $sformatf("%0d of 16 wrong", wrong));
    end

    // Ethernet reset alone in mid-traffic
    $display("input_tb: non-default settings on nodes 0 and 1");
    for (int node = 0; node < 2; node++) begin
      logic [31:0] values [SETTING_COUNT];
      for (int i = 0; i < SETTING_COUNT; i++) begin
        values[i] = setting_written(node, i);
        write_register(16'((8 + node) << 12) | 16'(setting_offset(i)), values[i]);
      end
      expected_node[node] = settings_word(values);
    end
    expected_core = {1'b0, 8'(read_delay)};
    wait_cycles(200);
    node_changes  = '{0, 0};
    core_changes  = 0;
    watch_settings = 1'b1;
    clear_scores();
    last_event = -1;
    steady = 1'b1;
    wait_cycles(100);

    $display("input_tb: Ethernet reset alone");
    #3.3;
    rst_eth = 1'b1;
    wait_cycles(120);

    // Request in the first cycle after the release, driven between edges
    @(negedge clk_eth);
    rst_eth   = 1'b0;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = 16'h8000;
    @(negedge clk_eth);
    reg_req = 1'b0;
    begin
      int waited;
      waited = 0;
      while (!reg_ack && waited < 1000) begin
        @(posedge clk_eth);
        waited++;
      end
      check("request in the first cycle after the Ethernet reset answered",
            reg_ack && (reg_error ? reg_rdata == 32'd1 : reg_rdata == setting_written(0, 0)),
            $sformatf("after %0d cycles, error %b, data %h", waited, reg_error, reg_rdata));
    end

    // Wait for the status crossings, then read every setting back
    begin
      int attempts;
      attempts = 0;
      error = 1'b1;
      while (error && attempts < 50) begin
        access(1'b0, 16'h9001, 32'd0, value, error);
        attempts++;
      end
      check("node units answer again after the Ethernet reset", !error,
            $sformatf("%0d attempts", attempts));
    end
    wait_cycles(2 * 200);
    watch_settings = 1'b0;
    check("applied node settings unchanged by the Ethernet reset",
          node_changes[0] == 0 && node_changes[1] == 0,
          $sformatf("node 0 %0d, node 1 %0d cycles differ", node_changes[0], node_changes[1]));
    check("applied aligner settings unchanged by the Ethernet reset", core_changes == 0,
          $sformatf("%0d core cycles differ", core_changes));
    check("events through the Ethernet reset", timing_errors == 0 && missed_events == 0
          && content_errors == 0 && good_events > 40,
          $sformatf("%0d good, %0d missed, %0d timing, %0d content errors", good_events,
                    missed_events, timing_errors, content_errors));
    for (int node = 0; node < 2; node++) begin
      int wrong;
      read_settings(node, 1'b0, wrong);
      check($sformatf("node %0d settings read back after the Ethernet reset", node), wrong == 0,
            $sformatf("%0d of %0d wrong", wrong, SETTING_COUNT));
    end
    read_register(16'h4000, value);
    check("aligner CONTROL read back after the Ethernet reset", value == 32'(expected_core),
          $sformatf("read %h", value));

    // Node 0 reset alone takes the master copy again
    $display("input_tb: node 0 reset alone");
    steady = 1'b0;
    node_arst[0] = 1'b1;
    wait_cycles(20);
    node_arst[0] = 1'b0;
    begin
      int waited;
      waited = 0;
      while (!dut.g_node[0].u_node.settings_seen && waited < 200) begin
        @(posedge node_clk[0]);
        waited++;
      end
      check("node 0 settings re-applied after its reset",
            dut.g_node[0].u_node.settings_seen
            && dut.g_node[0].u_node.settings_held == expected_node[0],
            $sformatf("after %0d node cycles", waited));
    end
    wait_lock(0, 20, locked_a, when);
    check("node 0 locks again after its reset", locked_a, $sformatf("at %0t", when));
    wait_cycles(300);

    // Node 1 clock stopped
    $display("input_tb: node 1 clock stopped");
    steady = 1'b0;
    run_b = 1'b0;
    node_arst[1] = 1'b1;
    wait_cycles(100);
    access(1'b0, 16'h9001, 32'd0, value, error);
    check("reg_error while node 1 is in reset", error);
    clear_scores();
    wait_cycles(2 * 100);
    check("node 0 unaffected by node 1 loss", content_errors == 0 && good_events >= 10,
          $sformatf("%0d good", good_events));

    // Board reset returns every setting to its reset value
    $display("input_tb: board reset");
    steady        = 1'b0;
    rst_eth_board = 1'b1;
    rst_eth       = 1'b1;
    rst_core      = 1'b1;
    node_arst     = 8'hFF;
    #200;
    rst_eth       = 1'b0;
    rst_eth_board = 1'b0;
    run_b         = 1'b1;
    #100;
    rst_core = 1'b0;
    #50;
    node_arst[1:0] = 2'b00;
    #2000;
    for (int node = 0; node < 2; node++) begin
      int wrong;
      logic [31:0] values [SETTING_COUNT];
      read_settings(node, 1'b1, wrong);
      check($sformatf("node %0d settings at reset values after a board reset", node), wrong == 0,
            $sformatf("%0d of %0d wrong", wrong, SETTING_COUNT));
      for (int i = 0; i < SETTING_COUNT; i++)
        values[i] = setting_default(i);
      check($sformatf("node %0d applies the reset values", node),
            node == 0 ? dut.g_node[0].u_node.settings_held == settings_word(values)
                      : dut.g_node[1].u_node.settings_held == settings_word(values));
    end
    read_register(16'h4000, value);
    check("aligner CONTROL at its reset value after a board reset", value == 32'h14,
          $sformatf("read %h", value));
    check("aligner applies the reset values",
          {dut.u_aligner_registers.playback, dut.u_aligner_registers.read_delay} == 9'd20);

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // Watchdog
  initial begin
    #200us;
    check("watchdog", 1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
