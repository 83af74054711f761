// Node line capture

module node_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] line,
  input  logic        settings_valid,
  input  logic [111:0] delay_target,
  output logic [15:0] rise_bits,
  output logic [15:0] fall_bits,
  output logic        delays_ready
);

  typedef enum logic [2:0] {LOAD, SCAN, COMPARE, SET_DIRECTION, PULSE, RELEASE} step_t;

  step_t       step;
  logic [3:0]  load_count;
  logic [3:0]  line_index;
  logic [6:0]  tap [16];
  logic        loadn;
  logic        direction;
  logic [15:0] move;
  logic [15:0] delayed;
  logic        settled;
  logic [6:0]  target;
  logic [6:0]  target_seen;
  logic [6:0]  tap_seen;
  logic [6:0]  tap_next;

  // Delay and demultiplex every line. The tap count is kept in the fabric, so CFLAG
  // is left open.
  for (genvar l = 0; l < 16; l++) begin : g_line
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(line[l]), .LOADN(loadn), .MOVE(move[l]), .DIRECTION(direction),
      .Z(delayed[l]), .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */
    IDDRX1F u_iddr (
      .D(delayed[l]), .SCLK(clk), .RST(1'b0), .Q0(rise_bits[l]), .Q1(fall_bits[l])
    );
  end

  assign target = delay_target[7*line_index +: 7];

  // Step one line at a time towards its target. DIRECTION is set one cycle before MOVE
  // rises and held until MOVE falls, because the cell samples it on the MOVE edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      step         <= LOAD;
      load_count   <= '0;
      line_index   <= '0;
      loadn        <= 1'b0;
      direction    <= 1'b0;
      move         <= '0;
      settled      <= 1'b1;
      delays_ready <= 1'b0;
      target_seen  <= '0;
      tap_seen     <= '0;
      tap_next     <= '0;
      for (int l = 0; l < 16; l++)
        tap[l] <= '0;
    end else begin
      case (step)
        LOAD: begin
          load_count <= load_count + 1'b1;
          if (load_count == 4'd7)
            loadn <= 1'b1;
          if (load_count == 4'd15 && settings_valid)
            step <= SCAN;
        end

        // Fetch the line's target and tap, then compare them a cycle later
        SCAN: begin
          target_seen <= target;
          tap_seen    <= tap[line_index];
          step        <= COMPARE;
        end

        COMPARE: begin
          step <= SCAN;
          if (tap_seen != target_seen) begin
            direction <= target_seen < tap_seen;
            settled   <= 1'b0;
            step      <= SET_DIRECTION;
          end else begin
            line_index <= line_index + 1'b1;
            if (line_index == 4'd15) begin
              if (settled)
                delays_ready <= 1'b1;
              settled <= 1'b1;
            end
          end
        end

        // Form the new tap count
        SET_DIRECTION: begin
          move[line_index] <= 1'b1;
          tap_next <= direction ? tap_seen - 1'b1 : tap_seen + 1'b1;
          step <= PULSE;
        end

        PULSE: begin
          move <= '0;
          tap[line_index] <= tap_next;
          step <= RELEASE;
        end

        default: begin
          step <= SCAN;
        end
      endcase
    end
  end

endmodule
