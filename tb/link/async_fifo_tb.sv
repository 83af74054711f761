// Dual-clock FIFO testbench

`timescale 1ns / 1ps

module async_fifo_tb;

  parameter int WIDTH      = 33;
  parameter int DEPTH_LOG2 = 9;
  parameter bit OUTPUT_REG = 1'b1;

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic                  wr_clk = 1'b0;
  logic                  rd_clk = 1'b0;
  logic                  wr_rst = 1'b1;
  logic                  rd_rst = 1'b1;
  logic                  wr_en = 1'b0;
  logic [WIDTH-1:0]      wr_data = '0;
  logic                  wr_full;
  logic [DEPTH_LOG2:0]   wr_level;
  logic                  rd_en = 1'b0;
  logic [WIDTH-1:0]      rd_data;
  logic                  rd_empty;

  realtime wr_period = 8.0ns;
  realtime rd_period = 12.5ns;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .OUTPUT_REG(OUTPUT_REG)) dut (.*);

  // Clocks, from one process on a 0.25 ns grid while common_edges is set
  // The two clocks then rise in the same time step, as the PLL outputs of the board do.
  // The write clock follows one delta cycle later, as behind the clock buffer models,
  // because a read on such an edge was lost when a write-side process also assigned the
  // read word.
  bit common_edges = 1'b0;

  initial forever begin
    if (!common_edges) begin
      fork
        forever #(wr_period / 2) wr_clk = !wr_clk;
        forever #(rd_period / 2) rd_clk = !rd_clk;
        wait (common_edges);
      join_any
      disable fork;
    end else begin
      wr_clk = 1'b0;
      rd_clk = 1'b0;
      #0.25ns;
      rd_clk = 1'b1;
      #0;
      wr_clk = 1'b1;
      for (int tick = 1; common_edges; tick++) begin
        #0.25ns;
        if (tick % int'(rd_period / 0.5ns) == 0)
          rd_clk = !rd_clk;
        #0;
        if (tick % int'(wr_period / 0.5ns) == 0)
          wr_clk = !wr_clk;
      end
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("  pass: %s", name);
    end else begin
      failed++;
      $display("  FAIL: %s", name);
    end
  endtask

  // Traffic, scoreboard and show-ahead check
  int               write_percent = 0;
  int               read_percent = 0;
  logic [WIDTH-1:0] expected [$];
  int               mismatches = 0;
  int               refused_in_reset = 0;
  int               written = 0;
  int               popped = 0;
  int               level_peak = 0;
  bit               full_seen = 1'b0;

  always @(posedge wr_clk) begin
    if (wr_en && !wr_full) begin
      expected.push_back(wr_data);
      written++;
    end
    if (wr_en && !wr_full && (wr_rst || rd_rst))
      refused_in_reset++;
    if (!wr_rst && !rd_rst && int'(wr_level) > level_peak)
      level_peak = int'(wr_level);
    if (wr_full && !wr_rst && !rd_rst && !dut.wr_joint_rst)
      full_seen = 1'b1;
    wr_data <= WIDTH'({$urandom, $urandom});
    wr_en   <= ($urandom % 100) < write_percent;
  end

  always @(posedge rd_clk) begin
    if (!rd_empty) begin
      if (expected.size() == 0 || rd_data !== expected[0]) begin
        if (mismatches < 5)
          $display("    head %h, expected %h (%0d queued) at %0t", rd_data,
                   expected.size() == 0 ? '0 : expected[0], expected.size(), $realtime);
        mismatches++;
      end
      if (rd_en) begin
        if (expected.size() != 0)
          void'(expected.pop_front());
        popped++;
      end
    end
    if (rd_en && !rd_empty && (wr_rst || rd_rst))
      refused_in_reset++;
    rd_en <= ($urandom % 100) < read_percent;
  end

  // Drop the queue when either reset is asserted, because the FIFO empties at once
  always @(posedge wr_rst or posedge rd_rst)
    expected.delete();

  task automatic wait_written(input int count);
    int start;
    start = written;
    while (written - start < count)
      @(posedge wr_clk);
  endtask

  task automatic drain();
    write_percent = 0;
    read_percent  = 100;
    repeat (DEPTH + 50) @(posedge rd_clk);
  endtask

  task automatic run_mixed(input string name, input realtime wr_ns, input realtime rd_ns,
                           input int write_chance, input int read_chance, input int count,
                           input bit common = 1'b0);
    int errors_before;
    $display("async_fifo_tb: %s", name);
    wr_period     = wr_ns;
    rd_period     = rd_ns;
    common_edges  = common;
    errors_before = mismatches;
    write_percent = write_chance;
    read_percent  = read_chance;
    wait_written(count);
    drain();
    check(mismatches == errors_before && expected.size() == 0 && rd_empty,
          $sformatf("%s: %0d words in order, none left", name, count));
  endtask

  initial begin
    int errors_before;
    int pops_before;
    int accepted;
    int level_bound;

    $display("async_fifo_tb: WIDTH %0d, DEPTH_LOG2 %0d, OUTPUT_REG %0d", WIDTH, DEPTH_LOG2, OUTPUT_REG);

    // Flags during and after the first reset
    repeat (5) @(posedge wr_clk);
    check(wr_full && rd_empty, "full and empty held in reset");
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    repeat (10) @(posedge rd_clk);
    check(!wr_full && rd_empty && wr_level == 0, "free and empty after reset");

    // Random traffic in both clock ratios
    run_mixed("random, write clock faster", 8.0ns, 12.5ns, 60, 50, 4 * DEPTH + 2000);
    run_mixed("random, read clock faster", 12.5ns, 8.0ns, 70, 30, 4 * DEPTH + 2000);
    run_mixed("random, nearly equal clocks", 8.0ns, 8.0008ns, 50, 50, 4 * DEPTH + 2000);
    run_mixed("random, read clock faster, common edges", 12.5ns, 8.0ns, 80, 100, 4 * DEPTH + 2000, 1'b1);
    run_mixed("random, write clock faster, common edges", 8.0ns, 12.5ns, 60, 50, 4 * DEPTH + 2000, 1'b1);
    common_edges = 1'b0;

    // Capacity with the reader stopped
    $display("async_fifo_tb: capacity");
    wr_period     = 8.0ns;
    rd_period     = 12.5ns;
    read_percent  = 0;
    write_percent = 100;
    repeat (DEPTH + 100) @(posedge wr_clk);
    check(wr_full && expected.size() == DEPTH, $sformatf("full at exactly %0d words (%0d held)", DEPTH, expected.size()));
    check(int'(wr_level) == DEPTH, $sformatf("write level %0d when full", wr_level));
    write_percent = 0;
    drain();
    check(expected.size() == 0 && mismatches == 0, "all words read back after full");

    // Throughput with a slower reader
    $display("async_fifo_tb: throughput");
    write_percent = 100;
    read_percent  = 100;
    repeat (DEPTH / 2 + 40) @(posedge rd_clk);
    pops_before = popped;
    repeat (400) @(posedge rd_clk);
    check(popped - pops_before == 400, $sformatf("reader pops every cycle (%0d of 400)", popped - pops_before));
    drain();

    // Level of a continuous stream into a reader 100 ppm faster
    $display("async_fifo_tb: continuous stream");
    wr_period     = 8.0ns;
    rd_period     = 7.9992ns;
    level_peak    = 0;
    full_seen     = 1'b0;
    write_percent = 100;
    read_percent  = 100;
    repeat (4000) @(posedge wr_clk);
    level_bound = DEPTH - 4;
    check(!full_seen && level_peak <= level_bound,
          $sformatf("stream never full, level peak %0d of at most %0d", level_peak, level_bound));
    drain();

    // Joint reset from each side, in mid-traffic
    for (int side = 0; side < 2; side++) begin
      string side_name;
      side_name = side == 0 ? "write" : "read";
      $display("async_fifo_tb: %s reset in mid-traffic", side_name);
      wr_period     = 8.0ns;
      rd_period     = 12.5ns;
      write_percent = 100;
      read_percent  = 40;
      repeat (DEPTH / 4 + side * 37) @(posedge wr_clk);
      #(1.3ns);
      if (side == 0) wr_rst = 1'b1; else rd_rst = 1'b1;
      #(0.1ns);
      check(wr_full && rd_empty, "both ends refuse at once");
      repeat (30) @(posedge rd_clk);
      if (side == 0) wr_rst = 1'b0; else rd_rst = 1'b0;
      errors_before = mismatches;
      accepted = written;
      repeat (2 * DEPTH) @(posedge wr_clk);
      check(written > accepted && mismatches == errors_before,
            "traffic after the reset in order, nothing stale");
      drain();
      check(expected.size() == 0 && mismatches == errors_before, "drained after the reset");
    end

    // Access in the first cycle after each reset ends
    $display("async_fifo_tb: access as the reset ends");
    write_percent = 100;
    read_percent  = 100;
    wr_rst = 1'b1;
    repeat (10) @(posedge rd_clk);
    wr_rst = 1'b0;
    while (wr_full)
      @(posedge wr_clk);
    repeat (3) @(posedge wr_clk);
    write_percent = 0;
    drain();
    check(expected.size() == 0 && mismatches == 0, "first write and first read after the reset in order");
    check(refused_in_reset == 0, $sformatf("no transfer accepted in reset (%0d)", refused_in_reset));

`ifdef SIMULATION
    check(dut.u_ram.collisions == 0, $sformatf("no read meets a write (%0d collisions)", dut.u_ram.collisions));
`endif

    $display("async_fifo_tb: %0d words written, %0d popped", written, popped);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(50ms);
    $display("async_fifo_tb: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
