// Clock presence monitor

module timing_clock_monitor #(
  parameter int EXPECTED = 20000
) (
  input  logic        clk_watched,
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        window_end,
  input  logic [3:0]  tolerance_shift,
  input  logic [3:0]  qualify_windows,
  output logic [15:0] window_count,
  output logic        present,
  output logic        qualified
);

  localparam int SILENCE_LIMIT = 63;

  logic       watched_rst;
  logic [2:0] divider;
  logic       level;
  logic       level_last;
  logic       edge_seen;
  logic [15:0] edge_count;
  logic [5:0]  silence;
  logic        lost;
  logic        in_range;
  logic [3:0]  good_windows;
  logic        partial;
  logic [15:0] tolerance;
  logic [15:0] lower_bound;
  logic [15:0] upper_bound;
  logic [1:0]  lower_high;
  logic [1:0]  upper_high;
  logic        lower_low;
  logic        upper_low;
  logic [2:0]  judge;

  // Divide the watched clock by eight
  reset_sync u_watched_reset (.clk(clk_watched), .arst(rst_eth), .rst(watched_rst));

  always_ff @(posedge clk_watched) begin
    if (watched_rst)
      divider <= '0;
    else
      divider <= divider + 1'b1;
  end

  sync_bit u_level_sync (.clk(clk_eth), .d(divider[2]), .q(level));

  // Count edges, one per four watched cycles
  assign edge_seen = level != level_last;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      level_last <= 1'b0;
      edge_count <= '0;
      silence    <= '0;
      lost       <= 1'b1;
    end else begin
      level_last <= level;

      if (window_end)
        edge_count <= 16'(edge_seen);
      else if (edge_seen)
        edge_count <= edge_count + 1'b1;

      // A clock that stops is lost at once, without waiting for the window
      if (edge_seen) begin
        silence <= '0;
        lost    <= 1'b0;
      end else if (silence == 6'(SILENCE_LIMIT)) begin
        lost <= 1'b1;
      end else begin
        silence <= silence + 1'b1;
      end
    end
  end

  // Judge each window against bounds around the expected count, comparing the two
  // bytes apart to keep the carry chains short
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      window_count <= '0;
      judge        <= '0;
      tolerance    <= '0;
      lower_bound  <= '0;
      upper_bound  <= '0;
      lower_high   <= '0;
      upper_high   <= '0;
      lower_low    <= 1'b0;
      upper_low    <= 1'b0;
      in_range     <= 1'b0;
      good_windows <= '0;
      partial      <= 1'b1;
    end else begin
      judge       <= {judge[1:0], window_end};
      tolerance   <= 16'(EXPECTED) >> tolerance_shift;
      lower_bound <= 16'(EXPECTED) - tolerance;
      upper_bound <= 16'(EXPECTED) + tolerance;

      if (window_end)
        window_count <= edge_count;

      if (judge[0]) begin
        lower_high <= {window_count[15:8] > lower_bound[15:8], window_count[15:8] == lower_bound[15:8]};
        upper_high <= {window_count[15:8] < upper_bound[15:8], window_count[15:8] == upper_bound[15:8]};
        lower_low  <= window_count[7:0] >= lower_bound[7:0];
        upper_low  <= window_count[7:0] <= upper_bound[7:0];
      end

      if (judge[1])
        in_range <= (lower_high[1] || (lower_high[0] && lower_low)) &&
                    (upper_high[1] || (upper_high[0] && upper_low));

      // The window in which a lost clock returns is partial, so it never counts. Its
      // judgement ends it even when its count is out of range, or the next full window
      // would be taken as partial too.
      if (lost) begin
        good_windows <= '0;
        partial      <= 1'b1;
      end else if (judge[2]) begin
        partial <= 1'b0;
        if (!in_range)
          good_windows <= '0;
        else if (!partial && good_windows != 4'hF)
          good_windows <= good_windows + 1'b1;
      end
    end
  end

  // Register the flags, which leave the module for resets and registers
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      present   <= 1'b0;
      qualified <= 1'b0;
    end else begin
      present   <= in_range && !lost;
      qualified <= in_range && !lost && good_windows >= qualify_windows;
    end
  end

endmodule
