// Dual-clock FIFO with Gray-coded pointers

module async_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_level,
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty
);

  localparam int PTR_BITS = DEPTH_LOG2 + 1;

  logic wr_joint_rst;
  logic rd_joint_rst;

  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_seen;
  logic [PTR_BITS-1:0] rd_gray_seen;
  logic [PTR_BITS-1:0] rd_ptr_seen;
  logic [PTR_BITS-1:0] rd_ptr_next;
  logic                write_accept;
  logic                read_accept;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Hold both ends in reset together
  reset_sync u_wr_reset (.clk(wr_clk), .arst(wr_rst | rd_rst), .rst(wr_joint_rst));
  reset_sync u_rd_reset (.clk(rd_clk), .arst(wr_rst | rd_rst), .rst(rd_joint_rst));

  sync_bit #(.WIDTH(PTR_BITS)) u_rd_gray_sync (.clk(wr_clk), .d(rd_gray), .q(rd_gray_seen));
  sync_bit #(.WIDTH(PTR_BITS)) u_wr_gray_sync (.clk(rd_clk), .d(wr_gray), .q(wr_gray_seen));

  // Write side
  assign rd_ptr_seen  = from_gray(rd_gray_seen);
  assign wr_level     = wr_ptr - rd_ptr_seen;
  assign wr_full      = wr_joint_rst || (wr_level[DEPTH_LOG2] == 1'b1);
  assign write_accept = wr_en && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (wr_joint_rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (write_accept) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  // Read side. The RAM is read at the next head address every cycle, so rd_data shows
  // the head; an entry becomes visible only after its pointer has crossed, well after
  // its write.
  assign rd_empty    = rd_joint_rst || (rd_gray == wr_gray_seen);
  assign read_accept = rd_en && !rd_empty;
  assign rd_ptr_next = read_accept ? rd_ptr + 1'b1 : rd_ptr;

  always_ff @(posedge rd_clk) begin
    if (rd_joint_rst) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= to_gray(rd_ptr_next);
    end
  end

  ram_sdp #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (write_accept),
    .wr_addr (wr_ptr[DEPTH_LOG2-1:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (1'b1),
    .rd_addr (rd_ptr_next[DEPTH_LOG2-1:0]),
    .rd_data (rd_data)
  );

endmodule
