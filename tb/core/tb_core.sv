// Core unit testbench

`timescale 1ns/1ps

module tb_core;
  import merger_pkg::*;

  localparam int LATENCY = 11;
  localparam int EVENTS = 2048;

  logic clk_core = 1'b0;
  logic clk_eth = 1'b0;
  logic rst_core = 1'b1;
  logic rst_eth = 1'b1;
  logic rst_eth_board = 1'b1;
  logic rst_core_board = 1'b1;

  always #6.25 clk_core = ~clk_core;
  always #4 clk_eth = ~clk_eth;

  logic         ev_jets_valid = 1'b0;
  logic [347:0] ev_jets = '0;
  logic [11:0]  ev_bcn = '0;
  logic         ev_test = 1'b0;
  logic         ev_sums_valid = 1'b0;
  logic [81:0]  ev_towers = '0;
  logic [51:0]  ev_forward = '0;
  logic         ev_verdict_valid = 1'b0;
  logic         ev_good = 1'b0;
  logic [511:0] ev_frame = '0;
  logic         ro_busy = 1'b0;
  logic         rec_valid;
  logic [191:0] rec_data;
  logic [11:0]  rec_bcn;
  logic [511:0] rec_frame;
  logic         rec_layout;
  logic [2:0]   rec_ahead;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;

  // Form the forward sums and the saturation flag from the fields, as the aligner does
  logic [13:0]  ev_forward_x;
  logic [13:0]  ev_forward_y;
  logic         ev_forward_saturated;

  function automatic bit field_saturated(input logic [12:0] field);
    return $signed(field) == -13'sd4096 || $signed(field) == 13'sd4095;
  endfunction

  assign ev_forward_x = 14'($signed(ev_forward[12:0])) + 14'($signed(ev_forward[38:26]));
  assign ev_forward_y = 14'($signed(ev_forward[25:13])) + 14'($signed(ev_forward[51:39]));
  assign ev_forward_saturated = field_saturated(ev_forward[12:0]) || field_saturated(ev_forward[25:13])
                                || field_saturated(ev_forward[38:26]) || field_saturated(ev_forward[51:39]);

  core dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // Event table, filled ahead of the stream
  logic [347:0] table_jets [EVENTS];
  logic [81:0]  table_towers [EVENTS];
  logic [11:0]  table_bcn [EVENTS];
  bit           table_good [EVENTS];
  bit           table_test [EVENTS];
  bit           table_busy [EVENTS];
  bit           table_check [EVENTS];
  logic [191:0] table_record [EVENTS];
  logic [51:0]  table_forward [EVENTS];
  bit           table_layout2 [EVENTS];

  int  cycle = 0;
  int  stream_start = -1;
  int  next_record = 0;
  bit  stream_on = 1'b0;
  logic [191:0] last_data;
  bit  hold_check = 1'b0;

  function automatic int event_at(input int offset);
    int delta;
    delta = cycle - offset - stream_start;
    if (stream_start < 0 || delta < 0 || delta % 2 != 0)
      return -1;
    return delta / 2;
  endfunction

  // Drive one event every two cycles, sums two and verdict six cycles after the jets
  always @(posedge clk_core) begin
    int n;
    cycle = cycle + 1;
    ev_jets_valid    <= 1'b0;
    ev_sums_valid    <= 1'b0;
    ev_verdict_valid <= 1'b0;
    if (stream_on) begin
      n = event_at(0);
      if (n >= 0) begin
        ev_jets_valid <= 1'b1;
        ev_jets <= table_jets[n];
        ev_bcn  <= table_bcn[n];
        ev_test <= table_test[n];
      end
      n = event_at(2);
      if (n >= 0) begin
        ev_sums_valid <= 1'b1;
        ev_towers <= table_towers[n];
      end
      n = event_at(4);
      if (n >= 0)
        ev_forward <= table_forward[n];
      n = event_at(6);
      if (n >= 0) begin
        ev_verdict_valid <= 1'b1;
        ev_good  <= table_good[n];
        ev_bcn   <= table_bcn[n];
        ev_frame <= {500'd0, table_bcn[n]};
      end
      n = event_at(8);
      if (n >= 0)
        ro_busy <= table_busy[n];
    end
    check_record();
  end

  // Check every record against its event, latency counted from the jets cycle
  task automatic check_record();
    int j_cycle;
    if (hold_check) begin
      check(rec_data == last_data, "record held for two cycles");
      hold_check = 1'b0;
    end
    if (rec_valid && stream_start >= 0) begin
      j_cycle = stream_start + 2 * next_record;
      check(cycle - 1 - j_cycle == LATENCY,
            $sformatf("record %0d at J+%0d", next_record, cycle - 1 - j_cycle));
      check(rec_bcn == table_bcn[next_record], $sformatf("record %0d BCN", next_record));
      check(rec_data[REC_CRC_LSB +: 8] == record_crc_layout(rec_data, rec_layout),
            $sformatf("record %0d CRC", next_record));
      if (table_check[next_record]) begin
        check(rec_data == table_record[next_record],
              $sformatf("record %0d is %h, expected %h", next_record, rec_data, table_record[next_record]));
        check(rec_layout == table_layout2[next_record],
              $sformatf("record %0d in layout %0d", next_record, rec_layout ? 2 : 1));
        $display("tb_core: record %0d checked at J+%0d", next_record, cycle - 1 - j_cycle);
      end
      last_data = rec_data;
      hold_check = 1'b1;
      next_record++;
    end
  endtask

  function automatic logic [28:0] jet(input int et1, input int et2, input int eta, input int phi);
    return {5'(phi), 5'(eta), 10'(et2), 9'(et1)};
  endfunction

  function automatic logic [81:0] towers(input int et_a, input int ex_a, input int ey_a,
                                         input int et_b, input int ex_b, input int ey_b);
    return {14'(ey_b), 14'(ex_b), 13'(et_b), 14'(ey_a), 14'(ex_a), 13'(et_a)};
  endfunction

  function automatic logic [191:0] record(input logic [115:0] jets, input int ht, input int et,
                                          input int tower_mag, input int tower_angle,
                                          input int jet_mag, input int jet_angle,
                                          input logic [11:0] bcn, input logic [3:0] status);
    logic [191:0] r;
    r = {8'd0, status, bcn[3:0], 6'(jet_angle), 12'(jet_mag), 6'(tower_angle), 12'(tower_mag),
         12'(et), 12'(ht), jets};
    r[REC_CRC_LSB +: 8] = record_crc(r);
    return r;
  endfunction

  function automatic logic [191:0] record2(input logic [79:0] jets, input int excluded_tower_mag,
                                           input int excluded_tower_angle, input int excluded_jet_mag,
                                           input int excluded_jet_angle, input int ht, input int et,
                                           input int tower_mag, input int tower_angle,
                                           input int jet_mag, input int jet_angle,
                                           input logic [11:0] bcn, input logic [3:0] status);
    logic [191:0] r;
    r = {8'd0, status, bcn[3:0], 6'(jet_angle), 12'(jet_mag), 6'(tower_angle), 12'(tower_mag),
         12'(et), 12'(ht), 6'(excluded_jet_angle), 12'(excluded_jet_mag), 6'(excluded_tower_angle),
         12'(excluded_tower_mag), jets};
    r[REC_CRC_LSB +: 8] = record_crc_layout(r, 1'b1);
    return r;
  endfunction

  function automatic logic [51:0] forward_fields(input int ex_a, input int ey_a, input int ex_b, input int ey_b);
    return {13'(ey_b), 13'(ex_b), 13'(ey_a), 13'(ex_a)};
  endfunction

  // Fill an event a few slots ahead of the stream and return its index
  int scheduled = 0;

  task automatic schedule(input logic [347:0] jets, input logic [81:0] sums, input bit good,
                          input bit test, input bit busy, input bit checked,
                          input logic [191:0] expected, output int n);
    n = event_at(0);
    while (n < 0) begin
      @(posedge clk_core);
      n = event_at(0);
    end
    n = n + 3;
    if (n < scheduled)
      n = scheduled;
    table_jets[n]   = jets;
    table_towers[n] = sums;
    table_good[n]   = good;
    table_test[n]   = test;
    table_busy[n]   = busy;
    table_check[n]  = checked;
    table_record[n] = expected;
    scheduled = n + 1;
  endtask

  task automatic wait_record(input int n);
    while (next_record <= n)
      @(posedge clk_core);
  endtask

  task automatic start_stream();
    for (int n = 0; n < EVENTS; n++) begin
      table_jets[n] = '0;
      table_towers[n] = '0;
      table_bcn[n] = 12'(n % ORBIT_LENGTH);
      table_good[n] = 1'b0;
      table_test[n] = 1'b0;
      table_busy[n] = 1'b0;
      table_check[n] = 1'b0;
      table_forward[n] = '0;
      table_layout2[n] = 1'b0;
    end
    @(posedge clk_core);
    next_record = 0;
    scheduled = 0;
    stream_start = cycle + 1;
    stream_on = 1'b1;
  endtask

  task automatic stop_stream();
    @(posedge clk_core);
    stream_on = 1'b0;
    stream_start = -1;
  endtask

  // Register access on the Ethernet side
  task automatic access(input bit write, input logic [11:0] offset, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    @(posedge clk_eth);
    access_now(write, offset, data, read_data, error);
  endtask

  // Start an access in the current cycle
  task automatic access_now(input bit write, input logic [11:0] offset, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int wait_cycles;
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= {4'(UNIT_CORE), offset};
    reg_wdata <= data;
    @(posedge clk_eth);
    reg_req <= 1'b0;
    wait_cycles = 1;
    while (!reg_ack && wait_cycles < 1100) begin
      @(posedge clk_eth);
      wait_cycles++;
    end
    check(reg_ack === 1'b1, $sformatf("register %h answered", offset));
    check(wait_cycles <= 900, $sformatf("register %h answered in %0d cycles", offset, wait_cycles));
    read_data = reg_rdata;
    error = reg_error;
  endtask

  task automatic wait_loaded();
    logic [31:0] value;
    bit error;
    int tries;
    tries = 0;
    value = '0;
    while (value[2:0] != 3'b101 && tries < 4000) begin
      access(1'b0, 12'h041, '0, value, error);
      tries++;
    end
    check(value[2:0] == 3'b101, "table loaded into the core");
    $display("tb_core: table loaded after %0d status reads", tries);
  endtask

  // Read back every table word, identity apart from words 0x22 and 0x25
  task automatic read_table(input logic [31:0] word_22, input logic [31:0] word_25);
    logic [31:0] value, wanted;
    bit error;
    int wrong;
    wrong = 0;
    for (int offset = 0; offset < 64; offset++) begin
      access(1'b0, 12'(offset), '0, value, error);
      wanted = offset == 'h22 ? word_22 : offset == 'h25 ? word_25 : {14'd0, 9'd128, 9'd128};
      if (error || value != wanted) begin
        wrong++;
        $display("tb_core: word %h reads %h, expected %h", offset, value, wanted);
      end
    end
    check(wrong == 0, $sformatf("table read back, %0d words wrong", wrong));
  endtask

  // Watch the core's copy of the table while only the Ethernet side is reset
  bit watch_table = 1'b0;
  int table_writes = 0;
  int ready_drops = 0;

  always @(posedge clk_core)
    if (watch_table) begin
      if (dut.table_write)
        table_writes++;
      if (!dut.cal_ready)
        ready_drops++;
    end

  logic [347:0] jets_plain, jets_half, jets_saturating;
  logic [79:0]  leading_plain;
  logic [81:0]  sums_plain, sums_saturating;
  logic [191:0] expected;
  logic [31:0]  value;
  bit           error;
  int           n;
  int           first_event;

  initial begin
    jets_plain = '0;
    jets_plain[0 +: 29]  = jet(5, 10, 1, 0);
    jets_plain[29 +: 29] = jet(100, 300, 2, 8);
    jets_plain[58 +: 29] = jet(7, 300, 3, 16);
    jets_plain[87 +: 29] = jet(0, 50, 4, 24);
    jets_plain[319 +: 29] = jet(9, 400, 31, 31);
    sums_plain = towers(1000, 100, -50, 2000, 23, 0);
    jets_saturating = '0;
    jets_saturating[0 +: 29] = jet(511, 1023, 5, 3);
    sums_saturating = towers(8191, 8191, 8191, 8191, 8191, -8192);

    $display("tb_core: reset");
    repeat (5) @(posedge clk_eth);
    rst_eth = 1'b0;
    rst_eth_board = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core_board = 1'b0;
    rst_core = 1'b0;
    start_stream();

    // A good frame before the table is loaded gives a flagged empty record
    $display("tb_core: event before the table is loaded");
    expected = record('0, 0, 0, 0, 0, 0, 0, 0, 4'b0001);
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b0, expected, n);
    expected = record('0, 0, 0, 0, 0, 0, 0, table_bcn[n], 4'b0001);
    table_record[n] = expected;
    table_check[n] = 1'b1;
    wait_record(n);
    wait_loaded();

    $display("tb_core: identity table, ties and sums");
    expected = record({jet(0, 50, 4, 24), jet(7, 300, 3, 16), jet(100, 300, 2, 8), jet(9, 400, 31, 31)},
                      1060, 3000, 133, 28, 200, 44, 0, 4'b0000);
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    expected[REC_BCN_LSB +: 4] = table_bcn[n][3:0];
    table_record[n] = record(expected[115:0], 1060, 3000, 133, 28, 200, 44, table_bcn[n], 4'b0000);
    wait_record(n);

    $display("tb_core: failed frame with busy and test pattern");
    schedule(jets_plain, sums_plain, 1'b0, 1'b1, 1'b1, 1'b1, expected, n);
    table_record[n] = record('0, 0, 0, 0, 0, 0, 0, table_bcn[n], 4'b1101);
    wait_record(n);

    $display("tb_core: host writes the inactive half and switches");
    access(1'b1, 12'h022, {14'd0, 9'd200, 9'd64}, value, error);
    check(!error, "write to the inactive half accepted");
    access(1'b1, 12'h025, {14'd0, 9'd511, 9'd511}, value, error);
    check(!error, "second write to the inactive half accepted");
    access(1'b1, 12'h002, {14'd0, 9'd1, 9'd1}, value, error);
    check(error, "write to the active half refused");
    access(1'b0, 12'h022, '0, value, error);
    check(!error && value == {14'd0, 9'd200, 9'd64}, "read-back of a table word");
    access(1'b0, 12'h002, '0, value, error);
    check(!error && value == {14'd0, 9'd128, 9'd128}, "refused write left the word unchanged");
    access(1'b1, 12'h040, 32'd1, value, error);
    check(!error, "half switch accepted");
    access(1'b1, 12'h044, 32'd1, value, error);
    check(error, "write to an unused address refused");

    $display("tb_core: second half");
    jets_half = jets_plain;
    for (int j = 0; j < 12; j++)
      jets_half[29*j + 19 + 5 - 1 -: 5] = jets_plain[29*j + 19 +: 5];
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_record[n] = record({jet(0, 50, 4, 24), jet(7, 300, 3, 16), jet(9, 400, 31, 31), jet(50, 469, 2, 8)},
                             1229, 3000, 133, 28, 356, 46, table_bcn[n], 4'b0000);
    wait_record(n);

    $display("tb_core: saturation");
    schedule(jets_saturating, sums_saturating, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_record[n] = record({87'd0, jet(511, 1023, 5, 3)}, 1023, 4095, 4095, 32, 1023, 39,
                             table_bcn[n], 4'b0010);
    wait_record(n);

    $display("tb_core: core reset in mid-traffic");
    stop_stream();
    rst_core = 1'b1;
    repeat (4) @(posedge clk_core);
    rst_core = 1'b0;
    start_stream();
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_record[n] = record('0, 0, 0, 0, 0, 0, 0, table_bcn[n], 4'b0001);
    wait_record(n);
    wait_loaded();
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_record[n] = record({jet(0, 50, 4, 24), jet(7, 300, 3, 16), jet(9, 400, 31, 31), jet(50, 469, 2, 8)},
                             1229, 3000, 133, 28, 356, 46, table_bcn[n], 4'b0000);
    wait_record(n);

    $display("tb_core: Ethernet reset alone in mid-traffic");
    for (int k = 0; k < 100; k++) begin
      schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
      table_record[n] = record({jet(0, 50, 4, 24), jet(7, 300, 3, 16), jet(9, 400, 31, 31), jet(50, 469, 2, 8)},
                               1229, 3000, 133, 28, 356, 46, table_bcn[n], 4'b0000);
      if (k == 0)
        first_event = n;
    end
    while (event_at(0) < first_event + 10)
      @(posedge clk_core);
    watch_table = 1'b1;
    @(posedge clk_eth);
    rst_eth = 1'b1;
    repeat (64) @(posedge clk_eth);
    rst_eth <= 1'b0;
    access_now(1'b0, 12'h022, '0, value, error);
    check(!error && value == {14'd0, 9'd200, 9'd64}, "first access after the Ethernet reset reads the kept word");
    access(1'b0, 12'h040, '0, value, error);
    check(!error && value == 32'd1, "active half kept across the Ethernet reset");
    wait_record(n);
    watch_table = 1'b0;
    check(table_writes == 0, $sformatf("%0d table writes in the core during the Ethernet reset", table_writes));
    check(ready_drops == 0, $sformatf("table marked not loaded for %0d cycles during the Ethernet reset", ready_drops));
    wait_loaded();
    read_table({14'd0, 9'd200, 9'd64}, {14'd0, 9'd511, 9'd511});
    access(1'b1, 12'h003, {14'd0, 9'd64, 9'd64}, value, error);
    check(!error, "write to the inactive half accepted after the Ethernet reset");
    access(1'b0, 12'h003, '0, value, error);
    check(!error && value == {14'd0, 9'd64, 9'd64}, "read-back of the word written after the Ethernet reset");

    $display("tb_core: core reset after the Ethernet reset reloads the kept table");
    stop_stream();
    rst_core = 1'b1;
    repeat (4) @(posedge clk_core);
    rst_core = 1'b0;
    start_stream();
    wait_loaded();
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_record[n] = record({jet(0, 50, 4, 24), jet(7, 300, 3, 16), jet(9, 400, 31, 31), jet(50, 469, 2, 8)},
                             1229, 3000, 133, 28, 356, 46, table_bcn[n], 4'b0000);
    wait_record(n);

    $display("tb_core: board reset returns the identity table and half 0");
    stop_stream();
    rst_eth_board = 1'b1;
    rst_core_board = 1'b1;
    rst_eth = 1'b1;
    rst_core = 1'b1;
    repeat (5) @(posedge clk_eth);
    rst_eth_board = 1'b0;
    rst_eth = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core_board = 1'b0;
    rst_core = 1'b0;
    start_stream();
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_record[n] = record('0, 0, 0, 0, 0, 0, 0, table_bcn[n], 4'b0001);
    wait_record(n);
    wait_loaded();
    access(1'b0, 12'h040, '0, value, error);
    check(!error && value == 32'd0, "half 0 after the board reset");
    read_table({14'd0, 9'd128, 9'd128}, {14'd0, 9'd128, 9'd128});
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_record[n] = record({jet(0, 50, 4, 24), jet(7, 300, 3, 16), jet(100, 300, 2, 8), jet(9, 400, 31, 31)},
                             1060, 3000, 133, 28, 200, 44, table_bcn[n], 4'b0000);
    wait_record(n);

    // Layout 2, values from the reference model under the identity table
    $display("tb_core: layout 2 and the forward mask");
    leading_plain = {20'hC1032, 20'h80D2C, 20'h4092C, 20'hFFD90};
    access(1'b0, 12'h042, '0, value, error);
    check(!error && value == 32'd0, "layout 1 after the board reset");
    access(1'b0, 12'h043, '0, value, error);
    check(!error && value == 32'hF000000F, "forward mask at its reset value");
    access(1'b1, 12'h042, 32'hFFFFFFFF, value, error);
    check(!error, "layout write accepted");
    access(1'b0, 12'h042, '0, value, error);
    check(!error && value == 32'd1, $sformatf("layout reads %h, expected 1", value));
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_forward[n] = forward_fields(300, -200, -50, 1000);
    table_layout2[n] = 1'b1;
    table_record[n] = record2(leading_plain, 859, 15, 50, 17, 1060, 3000, 133, 28, 200, 44, table_bcn[n], 4'b0000);
    wait_record(n);

    access(1'b1, 12'h043, 32'h00000010, value, error);
    check(!error, "forward mask write accepted");
    access(1'b0, 12'h043, '0, value, error);
    check(!error && value == 32'h00000010, $sformatf("forward mask reads %h", value));
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_forward[n] = forward_fields(300, -200, -50, 1000);
    table_layout2[n] = 1'b1;
    table_record[n] = record2(leading_plain, 859, 15, 244, 45, 1060, 3000, 133, 28, 200, 44, table_bcn[n], 4'b0000);
    wait_record(n);
    access(1'b1, 12'h043, 32'hF000000F, value, error);
    check(!error, "forward mask written back");

    $display("tb_core: layout 2 overflow");
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_forward[n] = forward_fields(300, 4095, -50, -4096);
    table_layout2[n] = 1'b1;
    table_record[n] = record2(leading_plain, 136, 4, 50, 17, 1060, 3000, 133, 28, 200, 44, table_bcn[n], 4'b0010);
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_forward[n] = forward_fields(300, -200, 4095, 1000);
    table_layout2[n] = 1'b1;
    table_record[n] = record2(leading_plain, 4095, 2, 50, 17, 1060, 3000, 133, 28, 200, 44, table_bcn[n], 4'b0010);
    schedule(jets_saturating, sums_saturating, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_forward[n] = forward_fields(-4095, -4000, -4095, 4000);
    table_layout2[n] = 1'b1;
    table_record[n] = record2({60'd0, 20'h197FF}, 4095, 32, 1023, 39, 1023, 4095, 4095, 32, 1023, 39,
                              table_bcn[n], 4'b0010);
    schedule(jets_plain, sums_plain, 1'b0, 1'b1, 1'b1, 1'b1, expected, n);
    table_forward[n] = forward_fields(4095, 4095, 4095, 4095);
    table_layout2[n] = 1'b1;
    table_record[n] = record2('0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, table_bcn[n], 4'b1101);
    wait_record(n);

    $display("tb_core: core reset in layout 2");
    stop_stream();
    rst_core = 1'b1;
    access(1'b1, 12'h043, 32'h0000FFFF, value, error);
    check(error && value == 32'd1, "forward mask write refused while the core is in reset");
    repeat (4) @(posedge clk_core);
    rst_core = 1'b0;
    start_stream();
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_layout2[n] = 1'b1;
    table_record[n] = record2('0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, table_bcn[n], 4'b0001);
    wait_record(n);
    wait_loaded();
    access(1'b0, 12'h043, '0, value, error);
    check(!error && value == 32'hF000000F, "refused mask write left the mask unchanged");
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_forward[n] = forward_fields(300, -200, -50, 1000);
    table_layout2[n] = 1'b1;
    table_record[n] = record2(leading_plain, 859, 15, 50, 17, 1060, 3000, 133, 28, 200, 44, table_bcn[n], 4'b0000);
    wait_record(n);

    $display("tb_core: Ethernet reset alone keeps layout 2");
    access(1'b1, 12'h043, 32'h00000010, value, error);
    check(!error, "forward mask write accepted before the Ethernet reset");
    @(posedge clk_eth);
    rst_eth = 1'b1;
    repeat (64) @(posedge clk_eth);
    rst_eth <= 1'b0;
    wait_loaded();
    access(1'b0, 12'h042, '0, value, error);
    check(!error && value == 32'd1, "layout kept across the Ethernet reset");
    access(1'b0, 12'h043, '0, value, error);
    check(!error && value == 32'h00000010, "forward mask kept across the Ethernet reset");
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_forward[n] = forward_fields(300, -200, -50, 1000);
    table_layout2[n] = 1'b1;
    table_record[n] = record2(leading_plain, 859, 15, 244, 45, 1060, 3000, 133, 28, 200, 44, table_bcn[n], 4'b0000);
    wait_record(n);

    $display("tb_core: board reset returns layout 1 and the reset mask");
    stop_stream();
    rst_eth_board = 1'b1;
    rst_core_board = 1'b1;
    rst_eth = 1'b1;
    rst_core = 1'b1;
    repeat (5) @(posedge clk_eth);
    rst_eth_board = 1'b0;
    rst_eth = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core_board = 1'b0;
    rst_core = 1'b0;
    start_stream();
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_record[n] = record('0, 0, 0, 0, 0, 0, 0, table_bcn[n], 4'b0001);
    wait_record(n);
    wait_loaded();
    access(1'b0, 12'h042, '0, value, error);
    check(!error && value == 32'd0, "layout 1 after the second board reset");
    access(1'b0, 12'h043, '0, value, error);
    check(!error && value == 32'hF000000F, "forward mask reset by the board reset");
    schedule(jets_plain, sums_plain, 1'b1, 1'b0, 1'b0, 1'b1, expected, n);
    table_forward[n] = forward_fields(300, 4095, -50, -4096);
    table_record[n] = record({jet(0, 50, 4, 24), jet(7, 300, 3, 16), jet(100, 300, 2, 8), jet(9, 400, 31, 31)},
                             1060, 3000, 133, 28, 200, 44, table_bcn[n], 4'b0000);
    wait_record(n);

    repeat (4) @(posedge clk_core);
    check(next_record > 0, "records seen");
    $display("tb_core: %0d records", next_record);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #4ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
