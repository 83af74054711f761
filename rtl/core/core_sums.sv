// Jet and tower sums

module core_sums (
  input  logic                     clk,
  input  logic                     start,
  input  logic [31:0]              forward_eta,
  input  logic [347:0]             jets,
  input  logic [11:0][18:0]        et2_product,
  input  logic [81:0]              towers,
  input  logic [13:0]              forward_x,
  input  logic [13:0]              forward_y,
  input  logic [11:0][28:0]        cal_jets,
  output logic [17:0]              jet_x0,
  output logic [17:0]              jet_y0,
  output logic                     jet_x_negative,
  output logic                     jet_y_negative,
  output logic [17:0]              tower_x0,
  output logic [17:0]              tower_y0,
  output logic                     tower_x_negative,
  output logic                     tower_y_negative,
  output logic [11:0]              ht,
  output logic                     ht_saturated,
  output logic [11:0]              et,
  output logic                     et_saturated
);

  localparam logic signed [17:0] GAIN = 18'sd39797;

  logic [4:1]               slot_q;
  logic [31:0]              forward_eta_q;
  logic [11:0]              forward_q2, forward_q3;
  logic [347:0]             jets_q1;
  logic [11:0][15:0]        cos_q, sin_q;
  logic [11:0][26:0]        full_x, full_y;
  logic [11:0][26:0]        product_x, product_y;
  logic [11:0][15:0]        correction_x, correction_y;
  logic [2:0][3:0][28:0]    partial_x, partial_y;
  logic [28:0]              sum_x, sum_y;
  logic [14:0]              tower_abs_x, tower_abs_y;
  logic                     tower_neg_x, tower_neg_y;
  logic signed [30:0]       tower_product_x, tower_product_y;
  logic signed [30:0]       forward_product_x, forward_product_y;
  logic [30:0]              tower_scaled_x, tower_scaled_y;
  logic [30:0]              forward_scaled_x, forward_scaled_y;
  logic [30:0]              tower_held_x, tower_held_y;
  logic [5:4]               tower_neg_x_q, tower_neg_y_q;
  logic [12:0]              ht_low, ht_high;

  // Cosine of the phi bin centre times the CORDIC gain, 15 fraction bits
  function automatic logic signed [15:0] cos_gain(input int phi);
    case (phi < 16 ? phi : 31 - phi)
      0:  return 16'sd19803;
      1:  return 16'sd19042;
      2:  return 16'sd17549;
      3:  return 16'sd15382;
      4:  return 16'sd12623;
      5:  return 16'sd9380;
      6:  return 16'sd5776;
      7:  return 16'sd1950;
      8:  return -16'sd1950;
      9:  return -16'sd5776;
      10: return -16'sd9380;
      11: return -16'sd12623;
      12: return -16'sd15382;
      13: return -16'sd17549;
      14: return -16'sd19042;
      default: return -16'sd19803;
    endcase
  endfunction

  // Tables of the factor and of its product with 1023, the sine being the cosine 24 bins on
  function automatic logic [32*16-1:0] factor_table(input int shift);
    logic [32*16-1:0] entries;
    for (int phi = 0; phi < 32; phi++)
      entries[16*phi +: 16] = cos_gain((phi + shift) % 32);
    return entries;
  endfunction

  function automatic logic [32*27-1:0] full_table(input int shift);
    logic [32*27-1:0] entries;
    for (int phi = 0; phi < 32; phi++)
      entries[27*phi +: 27] = 27'(cos_gain((phi + shift) % 32) * 1023);
    return entries;
  endfunction

  localparam logic [32*16-1:0] COS_TABLE = factor_table(0);
  localparam logic [32*16-1:0] SIN_TABLE = factor_table(24);
  localparam logic [32*27-1:0] COS_FULL = full_table(0);
  localparam logic [32*27-1:0] SIN_FULL = full_table(24);

  // Reduce twenty-five terms to four with five rows of carry-save adders
  function automatic logic [3:0][28:0] compress(input logic [24:0][28:0] terms);
    logic [16:0][28:0] level1;
    logic [11:0][28:0] level2;
    logic [7:0][28:0]  level3;
    logic [5:0][28:0]  level4;
    logic [3:0][28:0]  level5;
    for (int g = 0; g < 8; g++)
      {level1[2*g + 1], level1[2*g]} = add3(terms[3*g], terms[3*g + 1], terms[3*g + 2]);
    level1[16] = terms[24];
    for (int g = 0; g < 5; g++)
      {level2[2*g + 1], level2[2*g]} = add3(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
    level2[10] = level1[15];
    level2[11] = level1[16];
    for (int g = 0; g < 4; g++)
      {level3[2*g + 1], level3[2*g]} = add3(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
    for (int g = 0; g < 2; g++)
      {level4[2*g + 1], level4[2*g]} = add3(level3[3*g], level3[3*g + 1], level3[3*g + 2]);
    level4[4] = level3[6];
    level4[5] = level3[7];
    for (int g = 0; g < 2; g++)
      {level5[2*g + 1], level5[2*g]} = add3(level4[3*g], level4[3*g + 1], level4[3*g + 2]);
    return level5;
  endfunction

  function automatic logic [57:0] add3(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    logic [28:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  function automatic logic [28:0] total(input logic [3:0][28:0] terms);
    logic [28:0] sum1, carry1, sum2, carry2;
    {carry1, sum1} = add3(terms[0], terms[1], terms[2]);
    {carry2, sum2} = add3(sum1, carry1, terms[3]);
    return sum2 + carry2;
  endfunction

  // Mark the cycles of an event, slot_q[k] in cycle J+k
  always_ff @(posedge clk)
    slot_q <= {slot_q[3:1], start};

  // Mark the forward jets with the mask of cycle J
  always_ff @(posedge clk) begin
    forward_eta_q <= forward_eta;
    for (int j = 0; j < 12; j++)
      forward_q2[j] <= forward_eta_q[jets_q1[29*j+19 +: 5]];
    forward_q3 <= forward_q2;
  end

  // Look up the table one cycle ahead of the calibrated energies
  always_ff @(posedge clk) begin
    jets_q1 <= jets;
    for (int j = 0; j < 12; j++) begin
      cos_q[j]  <= COS_TABLE[16*jets_q1[29*j+24 +: 5] +: 16];
      sin_q[j]  <= SIN_TABLE[16*jets_q1[29*j+24 +: 5] +: 16];
      full_x[j] <= COS_FULL[27*jets_q1[29*j+24 +: 5] +: 27];
      full_y[j] <= SIN_FULL[27*jets_q1[29*j+24 +: 5] +: 27];
    end
  end

  // Vector products on the truncated product, its rounding bit added as a correction term.
  // A saturated energy takes the product of 1023 from a register after the multiplier.
  // The terms are held through the event's second cycle, where a forward jet's are cleared
  // so that the trees form the forward-excluded sum one cycle after the full one.
  for (genvar j = 0; j < 12; j++) begin : g_product
    logic [18:0] raw;
    logic        saturated, round_up;

    assign raw = et2_product[j];
    assign saturated = raw >= 19'd131008;
    assign round_up = raw[6] && !saturated;

    always_ff @(posedge clk) begin
      if (!slot_q[3]) begin
        product_x[j]    <= saturated ? full_x[j] : 27'($signed({1'b0, raw[16:7]}) * $signed(cos_q[j]));
        product_y[j]    <= saturated ? full_y[j] : 27'($signed({1'b0, raw[16:7]}) * $signed(sin_q[j]));
        correction_x[j] <= round_up ? cos_q[j] : '0;
        correction_y[j] <= round_up ? sin_q[j] : '0;
      end else if (forward_q3[j]) begin
        product_x[j]    <= '0;
        product_y[j]    <= '0;
        correction_x[j] <= '0;
        correction_y[j] <= '0;
      end
    end
  end

  // Reduce S, S + 1024 and S - 1025 to four terms each. The constant enters the tree late,
  // so the three trees share everything but two rows of carry-save adders.
  always_ff @(posedge clk) begin
    logic [24:0][28:0] terms_x, terms_y;
    for (int j = 0; j < 12; j++) begin
      terms_x[j]      = 29'($signed(product_x[j]));
      terms_y[j]      = 29'($signed(product_y[j]));
      terms_x[12 + j] = 29'($signed(correction_x[j]));
      terms_y[12 + j] = 29'($signed(correction_y[j]));
    end
    terms_x[24] = '0;
    terms_y[24] = '0;
    partial_x[0] <= compress(terms_x);
    partial_y[0] <= compress(terms_y);
    terms_x[24] = 29'd1024;
    terms_y[24] = 29'd1024;
    partial_x[1] <= compress(terms_x);
    partial_y[1] <= compress(terms_y);
    terms_x[24] = -29'sd1025;
    terms_y[24] = -29'sd1025;
    partial_x[2] <= compress(terms_x);
    partial_y[2] <= compress(terms_y);
  end

  // Missing jet vector is the negated sum, its magnitude rounded to four fraction bits.
  // 1024 - S is the inverse of S - 1025, so its upper bits are inverted in the select.
  /* verilator lint_off UNUSEDSIGNAL */
  always_ff @(posedge clk) begin
    logic [28:0] plain_x, up_x, down_x, plain_y, up_y, down_y;
    plain_x = total(partial_x[0]);
    plain_y = total(partial_y[0]);
    up_x    = total(partial_x[1]);
    up_y    = total(partial_y[1]);
    down_x  = total(partial_x[2]);
    down_y  = total(partial_y[2]);
    sum_x   <= plain_x;
    sum_y   <= plain_y;
    jet_x0  <= plain_x[28] ? ~down_x[28:11] : up_x[28:11];
    jet_y0  <= plain_y[28] ? ~down_y[28:11] : up_y[28:11];
  end
  /* verilator lint_on UNUSEDSIGNAL */

  assign jet_x_negative = !sum_x[28] && (sum_x != '0);
  assign jet_y_negative = !sum_y[28] && (sum_y != '0);

  // Tower vector, folded as it arrives
  always_ff @(posedge clk) begin
    logic signed [14:0] total_x, total_y;
    logic [13:0] et_sum;
    total_x = 15'($signed(towers[26:13])) + 15'($signed(towers[67:54]));
    total_y = 15'($signed(towers[40:27])) + 15'($signed(towers[81:68]));
    tower_abs_x <= total_x[14] ? 15'(-total_x) : 15'(total_x);
    tower_abs_y <= total_y[14] ? 15'(-total_y) : 15'(total_y);
    tower_neg_x <= !total_x[14] && (total_x != '0);
    tower_neg_y <= !total_y[14] && (total_y != '0);
    et_sum = {1'b0, towers[12:0]} + {1'b0, towers[53:41]};
    et_saturated <= et_sum > 14'd4095;
    et <= (et_sum > 14'd4095) ? 12'd4095 : et_sum[11:0];
  end

  // Scale by the CORDIC gain compensation in every cycle: the folded tower vector, valid at J+3,
  // and the forward sums, valid at J+4 in the aligner's sum registers. Each multiplier takes its
  // operand straight from a register and drives a register, with no logic on either side.
  assign tower_product_x   = $signed({1'b0, tower_abs_x}) * GAIN;
  assign tower_product_y   = $signed({1'b0, tower_abs_y}) * GAIN;
  assign forward_product_x = $signed(forward_x) * GAIN;
  assign forward_product_y = $signed(forward_y) * GAIN;

  always_ff @(posedge clk) begin
    tower_scaled_x   <= tower_product_x;
    tower_scaled_y   <= tower_product_y;
    forward_scaled_x <= forward_product_x;
    forward_scaled_y <= forward_product_y;
    tower_held_x   <= tower_scaled_x;
    tower_held_y   <= tower_scaled_y;
    tower_neg_x_q  <= {tower_neg_x_q[4], tower_neg_x};
    tower_neg_y_q  <= {tower_neg_y_q[4], tower_neg_y};
  end

  // Round the full vector at J+4. At J+5 add the scaled forward sum to the signed scaled
  // missing vector, then fold and round as the jet sum does: 2048 - S is the inverse of S - 2049.
  function automatic logic [30:0] add3_wide(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [18:0] excluded(input logic [30:0] forward_scaled, input logic [30:0] scaled,
                                           input logic negative);
    logic [30:0] signed_scaled, plain, up, down;
    signed_scaled = scaled ^ {31{negative}};
    plain = add3_wide(forward_scaled, signed_scaled, 31'(negative));
    up    = add3_wide(forward_scaled, signed_scaled, negative ? 31'd2049 : 31'd2048);
    down  = add3_wide(forward_scaled, signed_scaled, negative ? -31'sd2048 : -31'sd2049);
    return {plain[30], plain[30] ? ~down[29:12] : up[29:12]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    logic [18:0] excluded_x, excluded_y;
    excluded_x = excluded(forward_scaled_x, tower_held_x, tower_neg_x_q[5]);
    excluded_y = excluded(forward_scaled_y, tower_held_y, tower_neg_y_q[5]);
    if (slot_q[4]) begin
      tower_x0         <= 18'((tower_scaled_x + 31'd2048) >> 12);
      tower_y0         <= 18'((tower_scaled_y + 31'd2048) >> 12);
      tower_x_negative <= tower_neg_x_q[4];
      tower_y_negative <= tower_neg_y_q[4];
    end else begin
      tower_x0         <= excluded_x[17:0];
      tower_y0         <= excluded_y[17:0];
      tower_x_negative <= excluded_x[18];
      tower_y_negative <= excluded_y[18];
    end
  end

  // Scalar sum of calibrated jet energies, over two cycles because it has slack
  always_ff @(posedge clk) begin
    logic [12:0] low, high;
    logic [13:0] ht_sum;
    low  = '0;
    high = '0;
    for (int j = 0; j < 6; j++) begin
      low  = low + 13'(cal_jets[j] >> 9 & 29'h3FF);
      high = high + 13'(cal_jets[j + 6] >> 9 & 29'h3FF);
    end
    ht_low  <= low;
    ht_high <= high;
    ht_sum = 14'(ht_low) + 14'(ht_high);
    ht_saturated <= ht_sum > 14'd4095;
    ht           <= (ht_sum > 14'd4095) ? 12'd4095 : ht_sum[11:0];
  end

endmodule
