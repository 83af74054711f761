// Jet calibration

module core_calib (
  input  logic               clk,
  input  logic [347:0]       jets,
  input  logic               half,
  input  logic               table_write,
  input  logic [5:0]         table_addr,
  input  logic [17:0]        table_data,
  output logic [11:0][11:0]  et2_rounded,
  output logic [11:0][28:0]  cal_jets,
  output logic               cal_saturated
);

  logic [11:0][17:0]  factors;
  logic [11:0][17:0]  factors_q;
  logic [347:0]       jets_q1;
  logic [11:0][9:0]   position_q2;
  logic [11:0][10:0]  et1_rounded;
  logic [11:0]        et2_saturated, et1_saturated;

  // Look up every jet in its own replica
  for (genvar j = 0; j < 12; j++) begin : g_table
    cal_ram u_ram (
      .clk(clk),
      .write(table_write), .write_addr(table_addr), .write_data(table_data),
      .read_addr({half, jets[29*j+19 +: 5]}), .read_data(factors[j])
    );
  end

  always_ff @(posedge clk) begin
    factors_q <= factors;
    jets_q1   <= jets;
  end

  // Multiply and round half up
  for (genvar j = 0; j < 12; j++) begin : g_multiply
    logic [9:0] et2;
    logic [8:0] et1;

    assign et2 = jets_q1[29*j+9 +: 10];
    assign et1 = jets_q1[29*j +: 9];

    always_ff @(posedge clk) begin
      et2_rounded[j] <= 12'((19'(et2) * 19'(factors_q[j][17:9]) + 19'd64) >> 7);
      et1_rounded[j] <= 11'((18'(et1) * 18'(factors_q[j][8:0]) + 18'd64) >> 7);
    end
  end

  // Saturate and assemble the calibrated objects
  for (genvar j = 0; j < 12; j++) begin : g_saturate
    logic [11:0] et2;
    logic [10:0] et1;

    assign et2 = et2_rounded[j];
    assign et1 = et1_rounded[j];
    assign et2_saturated[j] = |et2[11:10];
    assign et1_saturated[j] = |et1[10:9];

    always_ff @(posedge clk) begin
      position_q2[j] <= jets_q1[29*j+19 +: 10];
      cal_jets[j]    <= {position_q2[j], et2_saturated[j] ? 10'd1023 : et2[9:0],
                         et1_saturated[j] ? 9'd511 : et1[8:0]};
    end
  end

  always_ff @(posedge clk)
    cal_saturated <= |{et2_saturated, et1_saturated};

endmodule
