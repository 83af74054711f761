// Simple dual-port block RAM, independent clocks

module ram_sdp #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_en,
  input  logic [DEPTH_LOG2-1:0] wr_addr,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  rd_clk,
  input  logic                  rd_en,
  input  logic [DEPTH_LOG2-1:0] rd_addr,
  /* verilator lint_off MULTIDRIVEN */
  output logic [WIDTH-1:0]      rd_data
  /* verilator lint_on MULTIDRIVEN */
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge wr_clk) begin
    if (wr_en)
      memory[wr_addr] <= wr_data;
  end

`ifndef SIMULATION
  always_ff @(posedge rd_clk) begin
    if (rd_en)
      rd_data <= memory[rd_addr];
  end
`else
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off MULTIDRIVEN */
  // Collision model. A read within COLLISION_WINDOW of a write to the same address on
  // the other clock returns a random mix of old and new bits, as the block RAM may.
  // Testbenches read the count of such reads.
  localparam realtime COLLISION_WINDOW = 1.5ns;

  int               collisions = 0;
  realtime          write_time [DEPTH];
  realtime          read_time;
  logic [WIDTH-1:0] old_data [DEPTH];
  logic [DEPTH_LOG2-1:0] read_addr_last;

  function automatic logic [WIDTH-1:0] random_mask();
    logic [WIDTH-1:0] mask;
    for (int i = 0; i < WIDTH; i++)
      mask[i] = 1'($urandom);
    return mask;
  endfunction

  initial begin
    for (int i = 0; i < DEPTH; i++)
      write_time[i] = -1.0e9;
    read_time = -1.0e9;
  end

  // Write shortly after a read of the same address
  always @(posedge wr_clk) begin
    if (wr_en) begin
      old_data[wr_addr]   = memory[wr_addr];
      write_time[wr_addr] = $realtime;
      if (wr_addr == read_addr_last && $realtime - read_time < COLLISION_WINDOW) begin
        logic [WIDTH-1:0] mask;
        mask = random_mask();
        collisions++;
        rd_data <= (rd_data & ~mask) | (wr_data & mask);
      end
    end
  end

  // Read shortly after a write of the same address
  always @(posedge rd_clk) begin
    if (rd_en) begin
      read_time      = $realtime;
      read_addr_last = rd_addr;
      if ($realtime - write_time[rd_addr] < COLLISION_WINDOW) begin
        logic [WIDTH-1:0] mask;
        mask = random_mask();
        collisions++;
        rd_data <= (old_data[rd_addr] & ~mask) | (memory[rd_addr] & mask);
      end else begin
        rd_data <= memory[rd_addr];
      end
    end
  end
  /* verilator lint_on MULTIDRIVEN */
  /* verilator lint_on BLKSEQ */
`endif

endmodule
