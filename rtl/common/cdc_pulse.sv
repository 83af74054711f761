// Pulse transfer between clock domains

module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  output logic src_busy,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic src_joint_rst;
  logic dst_joint_rst;
  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;
  logic request_last;

  // Hold both ends in reset together
  reset_sync u_src_reset (.clk(src_clk), .arst(src_rst | dst_rst), .rst(src_joint_rst));
  reset_sync u_dst_reset (.clk(dst_clk), .arst(src_rst | dst_rst), .rst(dst_joint_rst));

  sync_bit u_ack_sync (.clk(src_clk), .d(acknowledge), .q(acknowledge_seen));
  sync_bit u_req_sync (.clk(dst_clk), .d(request), .q(request_seen));

  // Busy also in reset, so no pulse is taken while the far side cannot see it
  assign src_busy = src_joint_rst || (request != acknowledge_seen);

  always_ff @(posedge src_clk) begin
    if (src_joint_rst)
      request <= 1'b0;
    else if (src_pulse && !src_busy)
      request <= ~request;
  end

  always_ff @(posedge dst_clk) begin
    if (dst_joint_rst) begin
      request_last <= 1'b0;
      acknowledge  <= 1'b0;
      dst_pulse    <= 1'b0;
    end else begin
      request_last <= request_seen;
      dst_pulse    <= request_seen != request_last;
      acknowledge  <= request_seen;
    end
  end

endmodule
