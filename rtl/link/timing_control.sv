// Timing, resets and clock monitors

module timing_control
  import merger_pkg::*;
#(
  parameter int WINDOW_CYCLES = 125000
) (
  input  logic        clk_bunch,
  input  logic        clk_core,
  input  logic        clk_eth,
  input  logic        clk_link,
  input  logic        clk_eth_rx,
  input  logic [7:0]  clk_node,

  // Pads and clock status
  input  logic        board_reset,
  input  logic        accept_in,
  input  logic        bcr_in,
  input  logic        sys_pll_locked,
  input  logic        eth_pll_locked,
  input  logic        link_aligned,

  // Domain resets
  output logic        rst_core,
  output logic        rst_bunch,
  output logic        rst_link,
  // The Ethernet reset also clears the monitor dividers asynchronously, through their
  // own synchronizers, so it is used both ways on purpose.
  /* verilator lint_off SYNCASYNCNET */
  output logic        rst_eth,
  /* verilator lint_on SYNCASYNCNET */
  output logic [7:0]  node_arst,
  output logic        eth_rx_hold,

  // Timing signals, core domain
  output logic        core_phase,
  output logic [11:0] core_bcn,
  output logic [15:0] core_orbit,
  output logic        core_bcn_valid,
  output logic        core_bcr,
  output logic        core_accept,
  output logic [11:0] core_accept_bcn,
  output logic [1:0]  core_accept_orbit,

  // Clock presence, Ethernet domain
  output logic [11:0] clock_present,

  // Register bus, Ethernet domain
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata
);

  localparam int CLOCK_COUNT = 12;
  localparam int LAST_BCN = ORBIT_LENGTH - 1;

  // Expected edges per window, one edge per four cycles of the watched clock
  localparam int EDGES_40  = WINDOW_CYCLES * 40 / 125 / 4;
  localparam int EDGES_80  = WINDOW_CYCLES * 80 / 125 / 4;
  localparam int EDGES_120 = WINDOW_CYCLES * 120 / 125 / 4;
  localparam int EDGES_125 = WINDOW_CYCLES / 4;

  // Ethernet-domain reset and monitors

  logic        locked_eth;
  logic        aligned_eth;
  logic [16:0] window_counter;
  logic        window_last;
  logic        window_end;
  logic [15:0] window_count [CLOCK_COUNT];
  logic [CLOCK_COUNT-1:0] qualified;
  logic [CLOCK_COUNT-1:0] watched_clock;
  logic        board_rst_eth;

  // Load the registers under the board reset alone with their reset values at
  // configuration as well, because the board reset may not be asserted after power-up
  /* verilator lint_off PROCASSINIT */
  logic [11:0] bcn_offset = '0;
  logic [11:0] accept_latency = 12'd160;
  logic [3:0]  qualify_windows = 4'd2;
  logic [3:0]  tolerance_shift = 4'd6;
  logic        system_ready = 1'b0;
  logic [3:0]  lock_windows = '0;
  logic        link_ready = 1'b0;
  logic        locked_last = 1'b0;
  logic [15:0] unlock_count = '0;
  logic [7:0]  node_lost = '1;
  logic [7:0]  node_reset = '1;
  /* verilator lint_on PROCASSINIT */

  reset_sync u_eth_reset (.clk(clk_eth), .arst(board_reset || !eth_pll_locked), .rst(rst_eth));

  sync_bit #(.WIDTH(2)) u_status_sync (
    .clk (clk_eth),
    .d   ({sys_pll_locked, link_aligned}),
    .q   ({locked_eth, aligned_eth})
  );

  // Mark one window end every WINDOW_CYCLES, with the last count flagged a cycle ahead
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      window_counter <= '0;
      window_last    <= 1'b0;
      window_end     <= 1'b0;
    end else begin
      window_last <= window_counter == 17'(WINDOW_CYCLES - 2);
      window_end  <= window_last;
      if (window_last)
        window_counter <= '0;
      else
        window_counter <= window_counter + 1'b1;
    end
  end

  // Watch every clock against the Ethernet clock
  assign watched_clock = {clk_eth_rx, clk_node, clk_link, clk_core, clk_bunch};

  for (genvar n = 0; n < CLOCK_COUNT; n++) begin : g_monitor
    localparam int EXPECTED = (n == 0) ? EDGES_40 : (n == 2) ? EDGES_120 :
                              (n == 11) ? EDGES_125 : EDGES_80;
    timing_clock_monitor #(.EXPECTED(EXPECTED)) u_monitor (
      .clk_watched     (watched_clock[n]),
      .clk_eth         (clk_eth),
      .rst_eth         (rst_eth),
      .window_end      (window_end),
      .tolerance_shift (tolerance_shift),
      .qualify_windows (qualify_windows),
      .window_count    (window_count[n]),
      .present         (clock_present[n]),
      .qualified       (qualified[n])
    );
  end

  // Count window ends since the Ethernet reset. The monitor flags are valid from the
  // second one.
  logic [1:0] settled_windows;
  logic       monitors_valid;

  always_ff @(posedge clk_eth) begin
    if (rst_eth)
      settled_windows <= '0;
    else if (window_end && settled_windows != 2'd3)
      settled_windows <= settled_windows + 1'b1;
  end

  assign monitors_valid = settled_windows >= 2'd2;

  // Qualify the system clocks and the PLL lock, and count lock losses. These flags
  // are reset by the board reset only and hold while the monitors restart after an
  // Ethernet reset, so that an Ethernet reset alone never resets another domain. The
  // first window end after lock closes a partial window, so it does not count.
  reset_sync u_board_reset (.clk(clk_eth), .arst(board_reset), .rst(board_rst_eth));

  always_ff @(posedge clk_eth) begin
    if (board_rst_eth) begin
      system_ready <= 1'b0;
      lock_windows <= '0;
      link_ready   <= 1'b0;
      locked_last  <= 1'b0;
      unlock_count <= '0;
    end else begin
      locked_last <= locked_eth;
      if (locked_last && !locked_eth && unlock_count != 16'hFFFF)
        unlock_count <= unlock_count + 1'b1;

      if (!locked_eth)
        lock_windows <= '0;
      else if (window_end && lock_windows != 4'hF)
        lock_windows <= lock_windows + 1'b1;

      if (!locked_eth || (monitors_valid && !clock_present[0]))
        system_ready <= 1'b0;
      else if (monitors_valid && lock_windows > qualify_windows && qualified[0] && qualified[1])
        system_ready <= 1'b1;

      if (!system_ready || (monitors_valid && !clock_present[2]))
        link_ready <= 1'b0;
      else if (monitors_valid && qualified[2])
        link_ready <= 1'b1;

    end
  end

  // Host reset actions, one 64-cycle hold per domain. Bits 7:0 are the nodes, then
  // bunch, core, link and the Ethernet receive domain.
  localparam int ACTION_COUNT = 12;
  localparam int HOLD_CYCLES  = 64;

  logic                    action_strobe;
  logic [ACTION_COUNT-1:0] action_request;
  logic [ACTION_COUNT-1:0] hold;
  logic [ACTION_COUNT-1:0] hold_next;
  logic [5:0]              hold_count [ACTION_COUNT];
  logic [ACTION_COUNT-1:0] hold_running;

  // Keep a flag for a count that is not zero, so that neither the count enable nor
  // the node resets wait for a compare of the count
  always_comb
    for (int i = 0; i < ACTION_COUNT; i++)
      hold_next[i] = (action_strobe && action_request[i]) || hold_running[i];

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      hold         <= '0;
      hold_running <= '0;
      for (int i = 0; i < ACTION_COUNT; i++)
        hold_count[i] <= '0;
    end else begin
      hold <= hold_next;
      for (int i = 0; i < ACTION_COUNT; i++)
        if (action_strobe && action_request[i]) begin
          hold_count[i]   <= 6'(HOLD_CYCLES - 1);
          hold_running[i] <= 1'b1;
        end else if (hold_running[i]) begin
          hold_count[i]   <= hold_count[i] - 1'b1;
          hold_running[i] <= hold_count[i] != 6'd1;
        end
    end
  end

  assign eth_rx_hold = hold[11];

  // Assert the node resets with the board reset itself, because the Ethernet clock may
  // not run yet while the board reset also holds the Ethernet PLL. The output stays a
  // single register, because it is an asynchronous reset.
  logic [7:0] node_lost_next;

  always_comb
    for (int n = 0; n < 8; n++)
      if (monitors_valid && !clock_present[3 + n])
        node_lost_next[n] = 1'b1;
      else if (monitors_valid && qualified[3 + n])
        node_lost_next[n] = 1'b0;
      else
        node_lost_next[n] = node_lost[n];

  always_ff @(posedge clk_eth or posedge board_rst_eth) begin
    if (board_rst_eth) begin
      node_lost  <= '1;
      node_reset <= '1;
    end else begin
      node_lost  <= node_lost_next;
      node_reset <= node_lost_next | hold_next[7:0];
    end
  end

  assign node_arst = node_reset;

  // Domain resets

  // Lock loss resets at once through the PLL flag, and the Ethernet-domain
  // qualification holds the reset until the bunch clock has been stable.
  logic system_down;
  assign system_down = board_reset || !sys_pll_locked || !system_ready;

  // Bring each host hold into its domain's clock before it reaches the reset. The reset
  // then asserts just after a clock edge, so the bunch-to-core and core-to-link captures
  // never see a register half cleared, and a bunch reset alone leaves the core phase alone.
  logic hold_bunch;
  logic hold_core;
  logic hold_link;

  sync_bit u_hold_bunch (.clk(clk_bunch), .d(hold[8]),  .q(hold_bunch));
  sync_bit u_hold_core  (.clk(clk_core),  .d(hold[9]),  .q(hold_core));
  sync_bit u_hold_link  (.clk(clk_link),  .d(hold[10]), .q(hold_link));

  reset_sync u_bunch_reset (.clk(clk_bunch), .arst(system_down || hold_bunch), .rst(rst_bunch));
  reset_sync u_core_reset  (.clk(clk_core),  .arst(system_down || hold_core),  .rst(rst_core));
  reset_sync u_link_reset (
    .clk  (clk_link),
    .arst (system_down || !link_aligned || !link_ready || hold_link),
    .rst  (rst_link)
  );

  // Settings to the bunch domain, status back

  logic [23:0]  bunch_settings;
  logic         bunch_settings_valid;
  logic [76:0]  bunch_status;
  logic [76:0]  bunch_status_eth;
  logic         bunch_status_valid;

  cdc_bus #(.WIDTH(24)) u_settings (
    .src_clk   (clk_eth),
    .src_rst   (rst_eth),
    .src_data  ({accept_latency, bcn_offset}),
    .dst_clk   (clk_bunch),
    .dst_rst   (rst_bunch),
    .dst_data  (bunch_settings),
    .dst_valid (bunch_settings_valid)
  );

  // Bunch domain

  logic        accept_sample;
  logic        bcr_sample;
  logic        settings_ready;
  logic [11:0] applied_offset;
  logic [11:0] applied_latency;
  logic        bunch_tick;
  logic [11:0] bunch_bcn;
  logic [11:0] bunch_bcn_next;
  logic [15:0] bunch_orbit;
  logic        bunch_bcn_valid;
  logic        bunch_bcr;
  logic        bunch_accept;
  logic [11:0] bunch_accept_bcn;
  logic [1:0]  bunch_accept_orbit;
  logic [15:0] bcr_errors;
  logic [31:0] accept_count;

  // Sample the pads
  always_ff @(posedge clk_bunch) begin
    if (rst_bunch) begin
      accept_sample <= 1'b0;
      bcr_sample    <= 1'b0;
    end else begin
      accept_sample <= accept_in;
      bcr_sample    <= bcr_in;
    end
  end

  // Hold the settings once applied, so an Ethernet reset alone does not stop the
  // counter. Take them only once the Ethernet side marks its copy as valid.
  always_ff @(posedge clk_bunch) begin
    if (rst_bunch) begin
      settings_ready  <= 1'b0;
      applied_offset  <= '0;
      applied_latency <= '0;
    end else if (bunch_settings_valid) begin
      settings_ready  <= 1'b1;
      applied_offset  <= bunch_settings[11:0];
      applied_latency <= bunch_settings[23:12];
    end
  end

  // Count crossings and orbits
  assign bunch_bcn_next = (bunch_bcn == 12'(LAST_BCN)) ? 12'd0 : bunch_bcn + 1'b1;

  always_ff @(posedge clk_bunch) begin
    if (rst_bunch) begin
      bunch_tick      <= 1'b0;
      bunch_bcn       <= '0;
      bunch_orbit     <= '0;
      bunch_bcn_valid <= 1'b0;
      bunch_bcr       <= 1'b0;
      bcr_errors      <= '0;
    end else begin
      bunch_tick <= ~bunch_tick;
      bunch_bcr  <= 1'b0;

      if (settings_ready && bcr_sample) begin
        bunch_bcn       <= applied_offset;
        bunch_bcn_valid <= 1'b1;
        bunch_bcr       <= 1'b1;
        if (bunch_bcn_valid && bunch_bcn_next != applied_offset && bcr_errors != 16'hFFFF)
          bcr_errors <= bcr_errors + 1'b1;
      end else begin
        bunch_bcn <= bunch_bcn_next;
      end

      if (bunch_bcn == 12'(LAST_BCN))
        bunch_orbit <= bunch_orbit + 1'b1;
    end
  end

  // Name the accepted crossing
  always_ff @(posedge clk_bunch) begin
    if (rst_bunch) begin
      bunch_accept       <= 1'b0;
      bunch_accept_bcn   <= '0;
      bunch_accept_orbit <= '0;
      accept_count       <= '0;
    end else begin
      bunch_accept <= settings_ready && accept_sample;
      if (settings_ready && accept_sample) begin
        accept_count <= accept_count + 1'b1;
        if (bunch_bcn >= applied_latency) begin
          bunch_accept_bcn   <= bunch_bcn - applied_latency;
          bunch_accept_orbit <= bunch_orbit[1:0];
        end else begin
          bunch_accept_bcn   <= bunch_bcn + 12'(ORBIT_LENGTH) - applied_latency;
          bunch_accept_orbit <= bunch_orbit[1:0] - 1'b1;
        end
      end
    end
  end

  assign bunch_status = {accept_count, bcr_errors, bunch_orbit, bunch_bcn_valid, bunch_bcn};

  cdc_bus #(.WIDTH(77)) u_bunch_status (
    .src_clk   (clk_bunch),
    .src_rst   (rst_bunch),
    .src_data  (bunch_status),
    .dst_clk   (clk_eth),
    .dst_rst   (rst_eth),
    .dst_data  (bunch_status_eth),
    .dst_valid (bunch_status_valid)
  );

  // Core domain

  logic        tick_sample;
  logic        tick_last;
  logic        tick_edge;
  logic [1:0]  tick_primed;
  logic        phase_locked;
  logic [11:0] capture_bcn;
  logic [15:0] capture_orbit;
  logic        capture_valid;
  logic        capture_bcr;
  logic        capture_accept;
  logic [11:0] capture_accept_bcn;
  logic [1:0]  capture_accept_orbit;
  logic        bcr_since_reset;

  // Find the event phase from the bunch tick. Both clocks leave one PLL with coincident
  // rising edges, so the tick is taken on the falling core edge, half a core cycle from
  // every bunch edge, and then on the core edge between bunch edges. The tick is taken
  // only once both samples are real, because after a core reset alone the reset value
  // against a running tick would show an edge in the wrong phase.
  logic tick_fall;

  always_ff @(negedge clk_core)
    tick_fall <= bunch_tick;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      tick_sample <= 1'b0;
      tick_last   <= 1'b0;
      tick_primed <= '0;
    end else begin
      tick_sample <= tick_fall;
      tick_last   <= tick_sample;
      tick_primed <= {tick_primed[0], 1'b1};
    end
  end

  assign tick_edge = tick_primed[1] && tick_sample != tick_last;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_phase   <= 1'b0;
      phase_locked <= 1'b0;
    end else begin
      core_phase <= tick_edge ? 1'b0 : ~core_phase;
      if (tick_edge != core_phase)
        phase_locked <= 1'b0;
      else if (tick_edge)
        phase_locked <= 1'b1;
    end
  end

  // Capture the bunch registers at the end of phase 0, half a crossing after they change
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      capture_bcn          <= '0;
      capture_orbit        <= '0;
      capture_valid        <= 1'b0;
      capture_bcr          <= 1'b0;
      capture_accept       <= 1'b0;
      capture_accept_bcn   <= '0;
      capture_accept_orbit <= '0;
    end else if (!core_phase) begin
      capture_bcn          <= bunch_bcn;
      capture_orbit        <= bunch_orbit;
      capture_valid        <= bunch_bcn_valid;
      capture_bcr          <= bunch_bcr;
      capture_accept       <= bunch_accept;
      capture_accept_bcn   <= bunch_accept_bcn;
      capture_accept_orbit <= bunch_accept_orbit;
    end
  end

  // Present them from the start of the next phase 0. After a core reset the BCN counts
  // as valid only from the next BCR, as it does after a bunch reset.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_bcn          <= '0;
      core_orbit        <= '0;
      core_bcn_valid    <= 1'b0;
      core_bcr          <= 1'b0;
      core_accept       <= 1'b0;
      core_accept_bcn   <= '0;
      core_accept_orbit <= '0;
      bcr_since_reset   <= 1'b0;
    end else begin
      core_bcr    <= 1'b0;
      core_accept <= 1'b0;
      if (core_phase) begin
        if (capture_bcr && phase_locked)
          bcr_since_reset <= 1'b1;
        core_bcn          <= capture_bcn;
        core_orbit        <= capture_orbit;
        core_bcn_valid    <= capture_valid && phase_locked && (bcr_since_reset || capture_bcr);
        core_bcr          <= capture_bcr && phase_locked;
        core_accept       <= capture_accept && phase_locked;
        core_accept_bcn   <= capture_accept_bcn;
        core_accept_orbit <= capture_accept_orbit;
      end
    end
  end

  // Registers, unit 1

  localparam logic [11:0] REG_BCN_OFFSET      = 12'h000;
  localparam logic [11:0] REG_ACCEPT_LATENCY  = 12'h001;
  localparam logic [11:0] REG_QUALIFY_WINDOWS = 12'h002;
  localparam logic [11:0] REG_TOLERANCE_SHIFT = 12'h003;
  localparam logic [11:0] REG_DOMAIN_RESET    = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_CLOCK_PRESENT   = 12'h009;
  localparam logic [11:0] REG_UNLOCK_COUNT    = 12'h00A;
  localparam logic [11:0] REG_BUNCH_COUNTERS  = 12'h00B;
  localparam logic [11:0] REG_BCR_ERRORS      = 12'h00C;
  localparam logic [11:0] REG_ACCEPT_COUNT    = 12'h00D;

  typedef enum logic [3:0] {
    SELECT_BCN_OFFSET, SELECT_ACCEPT_LATENCY, SELECT_QUALIFY_WINDOWS, SELECT_TOLERANCE_SHIFT,
    SELECT_DOMAIN_RESET, SELECT_STATUS, SELECT_CLOCK_PRESENT, SELECT_UNLOCK_COUNT,
    SELECT_BUNCH_COUNTERS, SELECT_BCR_ERRORS, SELECT_ACCEPT_COUNT, SELECT_CLOCK_COUNT, SELECT_NONE
  } select_t;

  logic        request;
  logic        request_judged;
  logic        write_seen;
  logic        unit_seen;
  logic        page_seen;
  logic [4:0]  low_seen;
  logic        in_orbit_seen;
  logic        clean_seen;
  logic [11:0] data_seen;
  logic        bunch_valid_seen;
  logic [SELECT_NONE-1:0] select;
  select_t     select_next;
  logic        refuse;
  logic        clock_count_offset;
  logic        writable_next;
  logic [11:0] request_data;
  logic [15:0] count_value;
  logic        in_orbit;
  logic        action_clean;
  logic [3:0]  write_strobe;
  logic        answer;
  logic        answer_error;
  logic        refuse_in_reset;
  logic        foreign_q;
  logic        read_q;
  logic        unwritable_q;
  logic        bunch_read_q;
  logic        answer_in_reset;
  logic [31:0] read_value;

  // Decode the request from the registered terms of the first stage. The page is judged
  // apart and the low offset bits as bit patterns, so that no compare becomes a carry chain.
  assign in_orbit           = in_orbit_seen;
  assign action_clean       = clean_seen;
  // Clock counts at offsets 0x010 to 0x01B
  assign clock_count_offset = low_seen[4] && !(low_seen[3] && low_seen[2]);
  assign writable_next      = page_seen && ((low_seen[4:1] == '0 && in_orbit) ||
                                             low_seen == 5'(REG_QUALIFY_WINDOWS) ||
                                             low_seen == 5'(REG_TOLERANCE_SHIFT) ||
                                             (low_seen == 5'(REG_DOMAIN_RESET) && action_clean));

  // Judge the access and select the register straight from the offset bits too, because a
  // decode through the encoded select takes five LUTs
  localparam logic [31:0] KNOWN_OFFSETS  = 32'h0FFF_3F1F;
  localparam logic [31:0] BUNCH_OFFSETS  = 32'h0000_3800;
  localparam logic [5*SELECT_CLOCK_COUNT-1:0] SELECT_OFFSETS = {
    5'(REG_ACCEPT_COUNT), 5'(REG_BCR_ERRORS), 5'(REG_BUNCH_COUNTERS), 5'(REG_UNLOCK_COUNT),
    5'(REG_CLOCK_PRESENT), 5'(REG_STATUS), 5'(REG_DOMAIN_RESET), 5'(REG_TOLERANCE_SHIFT),
    5'(REG_QUALIFY_WINDOWS), 5'(REG_ACCEPT_LATENCY), 5'(REG_BCN_OFFSET)};

  always_comb begin
    case (low_seen)
      5'(REG_BCN_OFFSET):      select_next = SELECT_BCN_OFFSET;
      5'(REG_ACCEPT_LATENCY):  select_next = SELECT_ACCEPT_LATENCY;
      5'(REG_QUALIFY_WINDOWS): select_next = SELECT_QUALIFY_WINDOWS;
      5'(REG_TOLERANCE_SHIFT): select_next = SELECT_TOLERANCE_SHIFT;
      5'(REG_DOMAIN_RESET):    select_next = SELECT_DOMAIN_RESET;
      5'(REG_STATUS):          select_next = SELECT_STATUS;
      5'(REG_CLOCK_PRESENT):   select_next = SELECT_CLOCK_PRESENT;
      5'(REG_UNLOCK_COUNT):    select_next = SELECT_UNLOCK_COUNT;
      5'(REG_BUNCH_COUNTERS):  select_next = SELECT_BUNCH_COUNTERS;
      5'(REG_BCR_ERRORS):      select_next = SELECT_BCR_ERRORS;
      5'(REG_ACCEPT_COUNT):    select_next = SELECT_ACCEPT_COUNT;
      default:
        if (clock_count_offset)
          select_next = SELECT_CLOCK_COUNT;
        else
          select_next = SELECT_NONE;
    endcase
    if (!page_seen)
      select_next = SELECT_NONE;
  end

  // Register the bus and its first decode terms beside the unit. The reset action alone
  // is decoded straight from the bus, because its hold must rise at the edge after the
  // request. The valid flags are sampled at the same edge as the request.
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      request        <= 1'b0;
      action_strobe  <= 1'b0;
      action_request <= '0;
    end else begin
      request        <= reg_req;
      action_strobe  <= reg_req && reg_write && reg_addr[15:12] == 4'(UNIT_TIMING) &&
                        reg_addr[11:0] == REG_DOMAIN_RESET && reg_wdata[31:12] == '0;
      action_request <= reg_wdata[ACTION_COUNT-1:0];
    end
    write_seen        <= reg_write;
    unit_seen         <= reg_addr[15:12] == 4'(UNIT_TIMING);
    page_seen         <= reg_addr[11:5] == '0;
    low_seen          <= reg_addr[4:0];
    in_orbit_seen     <= reg_wdata < ORBIT_LENGTH;
    clean_seen        <= reg_wdata[31:12] == '0;
    data_seen         <= reg_wdata[11:0];
    bunch_valid_seen  <= bunch_status_valid;
  end

  // Judge the access a cycle later
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      request_judged  <= 1'b0;
      select          <= (SELECT_NONE)'(1) << SELECT_CLOCK_COUNT;
      request_data    <= '0;
      foreign_q       <= 1'b1;
      read_q          <= 1'b0;
      unwritable_q    <= 1'b0;
      bunch_read_q    <= 1'b0;
      write_strobe    <= '0;
      count_value     <= '0;
    end else begin
      request_judged  <= request && !action_strobe;
      request_data    <= data_seen;
      count_value     <= !(low_seen[3] && low_seen[2]) ? window_count[low_seen[3:0]] : '0;
      for (int i = 0; i < 4; i++)
        write_strobe[i] <= request && write_seen && unit_seen && page_seen && low_seen == 5'(i) &&
                           (in_orbit || i >= 2);
      for (int i = 0; i < SELECT_CLOCK_COUNT; i++)
        select[i] <= page_seen && low_seen == SELECT_OFFSETS[5*i +: 5];
      select[SELECT_CLOCK_COUNT] <= select_next >= SELECT_CLOCK_COUNT;
      foreign_q       <= !unit_seen || !page_seen || !KNOWN_OFFSETS[low_seen];
      read_q          <= !write_seen;
      unwritable_q    <= write_seen && !writable_next;
      bunch_read_q    <= page_seen && BUNCH_OFFSETS[low_seen] && !bunch_valid_seen;
    end
  end

  // Judge the access from registered terms, because the bus register can be placed far from
  // the decode
  assign refuse_in_reset = read_q && bunch_read_q;
  assign refuse          = foreign_q || unwritable_q || refuse_in_reset;

  // Answer a reset action once every requested reset is seen asserted. Wait 16 cycles
  // first, because the bunch hold takes up to three bunch cycles to reach its reset and a
  // reset still releasing from an earlier hold would otherwise count. The node resets
  // follow the hold at once and the receive reset one cycle later, without a clock.
  logic [2:0]  system_reset_seen;
  logic        action_waiting;
  logic [3:0]  action_wait;
  logic [2:0]  action_pending;
  logic        action_missing;
  logic        action_done;

  sync_bit #(.WIDTH(3)) u_reset_seen (
    .clk (clk_eth),
    .d   ({rst_link, rst_core, rst_bunch}),
    .q   (system_reset_seen)
  );

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      action_waiting <= 1'b0;
      action_wait    <= '0;
      action_pending <= '0;
      action_missing <= 1'b0;
      action_done    <= 1'b0;
    end else begin
      action_done    <= 1'b0;
      action_missing <= (action_pending & ~system_reset_seen) != '0;
      if (action_strobe) begin
        action_waiting <= 1'b1;
        action_wait    <= '1;
        action_pending <= action_request[10:8];
      end else if (action_waiting) begin
        if (action_wait != '0) begin
          action_wait <= action_wait - 1'b1;
        end else if (!action_missing) begin
          action_waiting <= 1'b0;
          action_done    <= 1'b1;
        end
      end
    end
  end

  // Write the settings and judge the access
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      answer          <= 1'b0;
      answer_error    <= 1'b0;
      answer_in_reset <= 1'b0;
    end else begin
      answer       <= request_judged || action_done;
      answer_error <= refuse && !action_done;
      answer_in_reset <= refuse_in_reset;
    end
  end

  // Keep the master copies of the settings through an Ethernet reset. Only the board reset
  // returns them to their defaults, because the bunch domain may be in reset as well and
  // then holds no copy to take back. No write strobe is raised while rst_eth is high.
  always_ff @(posedge clk_eth) begin
    if (board_rst_eth) begin
      bcn_offset      <= '0;
      accept_latency  <= 12'd160;
      qualify_windows <= 4'd2;
      tolerance_shift <= 4'd6;
    end else if (!rst_eth) begin
      if (write_strobe[0]) bcn_offset      <= request_data;
      if (write_strobe[1]) accept_latency  <= request_data;
      if (write_strobe[2]) qualify_windows <= request_data[3:0];
      if (write_strobe[3]) tolerance_shift <= request_data[3:0];
    end
  end

  // Select the read value from a one-hot select, which keeps the multiplexer to an
  // AND-OR of registered terms
  logic [31:0] status_value;

  assign status_value = {27'd0, bunch_status_valid && bunch_status_eth[12], system_ready, aligned_eth,
                         locked_eth, 1'b1};

  always_ff @(posedge clk_eth)
    read_value <= ({32{select[SELECT_BCN_OFFSET]}}      & {20'd0, bcn_offset}) |
                  ({32{select[SELECT_ACCEPT_LATENCY]}}  & {20'd0, accept_latency}) |
                  ({32{select[SELECT_QUALIFY_WINDOWS]}} & {28'd0, qualify_windows}) |
                  ({32{select[SELECT_TOLERANCE_SHIFT]}} & {28'd0, tolerance_shift}) |
                  ({32{select[SELECT_DOMAIN_RESET]}}    & {20'd0, hold}) |
                  ({32{select[SELECT_STATUS]}}          & status_value) |
                  ({32{select[SELECT_CLOCK_PRESENT]}}   & {4'd0, qualified, 4'd0, clock_present}) |
                  ({32{select[SELECT_UNLOCK_COUNT]}}    & {16'd0, unlock_count}) |
                  ({32{select[SELECT_BUNCH_COUNTERS]}}  & {bunch_status_eth[28:13], 4'd0, bunch_status_eth[11:0]}) |
                  ({32{select[SELECT_BCR_ERRORS]}}      & {16'd0, bunch_status_eth[44:29]}) |
                  ({32{select[SELECT_ACCEPT_COUNT]}}    & bunch_status_eth[76:45]) |
                  ({32{select[SELECT_CLOCK_COUNT]}}     & {16'd0, count_value});

  // Answer
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= answer;
      reg_error <= answer && answer_error;

      // Status code with an error: 1 unit in reset, 2 refused
      if (answer && answer_error)
        reg_rdata <= answer_in_reset ? 32'd1 : 32'd2;
      else
        reg_rdata <= read_value;
    end
  end

endmodule
