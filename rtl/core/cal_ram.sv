// Calibration table replica

module cal_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [17:0] write_data,
  input  logic [5:0]  read_addr,
  output logic [17:0] read_data
);

  (* ram_style = "distributed" *) logic [17:0] words [64];

  always_ff @(posedge clk)
    if (write)
      words[write_addr] <= write_data;

  assign read_data = words[read_addr];

endmodule
