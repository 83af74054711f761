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
  import "DPI-C" function void model_process_layout(input bit [511:0] frame, input int bcn, input int good,
                                                    input int test, input int busy, input int layout,
                                                    input int unsigned forward_eta, output bit [191:0] record_out);
  import "DPI-C" function void model_record_empty_layout(input int bcn, input int test, input int busy,
                                                         input int layout, output bit [191:0] record_out);
  import "DPI-C" function int model_record_check_layout(input bit [191:0] record, input int layout);

  localparam int LATENCY = 11;
  localparam int EVENTS = 6000;
  localparam int MODES = 16;
  localparam int RANDOM_KINDS = 13;
  localparam int HALFWAY_MODE = 10;
  localparam int EXCLUDED_HALFWAY_MODE = 14;
  localparam int HALFWAY_FIRST = 64;
  localparam int HALFWAY_EVENTS = 48;
  localparam int TOWER_EDGE_MODE = 15;
  localparam int TOWER_EDGE_EVENTS = 96;
  localparam longint GAIN = 39797;

  localparam logic [11:0] CAL_HALF = 12'h040;
  localparam logic [11:0] CAL_STATUS = 12'h041;
  localparam logic [11:0] RECORD_LAYOUT = 12'h042;
  localparam logic [11:0] FORWARD_ETA = 12'h043;
  localparam logic [31:0] FORWARD_ETA_RESET = 32'hF000000F;

  logic clk_core = 1'b0;
  logic clk_eth = 1'b0;
  logic rst_core = 1'b1;
  logic rst_core_board = 1'b1;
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
  int mode_count [MODES];
  int mode_built [MODES];

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL: %s", what);
    end
  endtask

  // Settings in the order the host requested them. An event is computed with the setting in
  // force, or with the requested one while the write is unanswered.
  typedef struct packed {
    logic [31:0] mask;
    logic [1:0]  layout;
    logic        half;
  } setting_t;

  setting_t settings [$];
  int in_force = 0;
  int requested = -1;

  // Events and their expected records
  bit [511:0] frames [EVENTS];
  int         bcns [EVENTS];
  bit         goods [EVENTS];
  bit         tests [EVENTS];
  bit         busys [EVENTS];
  int         modes [EVENTS];
  int         choices [EVENTS];
  int         choice_setting [EVENTS][2];
  bit [191:0] choice_record [EVENTS][2];
  bit         empty_allowed [EVENTS];
  bit [191:0] empty_record [EVENTS];
  bit         may_drop [EVENTS];

  logic [31:0] table_copy [2][32];
  int  excluded_halfway_first = EVENTS;
  int  tower_edge_first = EVENTS;
  int  tower_edge_wide = 0;
  bit  dropping = 1'b0;
  bit  reloading = 1'b0;
  int  cycle = 0;
  int  stream_start = -1;
  int  issued = 0;
  int  next_record = 0;
  int  latest_setting = 0;
  bit  normal_since_reset = 1'b0;
  bit  hold_check = 1'b0;
  logic [191:0] last_data;
  logic [11:0]  last_bcn;
  logic [511:0] last_frame;
  logic         last_layout;
  int  layout_records [3];
  int  either_records = 0;
  int  new_in_window = 0;
  int  empty_records = 0;
  int  dropped = 0;
  int  isolated = 0;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic bit [31:0] jet(input int et1, input int et2, input int eta, input int phi);
    return {3'd0, 5'(phi), 5'(eta), 10'(et2), 9'(et1)};
  endfunction

  function automatic int forward_bin(input logic [31:0] mask, input bit forward);
    int bin;
    bin = pick(0, 31);
    for (int k = 0; k < 32 && mask[bin] != forward; k++)
      bin = (bin + 1) % 32;
    return bin;
  endfunction

  // Build one frame of the given mode
  task automatic make_event(input int n, input int mode, input logic [31:0] mask);
    bit [31:0] jets[12];
    int towers[6];
    int forward[4];
    int energy, eta, radius, direction, variant;
    real angle;
    energy = pick(0, 1023);
    eta = pick(0, 31);
    variant = mode_built[mode];
    for (int i = 0; i < 4; i++)
      forward[i] = pick(-4096, 4095);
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
      // Zero vectors, with forward sums that cancel or are zero
      2: begin
        for (int j = 0; j < 12; j++)
          jets[j] = jet(pick(0, 1) == 1 ? 0 : pick(0, 511), 0, pick(0, 31), pick(0, 31));
        towers[4] = -towers[1] < 8192 ? -towers[1] : 0;
        towers[5] = -towers[2] < 8192 ? -towers[2] : 0;
        if (towers[4] == 0) towers[1] = 0;
        if (towers[5] == 0) towers[2] = 0;
        forward[0] = pick(0, 1) == 1 ? 0 : pick(-4095, 4095);
        forward[1] = pick(0, 1) == 1 ? 0 : pick(-4095, 4095);
        forward[2] = -forward[0];
        forward[3] = -forward[1];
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
        for (int i = 0; i < 4; i++)
          forward[i] = pick(-3, 3);
      end
      // Tower and forward corners and the saturated ET sum
      7: begin
        for (int i = 1; i < 6; i++)
          if (i != 3)
            case (pick(0, 3))
              0: towers[i] = -8192;
              1: towers[i] = 8191;
              2: towers[i] = 0;
              default: towers[i] = pick(-1, 1);
            endcase
        for (int i = 0; i < 4; i++)
          case (pick(0, 3))
            0: forward[i] = -4096;
            1: forward[i] = 4095;
            2: forward[i] = 0;
            default: forward[i] = pick(-1, 1);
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
        for (int i = 0; i < 4; i++)
          forward[i] = 0;
      end
      // One forward field at -4096 or 4095 and every other sum far from saturation, so that
      // the saturated field is the only overflow term. The other half's field on the same
      // axis brings the excluded sum back near zero.
      11: begin
        int field, axis, side, saturated, remainder;
        field = variant % 4;
        axis = field % 2;
        side = field / 2;
        saturated = (variant / 4) % 2 == 1 ? 4095 : -4096;
        for (int j = 0; j < 12; j++)
          jets[j] = jet(pick(0, 60), pick(0, 60), pick(0, 31), pick(0, 31));
        towers[0] = pick(0, 2000);
        towers[3] = pick(0, 2000);
        for (int i = 0; i < 4; i++)
          forward[i] = pick(-500, 500);
        towers[1 + axis] = pick(-500, 500);
        towers[4 + axis] = pick(-500, 500);
        towers[2 - axis] = pick(-1000, 1000);
        towers[5 - axis] = pick(-1000, 1000);
        towers[3*side + 1 + axis] = saturated > 0 ? pick(800, 1000) : pick(-1000, -800);
        towers[3*(1 - side) + 1 + axis] = saturated > 0 ? pick(0, 300) : pick(-300, 0);
        remainder = pick(-300, 300);
        forward[field] = saturated;
        forward[axis + 2*(1 - side)] = towers[3*side + 1 + axis] - saturated + towers[3*(1 - side) + 1 + axis]
                                       - remainder;
      end
      // Widest excluded tower vector on x, y or both, with saturated or nearly saturated
      // forward fields. Every other event has an excluded vector longer than 32768 near a
      // diagonal, where only a 21-bit CORDIC X holds the vector and the angle is near the
      // edge of a bin, so that an X that wraps changes the record.
      12: begin
        if (variant % 2 == 0) begin
          for (int axis = 0; axis < 2; axis++) begin
            int sign;
            sign = axis == 0 ? (variant / 2) % 3 - 1 : ((variant / 6) % 3) - 1;
            if (sign == 0 && axis == 1 && (variant / 2) % 3 == 1)
              sign = 1;
            if (sign != 0) begin
              towers[1 + axis] = sign > 0 ? 8191 : -8192;
              towers[4 + axis] = towers[1 + axis];
              forward[axis] = sign > 0 ? -4096 : 4095;
              if ((variant / 18) % 2 == 1)
                forward[axis] = sign > 0 ? -4095 : 4094;
              forward[axis + 2] = forward[axis];
            end
          end
        end else begin
          real length, direction_degrees;
          int target[2];
          length = real'(pick(32769, 34753));
          direction_degrees = pick(0, 1) == 1 ? 42.1875 : 47.8125;
          direction_degrees += real'(pick(-400, 400)) / 1000.0;
          angle = direction_degrees * 3.14159265358979 / 180.0;
          target[0] = int'(length * $cos(angle));
          target[1] = int'(length * $sin(angle));
          for (int axis = 0; axis < 2; axis++) begin
            if (target[axis] > 24574)
              target[axis] = 24574;
            if (pick(0, 1) == 1)
              target[axis] = -target[axis];
            for (int side = 0; side < 2; side++) begin
              int difference, low, high;
              difference = side == 0 ? target[axis] / 2 : target[axis] - target[axis] / 2;
              low = -8192 - difference > -4096 ? -8192 - difference : -4096;
              high = 8191 - difference < 4095 ? 8191 - difference : 4095;
              forward[axis + 2*side] = pick(low, high);
              towers[3*side + 1 + axis] = difference + forward[axis + 2*side];
            end
          end
        end
      end
      // Excluded jet vector zero: jets in forward bins, and non-forward jets that cancel in
      // pairs or carry no energy. Every other event has both kinds of jet, so that the
      // excluded vector differs from the full one.
      13: begin
        if (variant % 2 == 0) begin
          for (int j = 0; j < 12; j++)
            jets[j] = jet(pick(0, 511), 0, forward_bin(mask, 1'b0), pick(0, 31));
          for (int j = 0, used = pick(1, 6); j < used; j++)
            jets[j] = jet(pick(0, 511), pick(1, 1023), forward_bin(mask, 1'b1), pick(0, 31));
          for (int j = 6; j < 12; j += 2)
            if (pick(0, 1) == 1) begin
              int phi, bin;
              phi = pick(0, 31);
              bin = forward_bin(mask, 1'b0);
              jets[j] = jet(pick(0, 511), energy, bin, phi);
              jets[j + 1] = jet(pick(0, 511), energy, bin, (phi + 16) % 32);
            end
        end else begin
          for (int j = 0; j < 12; j++)
            jets[j] = jet(pick(0, 511), pick(1, 1023), forward_bin(mask, j % 2 == 1), pick(0, 31));
        end
      end
      // Excluded tower vector on the rounding edge of the gain scaling on one axis, either
      // half way (|K x M| = 2048 + 4096k) or one unit below it, for each sign of the excluded
      // vector and of the full one, because the rounding constant depends on both. Kept only
      // when one unit more or less after the scaling changes the magnitude or the angle.
      TOWER_EDGE_MODE: begin
        int group, axis, point, magnitude, shift;
        int missing[2], full[2];
        bit excluded_negative, full_negative, found;
        group = variant % 16;
        axis = group % 2;
        excluded_negative = (group / 2) % 2 == 1;
        full_negative = (group / 4) % 2 == 1;
        point = group / 8;
        shift = point == 0 ? -1 : 1;
        found = 1'b0;
        for (int tries = 0; tries < 10000 && !found; tries++) begin
          magnitude = edge_residue(point) + 4096 * (pick(0, 3) == 0 ? pick(1, 5) : 0);
          missing[axis] = excluded_negative ? -magnitude : magnitude;
          missing[1 - axis] = pick(-4000, 4000);
          full[axis] = full_sum(-missing[axis], full_negative ? 1 : -1);
          full[1 - axis] = full_sum(-missing[1 - axis], 0);
          if (magnitude <= 24574 && full[0] != NO_SUM && full[1] != NO_SUM)
            found = tower_polar(missing, axis, 0) != tower_polar(missing, axis, shift);
        end
        check(found, $sformatf("tower edge event %0d built for group %0d", n, group));
        tower_edge_wide += int'(magnitude > 4096);

        // Split the full sums and the forward sums between the halves
        for (int a = 0; a < 2; a++) begin
          int forward_sum;
          forward_sum = full[a] + missing[a];
          forward[a] = pick(forward_sum - 4094 > -4095 ? forward_sum - 4094 : -4095,
                            forward_sum + 4095 < 4094 ? forward_sum + 4095 : 4094);
          forward[a + 2] = forward_sum - forward[a];
          towers[1 + a] = pick(full[a] - 8191 > -8192 ? full[a] - 8191 : -8192,
                               full[a] + 8192 < 8191 ? full[a] + 8192 : 8191);
          towers[4 + a] = full[a] - towers[1 + a];
        end
      end
      default: ;
    endcase
    mode_built[mode]++;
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

  // Magnitude (saturated at 4096) and angle of a vector scaled with four fraction bits and
  // folded into the first quadrant. Used only to pick events, the record comes from the model.
  function automatic int folded_polar(input longint x_scaled, input longint y_scaled, input bit x_negative,
                                      input bit y_negative);
    longint x, y, z, dx, dy, magnitude, phase;
    x = x_scaled;
    y = y_scaled;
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

  // Jet polar of the missing vector of S, with the rounding constant of |S| given for each sign of S
  function automatic int missing_polar(input longint sum_x, input longint sum_y,
                                       input longint round_negative, input longint round_positive);
    longint x, y;
    x = ((sum_x < 0 ? -sum_x : sum_x) + (sum_x < 0 ? round_negative : round_positive)) >>> 11;
    y = ((sum_y < 0 ? -sum_y : sum_y) + (sum_y < 0 ? round_negative : round_positive)) >>> 11;
    return folded_polar(x, y, sum_x > 0, sum_y > 0);
  endfunction

  // Tower polar of a missing vector, scaled by K and rounded, with one axis moved by a unit
  function automatic int tower_polar(input int missing[2], input int axis, input int shift);
    longint scaled[2];
    for (int a = 0; a < 2; a++)
      scaled[a] = ((missing[a] < 0 ? -longint'(missing[a]) : longint'(missing[a])) * GAIN + 2048) >>> 12;
    scaled[axis] += shift;
    return folded_polar(scaled[0], scaled[1], missing[0] < 0, missing[1] < 0);
  endfunction

  // Smallest |M| with K x |M| = 2048 - point modulo 4096
  function automatic int edge_residue(input int point);
    for (int m = 0; m < 4096; m++)
      if ((longint'(m) * GAIN) % 4096 == longint'(2048 - point))
        return m;
    return 0;
  endfunction

  // A full tower sum T of the two halves for the excluded sum V, so that both forward sums
  // stay inside 4094 and both tower sums inside their range. The sign asks for T > 0 (1),
  // T <= 0 (-1) or either (0).
  localparam int NO_SUM = 32'h7FFF_FFFF;

  function automatic int full_sum(input int excluded, input int sign);
    int low, high;
    low = excluded - 8188 > -16384 ? excluded - 8188 : -16384;
    high = excluded + 8188 < 16382 ? excluded + 8188 : 16382;
    if (sign > 0 && low < 1)
      low = 1;
    if (sign < 0 && high > 0)
      high = 0;
    return low > high ? NO_SUM : pick(low, high);
  endfunction

  // Build an event whose jet sum on one axis lies exactly half way between two values of X0
  // under the identity table, with the sign of S given by the group (x or y, negative or
  // positive). Keep it only when one unit less in X0 changes the magnitude or the angle,
  // so that a wrong rounding constant of that sign shows in the record. For the excluded
  // sum the solved jets are placed in bins that are not forward and the others in forward bins.
  task automatic make_halfway(input int n, input int group, input bit excluded, input logic [31:0] mask);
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
      if (!excluded)
        jets[j] = jet(pick(0, 511), energy[j], pick(0, 31), phi[j]);
      else if (j < used)
        jets[j] = jet(pick(0, 511), energy[j], forward_bin(mask, 1'b0), phi[j]);
      else
        jets[j] = jet(pick(0, 511), pick(0, 1023), forward_bin(mask, 1'b1), phi[j]);
    for (int i = 0; i < 6; i++)
      towers[i] = i % 3 == 0 ? pick(0, 8191) : pick(-8192, 8191);
    for (int i = 0; i < 4; i++)
      forward[i] = pick(-4096, 4095);
    bcns[n] = n % 3564;
    model_frame_pack(bcns[n], jets, towers, forward, frames[n]);
    modes[n] = excluded ? EXCLUDED_HALFWAY_MODE : HALFWAY_MODE;
    goods[n] = 1'b1;
    tests[n] = pick(0, 7) == 0;
    busys[n] = pick(0, 7) == 0;
  endtask

  function automatic int layout_number(input logic [31:0] value);
    return value[0] ? 2 : 1;
  endfunction

  // Record of one event under one setting. Layout 1 is the release record.
  function automatic bit [191:0] model_record(input int n, input setting_t setting);
    bit [191:0] record;
    model_cal_select(int'(setting.half));
    if (setting.layout == 2'd1)
      model_process_crossing(frames[n], bcns[n], int'(goods[n]), int'(tests[n]), int'(busys[n]), record);
    else
      model_process_layout(frames[n], bcns[n], int'(goods[n]), int'(tests[n]), int'(busys[n]), 2,
                           setting.mask, record);
    return record;
  endfunction

  // Expected records for the setting in force and the one requested
  task automatic predict(input int n);
    bit [191:0] record, other;
    setting_t setting;
    choices[n] = 0;
    for (int k = 0; k < 2; k++) begin
      int index;
      index = k == 0 ? in_force : requested;
      if (index >= 0) begin
        choice_setting[n][choices[n]] = index;
        choice_record[n][choices[n]] = model_record(n, settings[index]);
        choices[n]++;
      end
    end

    // Check the layout 1 record of the layout function against the release record
    setting = settings[choice_setting[n][0]];
    model_cal_select(int'(setting.half));
    model_process_layout(frames[n], bcns[n], int'(goods[n]), int'(tests[n]), int'(busys[n]), 1,
                         setting.mask, record);
    model_process_crossing(frames[n], bcns[n], int'(goods[n]), int'(tests[n]), int'(busys[n]), other);
    check(record == other, $sformatf("event %0d model layout 1 equals the release record", n));

    // Check that a saturated forward field is the only overflow term
    if (modes[n] == 11 && goods[n]) begin
      model_process_layout(frames[n], bcns[n], 1, int'(tests[n]), int'(busys[n]), 2, setting.mask, record);
      check(record[181] && !other[181],
            $sformatf("event %0d overflow in layout 2 only, layout 1 %0d layout 2 %0d", n, other[181], record[181]));
      isolated++;
    end

    empty_allowed[n] = reloading;
    model_record_empty_layout(bcns[n], int'(tests[n]), int'(busys[n]), int'(settings[in_force].layout),
                              empty_record[n]);
    may_drop[n] = dropping;
  endtask

  function automatic int event_at(input int offset);
    int delta;
    delta = cycle - offset - stream_start;
    if (stream_start < 0 || delta < 0 || delta % 2 != 0 || delta / 2 >= EVENTS)
      return -1;
    return delta / 2;
  endfunction

  function automatic int next_mode(input int n);
    int mode;
    if (n >= tower_edge_first && n < tower_edge_first + TOWER_EDGE_EVENTS)
      return TOWER_EDGE_MODE;
    mode = n < 64 ? n % RANDOM_KINDS : pick(0, RANDOM_KINDS - 1);
    return mode >= HALFWAY_MODE ? mode + 1 : mode;
  endfunction

  // Stream one event every two cycles, sums at J+2, forward sums at J+4, verdict at J+6,
  // busy at J+8. Each event is built in its cycle J, so that it sees the mask in force.
  always @(posedge clk_core) begin
    int n;
    cycle = cycle + 1;
    ev_jets_valid    <= 1'b0;
    ev_sums_valid    <= 1'b0;
    ev_verdict_valid <= 1'b0;
    n = event_at(0);
    if (n >= 0) begin
      if (n >= HALFWAY_FIRST && n < HALFWAY_FIRST + HALFWAY_EVENTS)
        make_halfway(n, (n - HALFWAY_FIRST) % 4, 1'b0, settings[in_force].mask);
      else if (n >= excluded_halfway_first && n < excluded_halfway_first + HALFWAY_EVENTS)
        make_halfway(n, (n - excluded_halfway_first) % 4, 1'b1, settings[in_force].mask);
      else
        make_event(n, next_mode(n), settings[in_force].mask);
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
      ev_towers <= frames[n][441:360];
    end
    n = event_at(4);
    if (n >= 0)
      ev_forward <= frames[n][493:442];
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

  // Fields that differ between two records of one layout
  function automatic string field_differences(input bit [191:0] got, input bit [191:0] expected, input int layout);
    string text;
    int lsb [12];
    int width [12];
    string name [12];
    name = '{"excluded tower magnitude", "excluded tower angle", "excluded jet magnitude", "excluded jet angle",
             "HT", "ET", "tower magnitude", "tower angle", "jet magnitude", "jet angle", "BCN", "status"};
    lsb = '{80, 92, 98, 110, 116, 128, 140, 152, 158, 170, 176, 180};
    width = '{12, 6, 12, 6, 12, 12, 12, 6, 12, 6, 4, 4};
    text = "";
    for (int k = 0; k < 4; k++)
      if (layout == 2 && got[20*k +: 20] != expected[20*k +: 20])
        text = {text, $sformatf(" jet %0d got %h expected %h;", k, got[20*k +: 20], expected[20*k +: 20])};
      else if (layout == 1 && got[29*k +: 29] != expected[29*k +: 29])
        text = {text, $sformatf(" jet %0d got %h expected %h;", k, got[29*k +: 29], expected[29*k +: 29])};
    for (int f = layout == 2 ? 0 : 4; f < 12; f++)
      if (((got ^ expected) >> lsb[f]) & ((192'd1 << width[f]) - 1))
        text = {text, $sformatf(" %s got %0d expected %0d;", name[f],
                                (got >> lsb[f]) & ((192'd1 << width[f]) - 1),
                                (expected >> lsb[f]) & ((192'd1 << width[f]) - 1))};
    if (got[191:184] != expected[191:184])
      text = {text, $sformatf(" CRC got %h expected %h;", got[191:184], expected[191:184])};
    return text;
  endfunction

  // Find the settings, whole or mixed, that give this record
  function automatic string setting_search(input int n, input bit [191:0] got);
    string text;
    int first;
    logic [31:0] masks [$];
    setting_t trial;
    text = "";
    first = choice_setting[n][0] >= 2 ? choice_setting[n][0] - 2 : 0;
    for (int m = first; m < settings.size(); m++)
      if (settings[m].mask inside {masks} == 1'b0)
        masks.push_back(settings[m].mask);
    for (int layout = 1; layout <= 2; layout++)
      foreach (masks[m])
        for (int half = 0; half < 2; half++) begin
          trial.layout = 2'(layout);
          trial.mask = masks[m];
          trial.half = 1'(half);
          if (model_record(n, trial) == got)
            text = {text, $sformatf(" layout %0d mask %h half %0d;", layout, trial.mask, half)};
        end
    return text == "" ? " no setting of the last few" : text;
  endfunction

  // Match each record with its event by the cycle it arrives in, J+11
  task automatic check_record();
    int n, record_cycle, delta, chosen, layout;
    bit normal, empty;
    bit [191:0] expected;
    if (hold_check) begin
      check(rec_data == last_data && rec_bcn == last_bcn && rec_frame == last_frame && rec_layout == last_layout,
            "record, BCN, frame and layout held for two cycles");
      hold_check = 1'b0;
    end
    if (!rec_valid || stream_start < 0)
      return;
    record_cycle = cycle - 1;
    delta = record_cycle - LATENCY - stream_start;
    n = delta >= 0 && delta % 2 == 0 && delta / 2 < EVENTS ? delta / 2 : -1;
    if (n < next_record) begin
      check(1'b0, $sformatf("record %0d at J+%0d", next_record, record_cycle - stream_start - 2 * next_record));
      return;
    end
    for (int k = next_record; k < n; k++)
      if (may_drop[k])
        dropped++;
      else
        check(1'b0, $sformatf("record %0d missing", k));
    next_record = n + 1;

    check(rec_bcn == 12'(bcns[n]) && rec_frame == frames[n], $sformatf("record %0d BCN and frame", n));

    // Take the earliest matching setting that is not older than one already used
    chosen = -1;
    normal = 1'b0;
    for (int k = 0; k < choices[n]; k++)
      if (rec_data == choice_record[n][k]) begin
        normal = 1'b1;
        if (chosen < 0 && choice_setting[n][k] >= latest_setting)
          chosen = choice_setting[n][k];
      end
    empty = empty_allowed[n] && rec_data == empty_record[n];

    // Compare a wrong record with the choice in the layout that rec_layout names
    if (!normal && !empty) begin
      layout = int'(settings[choice_setting[n][0]].layout);
      expected = choice_record[n][0];
      for (int k = 0; k < choices[n]; k++)
        if (settings[choice_setting[n][k]].layout == (rec_layout ? 2'd2 : 2'd1)) begin
          layout = int'(settings[choice_setting[n][k]].layout);
          expected = choice_record[n][k];
        end
      if (empty_allowed[n] && rec_data[180]) begin
        layout = int'(settings[in_force].layout);
        expected = empty_record[n];
      end
      check(1'b0, $sformatf("record %0d mode %0d layout %0d:%s matches%s", n, modes[n], layout,
                            failed < 20 ? field_differences(rec_data, expected, layout) : "",
                            failed < 20 ? setting_search(n, rec_data) : " -"));
    end else if (normal) begin
      check(chosen >= 0, $sformatf("record %0d uses setting %0d after an event used setting %0d",
                                   n, choice_setting[n][0], latest_setting));
      if (chosen < 0)
        chosen = choice_setting[n][choices[n] - 1];
      if (choices[n] > 1) begin
        either_records++;
        if (chosen == choice_setting[n][1])
          new_in_window++;
      end
      latest_setting = chosen;
      layout = int'(settings[chosen].layout);
      if (!empty)
        normal_since_reset = 1'b1;
    end else begin
      check(!normal_since_reset, $sformatf("record %0d flagged empty after a normal record of the reload", n));
      layout = int'(settings[in_force].layout);
      empty_records++;
    end

    check(rec_layout == (layout == 2), $sformatf("record %0d rec_layout names layout %0d, computed in layout %0d",
                                                 n, rec_layout ? 2 : 1, layout));
    check(model_record_check_layout(rec_data, layout) == 1 && model_record_check_layout(rec_data, 3 - layout) == 0,
          $sformatf("record %0d CRC of layout %0d", n, layout));
    mode_count[modes[n]]++;
    layout_records[layout]++;
    last_data = rec_data;
    last_bcn = rec_bcn;
    last_frame = rec_frame;
    last_layout = rec_layout;
    hold_check = 1'b1;
    if (next_record % 1000 == 0)
      $display("tb_core_model: %0d records compared", next_record);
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

  task automatic wait_events(input int count);
    int target;
    target = issued + count;
    while (issued < target && issued < EVENTS)
      @(posedge clk_core);
  endtask

  // Request a new setting, write it, and read it back once answered
  task automatic change(input logic [11:0] offset, input logic [31:0] data);
    setting_t next;
    logic [31:0] value, expected;
    bit error;
    int first;
    next = settings[in_force];
    case (offset)
      RECORD_LAYOUT: next.layout = 2'(layout_number(data));
      FORWARD_ETA: next.mask = data;
      default: next.half = data[0];
    endcase
    settings.push_back(next);
    requested = settings.size() - 1;
    first = issued;
    access(1'b1, offset, data, value, error);
    check(!error, $sformatf("write of %h to %h answered with status 0", data, offset));
    in_force = requested;
    requested = -1;

    expected = offset == FORWARD_ETA ? data : {31'd0, data[0]};
    access(1'b0, offset, '0, value, error);
    check(!error && value == expected, $sformatf("register %h reads %h, expected %h", offset, value, expected));
    $display("tb_core_model: register %h = %h for events from %0d, either setting from %0d", offset, data,
             issued, first);
  endtask

  task automatic toggle_layout();
    change(RECORD_LAYOUT, settings[in_force].layout == 2'd1 ? 32'hFFFFFFFF : 32'hFFFFFFFE);
  endtask

  // Write every word of the inactive half, then switch to it
  task automatic load_half(input int style);
    logic [31:0] value;
    bit error;
    int inactive;
    inactive = 1 - int'(settings[in_force].half);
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
    change(CAL_HALF, 32'(inactive));
  endtask

  // Read the table, the half, the layout and the mask back from the register unit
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
    access(1'b0, CAL_HALF, '0, value, error);
    check(!error && value == 32'(settings[in_force].half),
          $sformatf("active half reads %0d, expected %0d", value, settings[in_force].half));
    read_settings(settings[in_force].layout == 2'd2, settings[in_force].mask);
  endtask

  task automatic read_settings(input bit layout2, input logic [31:0] mask);
    logic [31:0] value;
    bit error;
    access(1'b0, RECORD_LAYOUT, '0, value, error);
    check(!error && value == {31'd0, layout2}, $sformatf("RECORD_LAYOUT reads %h, expected %0d", value, layout2));
    access(1'b0, FORWARD_ETA, '0, value, error);
    check(!error && value == mask, $sformatf("FORWARD_ETA reads %h, expected %h", value, mask));
  endtask

  task automatic wait_loaded(input string what);
    logic [31:0] value;
    bit error;
    int tries;
    value = '0;
    tries = 0;
    while (value[2:0] != 3'b101 && tries < 4000) begin
      access(1'b0, CAL_STATUS, '0, value, error);
      tries++;
    end
    check(value[2:0] == 3'b101, $sformatf("table loaded into the core %s", what));
  endtask

  // Records of events near a reset may be lost. Mark them well before the reset, so that
  // every record that leaves before it is still expected. An event that meets the reset or
  // the reload may give a flagged empty record.
  task automatic start_dropping();
    dropping = 1'b1;
    repeat (2 * LATENCY) @(posedge clk_core);
  endtask

  task automatic stop_dropping();
    repeat (2) @(posedge clk_core);
    dropping = 1'b0;
    normal_since_reset = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    bit error;
    int empties;
    setting_t setting;

    $display("tb_core_model: board reset and table load");
    model_cal_reset();
    for (int half = 0; half < 2; half++)
      for (int eta = 0; eta < 32; eta++)
        table_copy[half][eta] = {14'd0, 9'd128, 9'd128};
    setting.half = 1'b0;
    setting.layout = 2'd1;
    setting.mask = FORWARD_ETA_RESET;
    settings.push_back(setting);
    repeat (5) @(posedge clk_eth);
    rst_eth = 1'b0;
    rst_eth_board = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core = 1'b0;
    rst_core_board = 1'b0;
    wait_loaded("after the board reset");
    read_settings(1'b0, FORWARD_ETA_RESET);

    $display("tb_core_model: streaming %0d events", EVENTS);
    @(posedge clk_core);
    stream_start = cycle + 1;
    wait_events(150);

    // Change layout and mask apart
    change(RECORD_LAYOUT, 32'h00000001);
    wait_events(40);
    change(FORWARD_ETA, 32'h00000000);
    wait_events(40);
    change(FORWARD_ETA, 32'hFFFFFFFF);
    wait_events(40);

    // Change layout and mask back to back, in both orders
    change(RECORD_LAYOUT, 32'hFFFFFFFE);
    change(FORWARD_ETA, $urandom());
    wait_events(40);
    change(FORWARD_ETA, FORWARD_ETA_RESET);
    change(RECORD_LAYOUT, 32'hFFFFFFFF);
    wait_events(40);

    $display("tb_core_model: one forward bin at a time after %0d events", issued);
    for (int bin = 0; bin < 32; bin++) begin
      change(FORWARD_ETA, 32'd1 << bin);
      if (bin % 8 == 4)
        toggle_layout();
      wait_events(12);
      if (bin % 8 == 0)
        toggle_layout();
      wait_events(16);
      if (bin == 10)
        load_half(0);
      if (bin == 21)
        load_half(1);
      if (bin == 31)
        load_half(2);
    end

    $display("tb_core_model: random masks after %0d events", issued);
    for (int k = 0; k < 8; k++) begin
      if (k % 3 == 0)
        toggle_layout();
      change(FORWARD_ETA, $urandom());
      wait_events(12);
      if (k % 2 == 1)
        toggle_layout();
      wait_events(16);
    end
    load_half(0);
    if (settings[in_force].layout != 2'd2)
      toggle_layout();
    change(FORWARD_ETA, $urandom() | 32'h00010000);

    $display("tb_core_model: Ethernet reset alone after %0d events", issued);
    @(posedge clk_eth);
    rst_eth = 1'b1;
    repeat (64) @(posedge clk_eth);
    rst_eth = 1'b0;
    read_back();
    $display("tb_core_model: settings read back after %0d events", issued);
    wait_events(50);

    // Keep layout 2 and the mask through a core reset alone. Writes are refused during
    // the reset and the reload.
    $display("tb_core_model: core reset alone after %0d events, layout %0d mask %h", issued,
             settings[in_force].layout, settings[in_force].mask);
    start_dropping();
    @(posedge clk_core);
    rst_core <= 1'b1;
    reloading = 1'b1;
    repeat (16) @(posedge clk_core);
    access(1'b1, FORWARD_ETA, 32'h0000FFFF, value, error);
    check(error, "mask write refused during the core reset");
    repeat (16) @(posedge clk_core);
    rst_core <= 1'b0;
    stop_dropping();
    empties = empty_records;
    access(1'b0, CAL_STATUS, '0, value, error);
    check(!error && !value[0], $sformatf("CAL_STATUS %h shows the reload", value));
    access(1'b1, RECORD_LAYOUT, 32'h00000000, value, error);
    check(error, "layout write refused during the reload");
    wait_loaded("after the core reset");
    reloading = 1'b0;
    read_settings(1'b1, settings[in_force].mask);
    wait_events(2 * LATENCY);
    $display("tb_core_model: %0d flagged empty records in layout 2 during the reload", empty_records - empties);
    check(empty_records > empties, "flagged empty records during the reload after the core reset");
    wait_events(50);

    // Return to layout 1, the reset mask and the identity table on a board reset
    $display("tb_core_model: board reset after %0d events", issued);
    start_dropping();
    @(posedge clk_eth);
    rst_eth_board = 1'b1;
    rst_eth = 1'b1;
    rst_core <= 1'b1;
    rst_core_board <= 1'b1;
    reloading = 1'b1;
    model_cal_reset();
    for (int half = 0; half < 2; half++)
      for (int eta = 0; eta < 32; eta++)
        table_copy[half][eta] = {14'd0, 9'd128, 9'd128};
    setting.half = 1'b0;
    setting.layout = 2'd1;
    setting.mask = FORWARD_ETA_RESET;
    settings.push_back(setting);
    in_force = settings.size() - 1;
    repeat (5) @(posedge clk_eth);
    rst_eth_board = 1'b0;
    rst_eth = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core <= 1'b0;
    rst_core_board <= 1'b0;
    stop_dropping();
    empties = empty_records;
    read_settings(1'b0, FORWARD_ETA_RESET);
    wait_loaded("after the second board reset");
    reloading = 1'b0;
    read_back();
    wait_events(2 * LATENCY);
    $display("tb_core_model: %0d flagged empty records in layout 1 during the reload", empty_records - empties);
    check(empty_records > empties, "flagged empty records during the reload after the board reset");

    // Aim half-way events at the excluded jet sum, under the identity table in layout 2
    change(RECORD_LAYOUT, 32'h00000001);
    excluded_halfway_first = issued + 2;
    $display("tb_core_model: half-way events on the excluded jet sum from event %0d", excluded_halfway_first);
    wait_events(HALFWAY_EVENTS + 4);

    // Aim the excluded tower vector at the rounding edge of its gain scaling
    tower_edge_first = issued + 2;
    $display("tb_core_model: tower vectors on the excluded rounding edge from event %0d", tower_edge_first);
    wait_events(TOWER_EDGE_EVENTS + 4);
    check(issued < EVENTS - 100, $sformatf("stream still running after the last directed part, %0d events", issued));

    while (issued < EVENTS)
      @(posedge clk_core);
    repeat (LATENCY + 4) @(posedge clk_core);

    for (int m = 0; m < MODES; m++)
      $display("tb_core_model: mode %0d, %0d records", m, mode_count[m]);
    $display("tb_core_model: %0d records in layout 1, %0d in layout 2, %0d flagged empty in a reload",
             layout_records[1], layout_records[2], empty_records);
    $display("tb_core_model: %0d records in a change window, %0d of them with the new setting",
             either_records, new_in_window);
    $display("tb_core_model: %0d records lost to the resets, %0d events isolate the forward overflow",
             dropped, isolated);
    $display("tb_core_model: %0d tower edge events with |M| above 4096", tower_edge_wide);
    check(next_record == EVENTS, $sformatf("every record seen, last %0d", next_record - 1));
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
