// Merger core

module core
  import merger_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         clk_eth,
  input  logic         rst_eth,
  input  logic         rst_eth_board,
  input  logic         rst_core_board,

  input  logic         ev_jets_valid,
  input  logic [347:0] ev_jets,
  input  logic [11:0]  ev_bcn,
  input  logic         ev_test,
  input  logic         ev_sums_valid,
  input  logic [81:0]  ev_towers,
  input  logic [13:0]  ev_forward_x,
  input  logic [13:0]  ev_forward_y,
  input  logic         ev_forward_saturated,
  input  logic         ev_verdict_valid,
  input  logic         ev_good,
  input  logic [511:0] ev_frame,

  input  logic         ro_busy,

  output logic         rec_valid,
  output logic [191:0] rec_data,
  output logic [11:0]  rec_bcn,
  output logic [511:0] rec_frame,
  output logic         rec_layout,
  output logic [2:0]   rec_ahead,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [31:0]  reg_rdata
);

  logic [CORE_ITEM_BITS-1:0] item_eth, item;
  logic         item_valid;
  logic [4:0]   status_core, status_eth;
  logic         status_valid;
  logic [3:0]   applied_sequence;
  logic         cal_ready;
  logic         half;
  logic         item_pending;
  logic         table_write;
  logic [5:0]   table_addr;
  logic [17:0]  table_data;

  logic [9:0]   valid;
  logic [8:1]   test_q;
  logic [8:1]   ready_q;
  logic [10:1]  layout_q;
  logic [8:5]   forward_sat_q;
  logic [11:0]  bcn_q, bcn_q2;
  logic         good_q1, good_q2;
  logic [511:0] frame_q1, frame_q2;

  logic [11:0][18:0]  et2_product;
  logic [11:0][28:0]  cal_jets;
  logic               cal_saturated;
  logic [8:5]         cal_sat_q;
  logic [3:0][28:0]   leading, leading_q1, leading_q2;
  logic [17:0]        jet_x0, jet_y0, tower_x0, tower_y0;
  logic               jet_x_negative, jet_y_negative, tower_x_negative, tower_y_negative;
  logic [11:0]        ht, et;
  logic               ht_saturated, et_saturated;
  logic [8:6][11:0]   ht_q;
  logic [8:4][11:0]   et_q;
  logic [8:6]         ht_sat_q;
  logic [8:4]         et_sat_q;
  logic [16:0]        tower_magnitude;
  logic [15:0]        jet_magnitude;
  logic [5:0]         tower_angle, jet_angle;
  logic               tower_saturated, jet_saturated;

  logic [191:0] early_record, early_q;
  logic [7:0]   early_crc_q;
  logic         good_q, extend_q;
  logic [191:0] full_record, full_q;
  logic [7:0]   full_crc, full_crc_q;
  logic [191:0] excluded_record;
  logic [7:0]   excluded_crc;

  // Record CRC as a matrix, so that each bit is a balanced XOR tree
  function automatic logic [8*184-1:0] crc_matrix();
    logic [8*184-1:0] matrix;
    logic [7:0] column;
    for (int i = 0; i < REC_CRC_LSB; i++) begin
      column = record_crc(RECORD_BITS'(1) << i) ^ record_crc('0);
      for (int k = 0; k < 8; k++)
        matrix[184*k + i] = column[k];
    end
    return matrix;
  endfunction

  localparam logic [8*184-1:0] CRC_MATRIX = crc_matrix();
  localparam logic [7:0] CRC_OFFSET = record_crc('0);
  localparam logic [7:0] CRC_OFFSET_LAYOUT2 = record_crc_layout('0, 1'b1);

  function automatic logic [7:0] crc_linear(input logic [183:0] data);
    logic [7:0] value;
    for (int k = 0; k < 8; k++)
      value[k] = ^(data & CRC_MATRIX[184*k +: 184]);
    return value;
  endfunction

  // The tower path folds its input in every cycle, so only the J+2 result is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic inputs_unused;
  assign inputs_unused = ev_sums_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // Settings and status crossings
  core_regs u_regs (
    .clk(clk_eth), .rst(rst_eth), .rst_board(rst_eth_board),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_error(reg_error), .reg_rdata(reg_rdata),
    .item(item_eth), .status_valid(status_valid), .status(status_eth)
  );

  cdc_bus #(.WIDTH(CORE_ITEM_BITS)) u_item_cdc (
    .src_clk(clk_eth), .src_rst(rst_eth), .src_data(item_eth),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_data(item), .dst_valid(item_valid)
  );

  assign status_core = {cal_ready, applied_sequence};

  cdc_bus #(.WIDTH(5)) u_status_cdc (
    .src_clk(clk_core), .src_rst(rst_core), .src_data(status_core),
    .dst_clk(clk_eth), .dst_rst(rst_eth), .dst_data(status_eth), .dst_valid(status_valid)
  );

  // Apply forwarded items, all twelve lookups of an event read the table in cycle J.
  // Keep the table, the half and the sequence while only the Ethernet side restarts. Its
  // crossing then delivers item 0, which is never applied.
  assign item_pending = item_valid && (item[43:40] != '0) && (item[43:40] != applied_sequence);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      applied_sequence <= '0;
      cal_ready        <= 1'b0;
      half             <= 1'b0;
    end else if (item_pending) begin
      applied_sequence <= item[43:40];
      if (item[39:38] == ITEM_HALF) begin
        half      <= item[0];
        cal_ready <= 1'b1;
      end
    end
  end

  // Keep the layout and the forward mask through a core reset, so that the flagged empty
  // records of the reload are already in the layout in force. Only the board reset clears them.
  /* verilator lint_off PROCASSINIT */
  logic        layout = 1'b0;
  logic [31:0] forward_eta = FORWARD_ETA_RESET;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core) begin
    if (rst_core_board) begin
      layout      <= 1'b0;
      forward_eta <= FORWARD_ETA_RESET;
    end else if (item_pending && item[39:38] == ITEM_LAYOUT) begin
      layout <= item[0];
    end else if (item_pending && item[39:38] == ITEM_FORWARD) begin
      forward_eta <= item[31:0];
    end
  end

  // Write the table one cycle after the item is applied. The strobe reaches 240 RAM cells
  // spread over the jets' DSP blocks, and the next item is at least a crossing round trip later.
  always_ff @(posedge clk_core) begin
    if (rst_core)
      table_write <= 1'b0;
    else
      table_write <= item_pending && item[39:38] == ITEM_WORD;
    table_addr <= item[37:32];
    table_data <= item[17:0];
  end

  // Announce rec_valid 2, 3 and 4 cycles ahead, for the link's capture plan
  assign rec_ahead = {valid[6], valid[7], valid[8]};

  // Event pipeline
  always_ff @(posedge clk_core) begin
    if (rst_core)
      valid <= '0;
    else
      valid <= {valid[8:0], ev_jets_valid};
    test_q   <= {test_q[7:1], ev_test};
    ready_q  <= {ready_q[7:1], cal_ready};
    layout_q <= {layout_q[9:1], layout};
    if (ev_verdict_valid) begin
      good_q1  <= ev_good;
      bcn_q    <= ev_bcn;
      frame_q1 <= ev_frame;
    end
    good_q2 <= good_q1;
    if (valid[7]) begin
      bcn_q2   <= bcn_q;
      frame_q2 <= frame_q1;
    end
  end

  // Take the saturated forward field flag while the sums are valid at J+4
  always_ff @(posedge clk_core)
    forward_sat_q <= {forward_sat_q[7:5], ev_forward_saturated};

  core_calib u_calib (
    .clk(clk_core),
    .jets(ev_jets), .half(half),
    .table_write(table_write), .table_addr(table_addr), .table_data(table_data),
    .et2_product(et2_product), .cal_jets(cal_jets), .cal_saturated(cal_saturated)
  );

  core_sums u_sums (
    .clk(clk_core), .start(ev_jets_valid), .forward_eta(forward_eta),
    .jets(ev_jets), .et2_product(et2_product), .towers(ev_towers),
    .forward_x(ev_forward_x), .forward_y(ev_forward_y), .cal_jets(cal_jets),
    .jet_x0(jet_x0), .jet_y0(jet_y0), .jet_x_negative(jet_x_negative), .jet_y_negative(jet_y_negative),
    .tower_x0(tower_x0), .tower_y0(tower_y0),
    .tower_x_negative(tower_x_negative), .tower_y_negative(tower_y_negative),
    .ht(ht), .ht_saturated(ht_saturated), .et(et), .et_saturated(et_saturated)
  );

  core_sort u_sort (.clk(clk_core), .jets(cal_jets), .leading(leading));

  cordic #(.WIDTH(21)) u_tower_cordic (
    .clk(clk_core), .x0(tower_x0), .y0(tower_y0),
    .x_negative(tower_x_negative), .y_negative(tower_y_negative),
    .magnitude(tower_magnitude), .angle(tower_angle)
  );

  cordic #(.WIDTH(20)) u_jet_cordic (
    .clk(clk_core), .x0(jet_x0), .y0(jet_y0),
    .x_negative(jet_x_negative), .y_negative(jet_y_negative),
    .magnitude(jet_magnitude), .angle(jet_angle)
  );

  // Align the sorted jets and scalar sums with cycle J+8
  always_ff @(posedge clk_core) begin
    leading_q1 <= leading;
    leading_q2 <= leading_q1;
    cal_sat_q  <= {cal_sat_q[7:5], cal_saturated};
    ht_q       <= {ht_q[7:6], ht};
    ht_sat_q   <= {ht_sat_q[7:6], ht_saturated};
    et_q       <= {et_q[7:4], et};
    et_sat_q   <= {et_sat_q[7:4], et_saturated};
  end

  // Record without the missing sums, gated by the verdict
  always_comb begin
    logic good, layout2;
    good = good_q2 && ready_q[8];
    layout2 = layout_q[8];
    early_record = '0;
    if (good) begin
      for (int k = 0; k < 4; k++)
        if (layout2)
          early_record[REC2_JETS_LSB + REC2_JET_BITS*k +: REC2_JET_BITS] = 20'(leading_q2[k] >> JET_ET2_LSB);
        else
          early_record[REC_JETS_LSB + JET_BITS*k +: JET_BITS] = leading_q2[k];
      early_record[REC_HT_LSB +: 12] = ht_q[8];
      early_record[REC_ET_LSB +: 12] = et_q[8];
    end
    early_record[REC_BCN_LSB +: 4] = bcn_q[3:0];
    early_record[REC_STATUS_LSB + STATUS_EMPTY] = !good;
    early_record[REC_STATUS_LSB + STATUS_OVERFLOW] = good && (cal_sat_q[8] || ht_sat_q[8] || et_sat_q[8]
                                                              || (layout2 && forward_sat_q[8]));
    early_record[REC_STATUS_LSB + STATUS_BUSY] = ro_busy;
    early_record[REC_STATUS_LSB + STATUS_TEST] = test_q[8];
  end

  // Hold the record without the missing sums in J+9 and J+10
  always_ff @(posedge clk_core) begin
    if (valid[7]) begin
      early_q     <= early_record;
      early_crc_q <= (layout_q[8] ? CRC_OFFSET_LAYOUT2 : CRC_OFFSET) ^ crc_linear(early_record[183:0]);
      good_q      <= !early_record[REC_STATUS_LSB + STATUS_EMPTY];
      extend_q    <= !early_record[REC_STATUS_LSB + STATUS_EMPTY] && layout_q[8];
    end
  end

  // Add the full missing sums at J+9 and the forward-excluded ones at J+10, each through the
  // linear part of the CRC. A saturated magnitude's CRC term is taken as a constant so that
  // saturation is not in series with the XOR trees.
  assign tower_saturated = |tower_magnitude[16:12];
  assign jet_saturated = |jet_magnitude[15:12];

  function automatic logic [7:0] magnitude_crc(input logic [11:0] magnitude, input logic saturated, input int lsb);
    return saturated ? crc_linear(184'(12'hFFF) << lsb) : crc_linear(184'(magnitude) << lsb);
  endfunction

  always_comb begin
    logic [183:0] rest;
    full_record = '0;
    full_record[REC_TOWER_MAG_LSB +: 12]  = tower_magnitude[11:0] | {12{tower_saturated}};
    full_record[REC_TOWER_ANGLE_LSB +: 6] = tower_angle;
    full_record[REC_JET_MAG_LSB +: 12]    = jet_magnitude[11:0] | {12{jet_saturated}};
    full_record[REC_JET_ANGLE_LSB +: 6]   = jet_angle;
    full_record[REC_STATUS_LSB + STATUS_OVERFLOW] = (tower_saturated || jet_saturated)
                                                    && !early_q[REC_STATUS_LSB + STATUS_OVERFLOW];
    rest = full_record[183:0];
    rest[REC_TOWER_MAG_LSB +: 12] = '0;
    rest[REC_JET_MAG_LSB +: 12] = '0;
    full_crc = magnitude_crc(tower_magnitude[11:0], tower_saturated, REC_TOWER_MAG_LSB)
             ^ magnitude_crc(jet_magnitude[11:0], jet_saturated, REC_JET_MAG_LSB)
             ^ crc_linear(rest);
  end

  always_ff @(posedge clk_core) begin
    full_q     <= good_q ? full_record : '0;
    full_crc_q <= good_q ? early_crc_q ^ full_crc : early_crc_q;
  end

  always_comb begin
    logic [183:0] rest;
    excluded_record = '0;
    excluded_record[REC2_FWD_TOWER_MAG_LSB +: 12]  = tower_magnitude[11:0] | {12{tower_saturated}};
    excluded_record[REC2_FWD_TOWER_ANGLE_LSB +: 6] = tower_angle;
    excluded_record[REC2_FWD_JET_MAG_LSB +: 12]    = jet_magnitude[11:0] | {12{jet_saturated}};
    excluded_record[REC2_FWD_JET_ANGLE_LSB +: 6]   = jet_angle;
    excluded_record[REC_STATUS_LSB + STATUS_OVERFLOW] =
      (tower_saturated || jet_saturated)
      && !(early_q[REC_STATUS_LSB + STATUS_OVERFLOW] || full_q[REC_STATUS_LSB + STATUS_OVERFLOW]);
    rest = excluded_record[183:0];
    rest[REC2_FWD_TOWER_MAG_LSB +: 12] = '0;
    rest[REC2_FWD_JET_MAG_LSB +: 12] = '0;
    excluded_crc = magnitude_crc(tower_magnitude[11:0], tower_saturated, REC2_FWD_TOWER_MAG_LSB)
                 ^ magnitude_crc(jet_magnitude[11:0], jet_saturated, REC2_FWD_JET_MAG_LSB)
                 ^ crc_linear(rest);
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      rec_valid <= 1'b0;
    else
      rec_valid <= valid[9];
    if (valid[9]) begin
      rec_data   <= extend_q ? early_q | full_q | excluded_record : early_q | full_q;
      rec_data[REC_CRC_LSB +: 8] <= extend_q ? full_crc_q ^ excluded_crc : full_crc_q;
      rec_bcn    <= bcn_q2;
      rec_frame  <= frame_q2;
      rec_layout <= layout_q[10];
    end
  end

endmodule
