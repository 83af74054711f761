// Missing-sum magnitude and angle

module cordic #(
  parameter int WIDTH = 20
) (
  input  logic        clk,
  input  logic [17:0] x0,
  input  logic [17:0] y0,
  input  logic        x_negative,
  input  logic        y_negative,
  output logic [WIDTH-5:0] magnitude,
  output logic [5:0]  angle
);

  localparam int STAGES = 3;

  // The phase register W holds the quadrant base plus the angle rounding constant plus or
  // minus Z, counting down where the quadrant mirrors Z, so the angle is W[15:10] with no adder.
  typedef struct packed {
    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    logic [15:0]        w;
    logic               mirror;
    logic               zero;
  } state_t;

  logic [1:0] quadrant_q;
  logic       step1_up_q;

  state_t stage_q [STAGES];
  /* verilator lint_off UNUSEDSIGNAL */
  state_t last_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [WIDTH-1:0] x_up_q, x_down_q;
  logic [5:0]         angle_plus_q, angle_minus_q;

  function automatic logic [15:0] step_angle(input int i);
    case (i)
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      default: return 16'd81;
    endcase
  endfunction

  function automatic state_t turn(input state_t s, input int i, input logic negative);
    state_t n;
    n = s;
    if (!negative) begin
      n.x = s.x + (s.y >>> i);
      n.y = s.y - (s.x >>> i);
    end else begin
      n.x = s.x - (s.y >>> i);
      n.y = s.y + (s.x >>> i);
    end
    if (negative == s.mirror)
      n.w = s.w + step_angle(i);
    else
      n.w = s.w - step_angle(i);
    return n;
  endfunction

  function automatic state_t rotate(input state_t s, input int i);
    return turn(s, i, s.y[WIDTH-1]);
  endfunction

  // Second step of a stage, both directions computed and selected after the carry chains,
  // so that the sign of the first step's Y drives multiplexers rather than carry inputs
  function automatic state_t rotate_late(input state_t s, input int i);
    state_t up, down;
    up = turn(s, i, 1'b0);
    down = turn(s, i, 1'b1);
    return s.y[WIDTH-1] ? down : up;
  endfunction

  // Steps 0 and 1, step 0 has no decision because the folded Y is never negative.
  // The quadrant is only registered here, and W starts one stage later, because the
  // jet quadrant comes from a zero test on the 29-bit sum.
  always_ff @(posedge clk) begin
    state_t s;
    s.x      = WIDTH'(x0) + WIDTH'(y0);
    s.y      = WIDTH'(y0) - WIDTH'(x0);
    s.w      = '0;
    s.mirror = 1'b0;
    s.zero   = x0 == '0 && y0 == '0;
    step1_up_q <= !s.y[WIDTH-1];
    quadrant_q <= {x_negative, y_negative};
    stage_q[0] <= rotate_late(s, 1);
  end

  // Phase after steps 0 and 1, then steps 2 and 3
  always_ff @(posedge clk) begin
    state_t s;
    logic [15:0] phase;
    phase = step1_up_q ? 16'd13028 : 16'd3356;
    s = stage_q[0];
    s.mirror = quadrant_q[1] != quadrant_q[0];
    case (quadrant_q)
      2'b00: s.w = 16'd512 + phase;
      2'b10: s.w = 16'd33280 - phase;
      2'b11: s.w = 16'd33280 + phase;
      default: s.w = 16'd512 - phase;
    endcase
    stage_q[1] <= rotate_late(rotate(s, 2), 3);
  end

  // Steps 4 and 5
  always_ff @(posedge clk)
    stage_q[2] <= rotate_late(rotate(stage_q[1], 4), 5);

  // Sum of three terms as one carry-save row and one carry chain
  function automatic logic signed [WIDTH-1:0] add3(input logic signed [WIDTH-1:0] a,
                                                   input logic signed [WIDTH-1:0] b,
                                                   input logic signed [WIDTH-1:0] c);
    return (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
  endfunction

  // Step 6, and both outcomes of step 7 with the magnitude rounding constant 8.
  // The decision of step 7 only selects in the record cycle, so it never drives a carry chain.
  always_ff @(posedge clk) begin
    state_t n;
    logic signed [WIDTH-1:0] shifted;
    n = rotate(stage_q[STAGES - 1], 6);
    shifted = n.y >>> 7;
    last_q        <= n;
    x_up_q        <= add3(n.x, shifted, WIDTH'(8));
    x_down_q      <= add3(n.x, ~shifted, WIDTH'(9));
    angle_plus_q  <= 6'((n.w + step_angle(7)) >> 10);
    angle_minus_q <= 6'((n.w - step_angle(7)) >> 10);
  end

  // Select step 7 in the record cycle
  always_comb begin
    logic signed [WIDTH-1:0] x;
    x = last_q.y[WIDTH-1] ? x_down_q : x_up_q;
    magnitude = (WIDTH-4)'(x >>> 4);
    if (last_q.zero)
      angle = 6'd0;
    else
      angle = (last_q.y[WIDTH-1] == last_q.mirror) ? angle_plus_q : angle_minus_q;
  end

endmodule
