// Vector copy between clock domains

module cdc_bus #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid
);

  logic src_joint_rst;
  logic dst_joint_rst;
  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;
  logic request_last;
  logic [WIDTH-1:0] hold;

  // Hold both ends in reset together
  reset_sync u_src_reset (.clk(src_clk), .arst(src_rst | dst_rst), .rst(src_joint_rst));
  reset_sync u_dst_reset (.clk(dst_clk), .arst(src_rst | dst_rst), .rst(dst_joint_rst));

  sync_bit u_ack_sync (.clk(src_clk), .d(acknowledge), .q(acknowledge_seen));
  sync_bit u_req_sync (.clk(dst_clk), .d(request), .q(request_seen));

  // Source: load a new copy once the last one is acknowledged
  always_ff @(posedge src_clk) begin
    if (src_joint_rst) begin
      request <= 1'b0;
      hold    <= '0;
    end else if (request == acknowledge_seen) begin
      hold    <= src_data;
      request <= ~request;
    end
  end

  // Destination: take the copy when the request toggles
  always_ff @(posedge dst_clk) begin
    if (dst_joint_rst) begin
      acknowledge  <= 1'b0;
      request_last <= 1'b0;
      dst_data     <= '0;
      dst_valid    <= 1'b0;
    end else begin
      request_last <= request_seen;
      if (request_seen != request_last) begin
        dst_data    <= hold;
        dst_valid   <= 1'b1;
        acknowledge <= request_seen;
      end
    end
  end

endmodule
