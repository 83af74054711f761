// Jet calibration

module core_calib (
  input  logic               clk,
  input  logic [347:0]       jets,
  input  logic               half,
  input  logic               table_write,
  input  logic [5:0]         table_addr,
  input  logic [17:0]        table_data,
  output logic [11:0][18:0]  et2_product,
  output logic [11:0][28:0]  cal_jets,
  output logic               cal_saturated
);

  logic [11:0][17:0]  factors;
  logic [11:0][17:0]  factors_q;
  logic [347:0]       jets_q1;
  logic [11:0][9:0]   position_q2;
  logic [11:0][17:0]  et1_product;
  logic [11:0]        et2_saturated, et1_saturated;
  logic [23:0]        saturated_q;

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

  // Multiply, with nothing behind the multiplier in the same cycle
  for (genvar j = 0; j < 12; j++) begin : g_multiply
    logic [9:0] et2;
    logic [8:0] et1;

    assign et2 = jets_q1[29*j+9 +: 10];
    assign et1 = jets_q1[29*j +: 9];

    always_ff @(posedge clk) begin
      et2_product[j] <= 19'(et2) * 19'(factors_q[j][17:9]);
      et1_product[j] <= 18'(et1) * 18'(factors_q[j][8:0]);
    end
  end

  // Round half up, saturate and assemble the calibrated objects
  for (genvar j = 0; j < 12; j++) begin : g_saturate
    logic [11:0] et2;
    logic [10:0] et1;

    assign et2 = 12'((et2_product[j] + 19'd64) >> 7);
    assign et1 = 11'((et1_product[j] + 18'd64) >> 7);
    assign et2_saturated[j] = |et2[11:10];
    assign et1_saturated[j] = |et1[10:9];

    always_ff @(posedge clk) begin
      position_q2[j] <= jets_q1[29*j+19 +: 10];
      cal_jets[j]    <= {position_q2[j], et2_saturated[j] ? 10'd1023 : et2[9:0],
                         et1_saturated[j] ? 9'd511 : et1[8:0]};
    end
  end

  // Combine the 24 flags one cycle later, because they come from every DSP block
  always_ff @(posedge clk) begin
    saturated_q   <= {et2_saturated, et1_saturated};
    cal_saturated <= |saturated_q;
  end

endmodule
