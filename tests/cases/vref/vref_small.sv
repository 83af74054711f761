// Referenced inputs in banks 2, 3, 6 and 7

module vref_reference (
  input  logic       clk,
  input  logic [8:0] node,
  output logic       led
);
  logic [8:0] captured;

  always_ff @(posedge clk) captured <= node;

  assign led = ^captured;
endmodule

module vref_small (
  input  logic       clk,
  input  logic [8:0] node,
  output logic       led,
  output logic [1:0] link
);
  logic [8:0] captured;

  vref_reference reference (.clk, .node, .led);

  // Drive one LVDS output in bank 2 and one in bank 3
  always_ff @(posedge clk) captured <= node;

  assign link = {captured[7], captured[0]};
endmodule
