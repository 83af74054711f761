// Output link serializer

module link_serializer
  import merger_pkg::*;
(
  input  logic                   clk_link,
  input  logic                   rst_link,
  input  logic                   rst_link_board,
  input  logic [1:0]             link_phase,
  input  logic                   eclk,

  // Core domain, related clock
  input  logic                   rst_core,
  input  logic [RECORD_BITS-1:0] rec_data,
  input  logic                   rec_layout,
  input  logic                   early_record,
  input  logic                   late_record,
  input  logic                   early_filler,
  input  logic                   late_filler,

  output logic                   capture_late,
  output logic                   sending_filler,
  output logic                   layout_copy,
  output logic [LINK_LANES-1:0]  link_data,
  output logic                   link_clk
);

  // Filler record with frame missing and busy, one per layout. They differ only in
  // the CRC, which sits in nibbles 1 and 2 of the top lane.
  function automatic logic [RECORD_BITS-1:0] filler_record(input logic layout2);
    logic [RECORD_BITS-1:0] record;
    record = '0;
    record[REC_STATUS_LSB + STATUS_EMPTY] = 1'b1;
    record[REC_STATUS_LSB + STATUS_BUSY]  = 1'b1;
    record[REC_CRC_LSB +: 8] = record_crc_layout(record, layout2);
    return record;
  endfunction

  localparam logic [RECORD_BITS-1:0] FILLER_LAYOUT1 = filler_record(1'b0);
  localparam logic [RECORD_BITS-1:0] FILLER_LAYOUT2 = filler_record(1'b1);

  logic                   core_down;
  logic [RECORD_BITS-1:0] next_record;
  logic [RECORD_BITS-1:0] held_record;
  logic [4*LINK_LANES-1:0] lane_nibble;
  logic [3:0]             clock_nibble;
  logic                   capture;
  logic                   early_edge;
  logic                   late_edge;
  logic                   take_record;
  logic                   take_filler;

  // A record planned before a core reset reaches the link is not taken, because rec_data
  // may not have been loaded for it
  sync_bit u_core_sync (.clk(clk_link), .d(rst_core), .q(core_down));

  // Take the plan for the next crossing at the end of link phase 2, half a crossing after
  // the core made it and half a crossing before the core changes it
  logic plan_early_record;
  logic plan_late_record;
  logic plan_early_filler;
  logic plan_late_filler;

  always_ff @(posedge clk_link) begin
    if (link_phase == 2'd2) begin
      plan_early_record <= early_record;
      plan_late_record  <= late_record;
      plan_early_filler <= early_filler;
      plan_late_filler  <= late_filler;
    end
  end

  // Keep the layout of the last record sent, for the filler. Only the board reset
  // clears it, so the filler of a core reset or a PLL relock keeps the layout in force.
  // rec_layout is held with rec_data and taken on the same timed core-to-link edge.
  /* verilator lint_off PROCASSINIT */
  logic link_layout = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign layout_copy = link_layout;
  assign early_edge  = link_phase == 2'd0;
  assign late_edge   = link_phase == 2'd2;
  assign take_record = !core_down && (early_edge ? plan_early_record : late_edge && plan_late_record);
  assign take_filler = early_edge ? plan_early_filler || (core_down && plan_early_record)
                                  : late_edge && (plan_late_filler || (core_down && plan_late_record));
  assign next_record = take_record ? rec_data : link_layout ? FILLER_LAYOUT2 : FILLER_LAYOUT1;

  always_ff @(posedge clk_link) begin
    if (rst_link_board)
      link_layout <= 1'b0;
    else if (!rst_link && capture && take_record)
      link_layout <= rec_layout;
  end

  // Report the edge of the last capture, from the edge of the reset read delay
  localparam logic CAPTURE_LATE_RESET = !READ_DELAY_RESET[0];

  /* verilator lint_off PROCASSINIT */
  initial capture_late = CAPTURE_LATE_RESET;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_link) begin
    if (rst_link_board)
      capture_late <= CAPTURE_LATE_RESET;
    else if (!rst_link && capture)
      capture_late <= late_edge;
  end

  // Step through the three nibbles of every lane. Nibble 0 is taken straight from the
  // core register, which is the timed core-to-link crossing. A capture waits until the
  // last record has sent its third nibble, so that the release of the link reset in any
  // link phase sends idle bits and never a cut record.
  logic [1:0] nibble_next;

  assign capture = nibble_next == 2'd0 && (take_record || take_filler);

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      held_record    <= '0;
      lane_nibble    <= '0;
      clock_nibble   <= '0;
      nibble_next    <= '0;
      sending_filler <= 1'b1;
    end else if (capture) begin
      held_record    <= next_record;
      sending_filler <= !take_record;
      for (int lane = 0; lane < LINK_LANES; lane++)
        lane_nibble[4*lane +: 4] <= next_record[LANE_BITS*lane +: 4];
      clock_nibble <= 4'b1111;
      nibble_next  <= 2'd1;
    end else if (nibble_next == 2'd1) begin
      for (int lane = 0; lane < LINK_LANES; lane++)
        lane_nibble[4*lane +: 4] <= held_record[LANE_BITS*lane + 4 +: 4];
      clock_nibble <= 4'b0011;
      nibble_next  <= 2'd2;
    end else if (nibble_next == 2'd2) begin
      for (int lane = 0; lane < LINK_LANES; lane++)
        lane_nibble[4*lane +: 4] <= held_record[LANE_BITS*lane + 8 +: 4];
      clock_nibble <= 4'b0000;
      nibble_next  <= 2'd0;
    end else begin
      lane_nibble  <= '0;
      clock_nibble <= 4'b0000;
    end
  end

  // Serialize, D0 first
  for (genvar lane = 0; lane < LINK_LANES; lane++) begin : g_lane
    ODDRX2F u_oddr (
      .SCLK (clk_link),
      .ECLK (eclk),
      .RST  (rst_link),
      .D0   (lane_nibble[4*lane]),
      .D1   (lane_nibble[4*lane + 1]),
      .D2   (lane_nibble[4*lane + 2]),
      .D3   (lane_nibble[4*lane + 3]),
      .Q    (link_data[lane])
    );
  end

  ODDRX2F u_clock_oddr (
    .SCLK (clk_link),
    .ECLK (eclk),
    .RST  (rst_link),
    .D0   (clock_nibble[0]),
    .D1   (clock_nibble[1]),
    .D2   (clock_nibble[2]),
    .D3   (clock_nibble[3]),
    .Q    (link_clk)
  );

endmodule
