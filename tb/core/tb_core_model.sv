// Core against the reference model

`timescale 1ns/1ps

module tb_core_model;

  import "DPI-C" function void model_frame_pack(input int bcn, input bit [31:0] jets[12], input int towers[6],
                                                input int forward[4], output bit [511:0] frame_out);
  import "DPI-C" function void model_cal_reset();
  import "DPI-C" function void model_cal_write(input int half, input int eta, input int unsigned word);
  import "DPI-C" function void model_cal_select(input int half);
  import "DPI-C" function void model_process_crossing(input bit [511:0] frame, input int bcn, input int good,
                                                      input int test, input int busy, output bit [191:0] record_out);

  localparam int LATENCY = 10;
  localparam int EVENTS = 6000;
  localparam int MODES = 11;
  localparam int RANDOM_MODES = 10;
  localparam int HALFWAY_FIRST = 64;
  localparam int HALFWAY_EVENTS = 48;

  logic clk_core = 1'b0;
  logic clk_eth = 1'b0;
  logic rst_core = 1'b1;
  logic rst_eth = 1'b1;
  logic rst_eth_board = 1'b1;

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
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;

  core dut (.*);

  int passed = 0;
  int failed = 0;
  int mode_count [MODES];

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL: %s", what);
    end
  endtask

  // Events and their expected records, one record per active half that may apply
  bit [511:0] frames [EVENTS];
  int         bcns [EVENTS];
  bit         goods [EVENTS];
  bit         tests [EVENTS];
  bit         busys [EVENTS];
  int         modes [EVENTS];
  bit [191:0] expected_old [EVENTS];
  bit [191:0] expected_new [EVENTS];

  int  model_half = 0;
  logic [31:0] table_copy [2][32];
  bit  switch_pending = 1'b0;
  int  cycle = 0;
  int  stream_start = -1;
  int  issued = 0;
  int  next_record = 0;
  bit  hold_check = 1'b0;
  logic [191:0] last_data;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic bit [31:0] jet(input int et1, input int et2, input int eta, input int phi);
    return {3'd0, 5'(phi), 5'(eta), 10'(et2), 9'(et1)};
  endfunction

  // Build one frame of the given mode
  task automatic make_event(input int n, input int mode);
    bit [31:0] jets[12];
    int towers[6];
    int forward[4];
    int energy, eta, radius, direction;
    real angle;
    energy = pick(0, 1023);
    eta = pick(0, 31);
    for (int i = 0; i < 4; i++)
      forward[i] = 0;
    for (int j = 0; j < 12; j++)
      jets[j] = jet(pick(0, 511), pick(0, 1023), pick(0, 31), pick(0, 31));
    towers[0] = pick(0, 8191);
    towers[3] = pick(0, 8191);
    for (int half = 0; half < 2; half++) begin
      towers[3*half + 1] = pick(-8192, 8191);
      towers[3*half + 2] = pick(-8192, 8191);
    end
    case (mode)
      // Largest energies and tower sums
      1: begin
        for (int j = 0; j < 12; j++)
          jets[j] = jet(511, 1023, pick(0, 31), pick(0, 3) == 0 ? 0 : pick(0, 31));
        towers[0] = 8191;
        towers[3] = 8191;
        for (int i = 1; i < 6; i++)
          if (i != 3)
            towers[i] = pick(0, 1) == 1 ? 8191 : -8192;
      end
      // Zero vectors
      2: begin
        for (int j = 0; j < 12; j++)
          jets[j] = jet(pick(0, 1) == 1 ? 0 : pick(0, 511), 0, pick(0, 31), pick(0, 31));
        towers[4] = -towers[1] < 8192 ? -towers[1] : 0;
        towers[5] = -towers[2] < 8192 ? -towers[2] : 0;
        if (towers[4] == 0) towers[1] = 0;
        if (towers[5] == 0) towers[2] = 0;
      end
      // Ties on the large-window energy
      3: begin
        for (int j = 0; j < 12; j++)
          jets[j] = jet(pick(0, 511), pick(0, 3) == 0 ? pick(0, 1023) : energy, eta, pick(0, 31));
      end
      // Opposite pairs that cancel in the jet vector
      4: begin
        for (int j = 0; j < 6; j++) begin
          int phi;
          phi = pick(0, 31);
          jets[2*j] = jet(pick(0, 511), energy, eta, phi);
          jets[2*j + 1] = jet(pick(0, 511), energy, eta, (phi + 16) % 32);
        end
      end
      // One jet on every phi bin, tower vectors around a circle
      5: begin
        for (int j = 0; j < 12; j++)
          jets[j] = jet(0, 0, 0, 0);
        jets[n % 12] = jet(pick(0, 511), pick(1, 1023), eta, n % 32);
        radius = pick(0, 3) == 0 ? 8191 : pick(1, 8191);
        direction = n % 256;
        angle = 2.0 * 3.14159265358979 * real'(direction) / 256.0;
        towers[1] = int'(real'(radius) * $cos(angle));
        towers[2] = int'(real'(radius) * $sin(angle));
        towers[4] = towers[1];
        towers[5] = towers[2];
      end
      // Small values near the rounding edges
      6: begin
        for (int j = 0; j < 12; j++)
          jets[j] = jet(pick(0, 3), pick(0, 3), pick(0, 31), pick(0, 31));
        for (int i = 1; i < 6; i++)
          if (i != 3)
            towers[i] = pick(-3, 3);
      end
      // Tower corners and the saturated ET sum
      7: begin
        for (int i = 1; i < 6; i++)
          if (i != 3)
            case (pick(0, 3))
              0: towers[i] = -8192;
              1: towers[i] = 8191;
              2: towers[i] = 0;
              default: towers[i] = pick(-1, 1);
            endcase
        towers[0] = pick(0, 1) == 1 ? 8191 : pick(0, 4095);
      end
      // One phi bin for all jets, so the vector lies on a table direction
      8: begin
        for (int j = 0; j < 12; j++)
          jets[j] = jet(pick(0, 511), pick(0, 1023), pick(0, 31), eta);
      end
      // One jet whose vector component ends exactly half way between two rounded values
      // under the identity table, and tower vectors on the rounding edge of the gain scaling
      9: begin
        int edge_phi[12];
        int magnitude, half_a;
        edge_phi = '{6, 9, 22, 25, 1, 14, 17, 30, 4, 11, 20, 27};
        for (int j = 0; j < 12; j++)
          jets[j] = jet(0, 0, 0, 0);
        direction = pick(0, 11);
        energy = direction < 8 ? 64 + 128 * pick(0, 7) : 256 + 512 * pick(0, 1);
        jets[pick(0, 11)] = jet(pick(0, 511), energy, eta, edge_phi[direction]);
        for (int i = 1; i < 3; i++) begin
          magnitude = 2048 + 4096 * pick(0, 3);
          if (pick(0, 1) == 1)
            magnitude = -magnitude;
          half_a = magnitude / 2;
          towers[i] = half_a;
          towers[i + 3] = magnitude - half_a;
        end
      end
      default: ;
    endcase
    bcns[n] = n % 3564;
    model_frame_pack(bcns[n], jets, towers, forward, frames[n]);
    modes[n] = mode;
    goods[n] = pick(0, 19) != 0;
    tests[n] = pick(0, 7) == 0;
    busys[n] = pick(0, 7) == 0;
  endtask

  // Cosine of the phi bin centre times the CORDIC gain, 15 fraction bits
  localparam int COS_GAIN [32] = '{
    19803,  19042,  17549,  15382,  12623,  9380,   5776,   1950,   -1950,  -5776,  -9380,
    -12623, -15382, -17549, -19042, -19803, -19803, -19042, -17549, -15382, -12623, -9380,
    -5776,  -1950,  1950,   5776,   9380,   12623,  15382,  17549,  19042,  19803};
  localparam longint ANGLES [8] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81};

  // Jet magnitude (saturated at 4096) and angle of the missing vector of S, with the rounding
  // constant of |S| given for each sign of S. Used only to pick events, the record comes from the model.
  function automatic int missing_polar(input longint sum_x, input longint sum_y,
                                       input longint round_negative, input longint round_positive);
    longint x, y, z, dx, dy, magnitude, phase;
    bit x_negative, y_negative;
    x = ((sum_x < 0 ? -sum_x : sum_x) + (sum_x < 0 ? round_negative : round_positive)) >>> 11;
    y = ((sum_y < 0 ? -sum_y : sum_y) + (sum_y < 0 ? round_negative : round_positive)) >>> 11;
    x_negative = sum_x > 0;
    y_negative = sum_y > 0;
    if (x == 0 && y == 0)
      return 0;
    z = 0;
    for (int i = 0; i < 8; i++) begin
      dx = y >>> i;
      dy = x >>> i;
      if (y >= 0) begin
        x = x + dx;
        y = y - dy;
        z = z + ANGLES[i];
      end else begin
        x = x - dx;
        y = y + dy;
        z = z - ANGLES[i];
      end
    end
    magnitude = (x + 8) >>> 4;
    if (magnitude > 4095)
      magnitude = 4096;
    if (!x_negative && !y_negative)
      phase = z;
    else if (x_negative && !y_negative)
      phase = 32768 - z;
    else if (x_negative)
      phase = 32768 + z;
    else
      phase = 65536 - z;
    phase = ((phase % 65536) + 65536) % 65536;
    return int'(magnitude) + 8192 * int'(((phase + 512) >>> 10) & 63);
  endfunction

  // Build an event whose jet sum on one axis lies exactly half way between two values of X0
  // under the identity table, with the sign of S given by the group (x or y, negative or
  // positive). Keep it only when one unit less in X0 changes the magnitude or the angle,
  // so that a wrong rounding constant of that sign shows in the record.
  task automatic make_halfway(input int n, input int group);
    bit [31:0] jets[12];
    int towers[6];
    int forward[4];
    int energy[12], phi[12];
    int used, axis, tries;
    bit negative, found;
    longint sum_x, sum_y, sum, coefficient;
    axis = group / 2;
    negative = group % 2 == 0;
    found = 1'b0;
    tries = 0;
    while (!found && tries < 100000) begin
      tries++;
      used = pick(1, 5);
      sum_x = 0;
      sum_y = 0;
      for (int j = 0; j < 12; j++) begin
        energy[j] = j < used - 1 ? pick(0, 1023) : 0;
        phi[j] = pick(0, 31);
        sum_x += longint'(energy[j]) * COS_GAIN[phi[j]];
        sum_y += longint'(energy[j]) * COS_GAIN[(phi[j] + 24) % 32];
      end

      // Solve for the energy of the last jet
      coefficient = axis == 0 ? COS_GAIN[phi[used - 1]] : COS_GAIN[(phi[used - 1] + 24) % 32];
      for (int e = pick(0, 1023), k = 0; k < 1024 && !found; k++, e = (e + 1) % 1024) begin
        sum = (axis == 0 ? sum_x : sum_y) + longint'(e) * coefficient;
        if (((sum % 2048) + 2048) % 2048 == 1024 && (sum < 0) == negative) begin
          energy[used - 1] = e;
          sum_x += longint'(e) * COS_GAIN[phi[used - 1]];
          sum_y += longint'(e) * COS_GAIN[(phi[used - 1] + 24) % 32];
          found = negative ? missing_polar(sum_x, sum_y, 1024, 1024) != missing_polar(sum_x, sum_y, 1023, 1024)
                           : missing_polar(sum_x, sum_y, 1024, 1024) != missing_polar(sum_x, sum_y, 1024, 1023);
          if (!found) begin
            sum_x -= longint'(e) * COS_GAIN[phi[used - 1]];
            sum_y -= longint'(e) * COS_GAIN[(phi[used - 1] + 24) % 32];
          end
        end
      end
    end
    if (!found)
      $display("FAIL: no half-way event found for group %0d", group);
    check(found, $sformatf("half-way event %0d built", n));

    for (int j = 0; j < 12; j++)
      jets[j] = jet(pick(0, 511), energy[j], pick(0, 31), phi[j]);
    for (int i = 0; i < 6; i++)
      towers[i] = i % 3 == 0 ? pick(0, 8191) : pick(-8192, 8191);
    for (int i = 0; i < 4; i++)
      forward[i] = 0;
    bcns[n] = n % 3564;
    model_frame_pack(bcns[n], jets, towers, forward, frames[n]);
    modes[n] = 10;
    goods[n] = 1'b1;
    tests[n] = pick(0, 7) == 0;
    busys[n] = pick(0, 7) == 0;
  endtask

  // Expected records for the half the host has selected, and for the new half during a switch
  task automatic predict(input int n);
    bit [191:0] record;
    model_cal_select(model_half);
    model_process_crossing(frames[n], bcns[n], int'(goods[n]), int'(tests[n]), int'(busys[n]), record);
    expected_old[n] = record;
    expected_new[n] = record;
    if (switch_pending) begin
      model_cal_select(1 - model_half);
      model_process_crossing(frames[n], bcns[n], int'(goods[n]), int'(tests[n]), int'(busys[n]), record);
      expected_new[n] = record;
      model_cal_select(model_half);
    end
  endtask

  function automatic int event_at(input int offset);
    int delta;
    delta = cycle - offset - stream_start;
    if (stream_start < 0 || delta < 0 || delta % 2 != 0 || delta / 2 >= EVENTS)
      return -1;
    return delta / 2;
  endfunction

  // Stream one event every two cycles, sums at J+2, verdict at J+6, busy at J+8
  always @(posedge clk_core) begin
    int n;
    cycle = cycle + 1;
    ev_jets_valid    <= 1'b0;
    ev_sums_valid    <= 1'b0;
    ev_verdict_valid <= 1'b0;
    n = event_at(0);
    if (n >= 0) begin
      predict(n);
      ev_jets_valid <= 1'b1;
      ev_jets <= frames[n][359:12];
      ev_bcn  <= 12'(bcns[n]);
      ev_test <= tests[n];
      issued = n + 1;
    end
    n = event_at(2);
    if (n >= 0) begin
      ev_sums_valid <= 1'b1;
      ev_towers  <= frames[n][441:360];
      ev_forward <= frames[n][493:442];
    end
    n = event_at(6);
    if (n >= 0) begin
      ev_verdict_valid <= 1'b1;
      ev_good  <= goods[n];
      ev_bcn   <= 12'(bcns[n]);
      ev_frame <= frames[n];
    end
    n = event_at(8);
    if (n >= 0)
      ro_busy <= busys[n];
    check_record();
  end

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
      check(rec_bcn == 12'(bcns[next_record]) && rec_frame == frames[next_record],
            $sformatf("record %0d BCN and frame", next_record));
      check(rec_data == expected_old[next_record] || rec_data == expected_new[next_record],
            $sformatf("record %0d mode %0d is %h, model gives %h", next_record, modes[next_record],
                      rec_data, expected_old[next_record]));
      mode_count[modes[next_record]]++;
      last_data = rec_data;
      hold_check = 1'b1;
      next_record++;
      if (next_record % 1000 == 0)
        $display("tb_core_model: %0d records compared", next_record);
    end
  endtask

  // Register access on the Ethernet side
  task automatic access(input bit write, input logic [11:0] offset, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int wait_cycles;
    @(posedge clk_eth);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= {4'd2, offset};
    reg_wdata <= data;
    @(posedge clk_eth);
    reg_req <= 1'b0;
    wait_cycles = 1;
    while (!reg_ack && wait_cycles < 1100) begin
      @(posedge clk_eth);
      wait_cycles++;
    end
    check(reg_ack === 1'b1 && wait_cycles <= 900,
          $sformatf("register %h answered in %0d cycles", offset, wait_cycles));
    read_data = reg_rdata;
    error = reg_error;
  endtask

  // Write every word of the inactive half, then switch to it
  task automatic load_half(input int style);
    logic [31:0] value;
    bit error;
    int inactive;
    inactive = 1 - model_half;
    for (int eta = 0; eta < 32; eta++) begin
      int factor1, factor2;
      case (style)
        0: begin factor1 = pick(0, 511); factor2 = pick(0, 511); end
        1: begin factor1 = pick(0, 1) == 1 ? 511 : pick(120, 136); factor2 = pick(0, 1) == 1 ? 511 : pick(120, 136); end
        default: begin factor1 = eta % 3 == 0 ? 0 : pick(64, 256); factor2 = eta % 5 == 0 ? 0 : pick(64, 256); end
      endcase
      value = {14'd0, 9'(factor2), 9'(factor1)};
      model_cal_write(inactive, eta, value);
      table_copy[inactive][eta] = value;
      access(1'b1, 12'(32 * inactive + eta), value, value, error);
      check(!error, $sformatf("write of word %0d in half %0d", eta, inactive));
    end
    switch_pending = 1'b1;
    access(1'b1, 12'h040, 32'(inactive), value, error);
    check(!error, "half switch");
    model_half = inactive;
    switch_pending = 1'b0;
    $display("tb_core_model: half %0d active after %0d events", model_half, issued);
  endtask

  // Read the whole table and the active half back from the register unit
  task automatic read_back();
    logic [31:0] value;
    bit error;
    int wrong;
    wrong = 0;
    for (int half = 0; half < 2; half++)
      for (int eta = 0; eta < 32; eta++) begin
        access(1'b0, 12'(32 * half + eta), '0, value, error);
        if (error || value != table_copy[half][eta])
          wrong++;
      end
    check(wrong == 0, $sformatf("table read back, %0d words wrong", wrong));
    access(1'b0, 12'h040, '0, value, error);
    check(!error && value == 32'(model_half), $sformatf("active half reads %0d, expected %0d", value, model_half));
  endtask

  initial begin
    logic [31:0] value;
    bit error;
    int tries;

    $display("tb_core_model: building %0d events", EVENTS);
    model_cal_reset();
    for (int half = 0; half < 2; half++)
      for (int eta = 0; eta < 32; eta++)
        table_copy[half][eta] = {14'd0, 9'd128, 9'd128};
    for (int n = 0; n < EVENTS; n++)
      if (n >= HALFWAY_FIRST && n < HALFWAY_FIRST + HALFWAY_EVENTS)
        make_halfway(n, (n - HALFWAY_FIRST) % 4);
      else
        make_event(n, n < 64 ? n % RANDOM_MODES : pick(0, RANDOM_MODES - 1));

    $display("tb_core_model: reset and table load");
    repeat (5) @(posedge clk_eth);
    rst_eth = 1'b0;
    rst_eth_board = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core = 1'b0;
    value = '0;
    tries = 0;
    while (value[2:0] != 3'b101 && tries < 4000) begin
      access(1'b0, 12'h041, '0, value, error);
      tries++;
    end
    check(value[2:0] == 3'b101, "table loaded into the core");

    $display("tb_core_model: streaming");
    @(posedge clk_core);
    stream_start = cycle + 1;
    while (issued < 800)
      @(posedge clk_core);
    load_half(0);
    load_half(1);
    load_half(2);
    load_half(0);

    $display("tb_core_model: Ethernet reset alone after %0d events", issued);
    @(posedge clk_eth);
    rst_eth = 1'b1;
    repeat (64) @(posedge clk_eth);
    rst_eth = 1'b0;
    read_back();
    $display("tb_core_model: table and half read back after %0d events", issued);
    while (next_record < EVENTS)
      @(posedge clk_core);
    repeat (4) @(posedge clk_core);

    for (int m = 0; m < MODES; m++)
      $display("tb_core_model: mode %0d, %0d records", m, mode_count[m]);
    check(next_record == EVENTS, "every record seen");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
