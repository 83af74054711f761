// Aligner register unit

module aligner_registers
  import merger_pkg::*;
(
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        rst_settings,
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        reg_select,
  input  logic        reg_write,
  input  logic [11:0] reg_offset,
  input  logic [8:0]  reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // Core domain
  output logic        settings_valid,
  output logic [7:0]  read_delay,
  output logic        playback,
  output logic        clear_monitor,
  input  logic [7:0]  locked,
  input  logic [7:0]  entry_valid,
  input  logic [23:0] entry_phase,
  input  logic [15:0] entry_offset,
  input  logic [7:0]  conflict,
  input  logic [39:0] margin_min
);

  // Start from the reset values at configuration, because the board reset pin may stay
  // high from power-up
  /* verilator lint_off PROCASSINIT */
  logic [7:0]  delay_master = READ_DELAY_RESET;
  logic        playback_master = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [8:0]  settings_core;
  logic [8:0]  settings_held;
  logic        settings_core_valid;
  logic [103:0] status_core;
  logic [103:0] status_eth;
  logic        status_valid;
  logic        clear_request;
  logic        clear_busy;
  logic        clear_pending;
  logic [31:0] entries_word;
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_offset;
  logic [8:0]  request_data;
  logic        decode_valid;
  logic        decode_write;
  logic [8:0]  decode_data;
  logic [6:0]  offset_select;
  logic        write_control;
  logic [8:0]  control_data;
  logic [31:0] read_value;

  localparam logic [31:0] ANSWER_IN_RESET = 32'd1;
  localparam logic [31:0] ANSWER_REFUSED  = 32'd2;
  logic        answer_due;
  logic        answer_error;
  logic [31:0] answer_data;

  // Settings into the core domain, reset with the master copy alone
  cdc_bus #(.WIDTH(9)) u_settings (
    .src_clk(clk_eth), .src_rst(rst_settings), .src_data({playback_master, delay_master}),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_data(settings_core), .dst_valid(settings_core_valid)
  );

  always_ff @(posedge clk_core) begin
    if (settings_core_valid)
      settings_held <= settings_core;
    if (rst_core)
      settings_valid <= 1'b0;
    else if (settings_core_valid)
      settings_valid <= 1'b1;
  end

  assign read_delay = settings_held[7:0];
  assign playback   = settings_held[8];

  cdc_pulse u_clear (
    .src_clk(clk_eth), .src_rst(rst_eth), .src_pulse(clear_request), .src_busy(clear_busy),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(clear_monitor)
  );

  // Monitor back to the Ethernet domain
  assign status_core = {margin_min, conflict, locked, entry_offset, entry_phase, entry_valid};

  cdc_bus #(.WIDTH(104)) u_status (
    .src_clk(clk_core), .src_rst(rst_core), .src_data(status_core),
    .dst_clk(clk_eth), .dst_rst(rst_eth), .dst_data(status_eth), .dst_valid(status_valid)
  );

  for (genvar r = 0; r < 8; r++) begin : g_entry
    assign entries_word[4*r +: 4] = {status_eth[r], status_eth[8+3*r +: 3]};
  end

  assign clear_request = clear_pending && status_valid && !clear_busy;

  always_comb begin
    read_value = '0;
    if (offset_select[0]) read_value |= {23'd0, playback_master, delay_master};
    if (offset_select[1]) read_value |= entries_word;
    if (offset_select[2]) read_value |= {8'd0, status_eth[55:48], status_eth[47:32]};
    if (offset_select[3]) read_value |= {24'd0, status_eth[63:56]};
    if (offset_select[4]) read_value |= {3'd0, status_eth[83:79], 3'd0, status_eth[78:74],
                                         3'd0, status_eth[73:69], 3'd0, status_eth[68:64]};
    if (offset_select[5]) read_value |= {3'd0, status_eth[103:99], 3'd0, status_eth[98:94],
                                         3'd0, status_eth[93:89], 3'd0, status_eth[88:84]};
  end

  // Master copy, cleared by a board reset only. The strobe is cleared by rst_eth, so
  // no write reaches the copy while the Ethernet domain is in reset.
  always_ff @(posedge clk_eth) begin
    if (rst_settings) begin
      delay_master    <= READ_DELAY_RESET;
      playback_master <= 1'b0;
    end else if (write_control) begin
      delay_master    <= control_data[7:0];
      playback_master <= control_data[8];
    end
  end

  // Register access
  always_ff @(posedge clk_eth) begin
    reg_ack   <= 1'b0;
    reg_error <= 1'b0;
    reg_rdata <= '0;
    if (rst_eth) begin
      clear_pending   <= 1'b0;
      request_valid   <= 1'b0;
      request_write   <= 1'b0;
      request_offset  <= '0;
      request_data    <= '0;
      decode_valid    <= 1'b0;
      decode_write    <= 1'b0;
      decode_data     <= '0;
      offset_select   <= '0;
      write_control   <= 1'b0;
      control_data    <= '0;
      answer_due      <= 1'b0;
      answer_error    <= 1'b0;
      answer_data     <= '0;
    end else begin
      // Decode the offset to one-hot
      request_valid  <= reg_select;
      request_write  <= reg_write;
      request_offset <= reg_offset;
      request_data   <= reg_wdata;
      decode_valid   <= request_valid;
      decode_write   <= request_write;
      decode_data    <= request_data;
      write_control  <= 1'b0;
      for (int k = 0; k < 7; k++)
        offset_select[k] <= request_offset == 12'(k);

      if (answer_due && !clear_pending) begin
        answer_due <= 1'b0;
        reg_ack    <= 1'b1;
        reg_error  <= answer_error;
        reg_rdata  <= answer_data;
      end
      if (clear_pending && (clear_request || !status_valid)) begin
        clear_pending <= 1'b0;
        answer_error  <= !status_valid;
        if (!status_valid)
          answer_data <= ANSWER_IN_RESET;
      end

      if (decode_valid) begin
        answer_due   <= 1'b1;
        answer_error <= 1'b0;
        answer_data  <= '0;
        if (!status_valid) begin
          answer_error <= 1'b1;
          answer_data  <= ANSWER_IN_RESET;
        end else if (decode_write) begin
          if (offset_select[0]) begin
            write_control <= 1'b1;
            control_data  <= decode_data;
          end else if (offset_select[6]) begin
            clear_pending <= decode_data[0];
          end else begin
            answer_error <= 1'b1;
            answer_data  <= ANSWER_REFUSED;
          end
        end else if (offset_select[5:0] == 6'd0) begin
          answer_error <= 1'b1;
          answer_data  <= ANSWER_REFUSED;
        end else begin
          answer_data <= read_value;
        end
      end
    end
  end

endmodule
