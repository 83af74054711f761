// Dual-clock FIFO with Gray-coded pointers

module async_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH_LOG2 = 9,
  parameter bit OUTPUT_REG = 1'b0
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
  localparam int LATENCY  = OUTPUT_REG ? 2 : 1;

  localparam logic [PTR_BITS-1:0] GRAY_ONE  = PTR_BITS'(1);
  localparam logic [PTR_BITS-1:0] FULL_FLIP = PTR_BITS'(3) << (PTR_BITS - 2);

  logic wr_joint_rst;
  logic rd_joint_rst;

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

  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_seen;
  logic [PTR_BITS-1:0] rd_gray_seen;

  sync_bit #(.WIDTH(PTR_BITS)) u_rd_gray_sync (.clk(wr_clk), .d(rd_gray), .q(rd_gray_seen));
  sync_bit #(.WIDTH(PTR_BITS)) u_wr_gray_sync (.clk(rd_clk), .d(wr_gray), .q(wr_gray_seen));

  // Write side
  // Each pointer keeps the Gray code of its next value in a register, so a flag or a
  // Gray output is at most a compare and a multiplexer away from flip-flops.
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic [PTR_BITS-1:0] rd_ptr_seen;
  logic                full;
  logic                write_accept;

  assign wr_full      = wr_joint_rst || full;
  assign write_accept = wr_en && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (wr_joint_rst) begin
      wr_ptr       <= '0;
      wr_gray      <= '0;
      wr_gray_next <= GRAY_ONE;
      full         <= 1'b0;
      rd_ptr_seen  <= '0;
      wr_level     <= '0;
    end else begin
      if (write_accept) begin
        wr_ptr       <= wr_ptr + 1'b1;
        wr_gray      <= wr_gray_next;
        wr_gray_next <= to_gray(wr_ptr + PTR_BITS'(2));
      end

      // Full means the Gray pointers differ in exactly their two top bits
      full <= write_accept ? (wr_gray_next == (rd_gray_seen ^ FULL_FLIP))
                           : (wr_gray == (rd_gray_seen ^ FULL_FLIP));

      rd_ptr_seen <= from_gray(rd_gray_seen);
      wr_level    <= wr_ptr - rd_ptr_seen;
    end
  end

  // Read side, fetch
  // The RAM is read from a registered address into a four-entry prefetch buffer, which
  // leaves room for every read in flight, so the pop never reaches the RAM.
  logic [PTR_BITS-1:0] fetch_ptr;
  logic [PTR_BITS-1:0] fetch_gray;
  logic [PTR_BITS-1:0] fetch_gray_next;
  logic                available;
  logic                fetch;
  logic [LATENCY-1:0]  in_flight;
  logic [2:0]          reserved;
  logic [WIDTH-1:0]    ram_data;

  // Keep both compares, so that synthesis does not share one comparator behind a
  // multiplexer on fetch, which put the multiplexer in series with the compare.
  (* keep *) logic head_written;
  (* keep *) logic next_written;

  assign fetch        = available && !reserved[2];
  assign head_written = fetch_gray != wr_gray_seen;
  assign next_written = fetch_gray_next != wr_gray_seen;

  always_ff @(posedge rd_clk) begin
    if (rd_joint_rst) begin
      fetch_ptr       <= '0;
      fetch_gray      <= '0;
      fetch_gray_next <= GRAY_ONE;
      available       <= 1'b0;
      in_flight       <= '0;
    end else begin
      if (fetch) begin
        fetch_ptr       <= fetch_ptr + 1'b1;
        fetch_gray      <= fetch_gray_next;
        fetch_gray_next <= to_gray(fetch_ptr + PTR_BITS'(2));
      end

      available <= fetch ? next_written : head_written;
      in_flight <= LATENCY'({in_flight, fetch});
    end
  end

  ram_sdp #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .OUTPUT_REG(OUTPUT_REG)) u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (write_accept),
    .wr_addr (wr_ptr[DEPTH_LOG2-1:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (fetch_ptr[DEPTH_LOG2-1:0]),
    .rd_data (ram_data)
  );

  // Read side, prefetch buffer and pop
  logic [WIDTH-1:0] prefetch [4];
  logic [1:0]       fill_index;
  logic [1:0]       head_index;
  logic [2:0]       buffered;
  logic             head_valid;
  logic             arrive;
  logic             pop;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] rd_gray_next;

  assign arrive   = in_flight[LATENCY-1];
  assign rd_empty = rd_joint_rst || !head_valid;
  assign pop      = rd_en && !rd_empty;
  assign rd_data  = prefetch[head_index];

  always_ff @(posedge rd_clk) begin
    if (arrive)
      prefetch[fill_index] <= ram_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_joint_rst) begin
      fill_index   <= '0;
      head_index   <= '0;
      buffered     <= '0;
      head_valid   <= 1'b0;
      reserved     <= '0;
      rd_ptr       <= '0;
      rd_gray      <= '0;
      rd_gray_next <= GRAY_ONE;
    end else begin
      if (arrive)
        fill_index <= fill_index + 1'b1;
      if (pop)
        head_index <= head_index + 1'b1;
      buffered   <= buffered + 3'(arrive) - 3'(pop);
      head_valid <= arrive || buffered > 3'd1 || (head_valid && !pop);
      reserved   <= reserved + 3'(fetch) - 3'(pop);

      // Free an entry for the writer only when it is popped
      if (pop) begin
        rd_ptr       <= rd_ptr + 1'b1;
        rd_gray      <= rd_gray_next;
        rd_gray_next <= to_gray(rd_ptr + PTR_BITS'(2));
      end
    end
  end

endmodule
