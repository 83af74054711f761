// Clock generation and link clock alignment

module clock_gen (
  input  logic       bunch_clk,
  input  logic       eth_osc,
  input  logic       board_reset,

  output logic       clk_bunch,
  output logic       clk_core,
  output logic       eclk,
  output logic       clk_link,
  output logic       clk_eth,
  output logic       clk_eth_tx90,

  output logic       sys_pll_locked,
  output logic       eth_pll_locked,
  output logic       link_aligned,
  output logic [1:0] link_phase
);

  localparam logic [5:0] SETTLE_LAST = 6'd63;
  localparam logic [3:0] GOOD_LAST = 4'd15;
  localparam logic [1:0] BAD_LAST = 2'd2;
  localparam int RESTART_BITS = 21;

  logic eclk_source;
  logic eclk_bridged;
  logic bunch_source;
  logic core_source;
  logic link_source;
  logic eth_source;
  logic eth_tx90_source;
  logic bunch_clock;
  logic core_clock;
  logic link_clock;
  logic eth_clock;
  logic eth_tx90_clock;
  logic sys_lock;
  logic eth_lock;
  logic sys_pll_reset;
  logic align_word;

  // Leave the unused PLL outputs open
  /* verilator lint_off PINCONNECTEMPTY */

  // System PLL, 480 MHz VCO
  (* FREQUENCY_PIN_CLKI = "40" *)
  (* FREQUENCY_PIN_CLKOP = "240" *)
  (* FREQUENCY_PIN_CLKOS = "80" *)
  (* FREQUENCY_PIN_CLKOS2 = "40" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (6),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (5),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (12),
    .CLKOS2_CPHASE   (11),
    .CLKOS2_FPHASE   (0)
  ) sys_pll (
    .CLKI         (bunch_clk),
    .CLKFB        (eclk_source),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (sys_pll_reset),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (eclk_source),
    .CLKOS        (core_source),
    .CLKOS2       (bunch_source),
    .CLKOS3       (),
    .LOCK         (sys_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Ethernet PLL, 625 MHz VCO. CLKOS is 1.25 VCO cycles (90 degrees) late.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (4),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (5),
    .CLKOS_CPHASE    (5),
    .CLKOS_FPHASE    (2)
  ) eth_pll (
    .CLKI         (eth_osc),
    .CLKFB        (eth_source),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (board_reset),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (eth_source),
    .CLKOS        (eth_tx90_source),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (eth_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Drive the edge clocks of banks 2 and 3 from one synchronizer behind the
  // bridge. A second ECLKSYNCB behind the bridge has no site of its own, and
  // one edge clock for both banks keeps every lane in the same phase.
  ECLKBRIDGECS eclk_bridge (
    .CLK0   (eclk_source),
    .CLK1   (eclk_source),
    .SEL    (1'b0),
    .ECSOUT (eclk_bridged)
  );

  ECLKSYNCB eclk_sync (
    .ECLKI (eclk_bridged),
    .STOP  (1'b0),
    .ECLKO (eclk)
  );

  // Link clock, slipped by ALIGNWD
  logic divider_reset;

  CLKDIVF #(
    .DIV ("2.0")
  ) link_divider (
    .CLKI    (eclk),
    .RST     (divider_reset),
    .ALIGNWD (align_word),
    .CDIVX   (link_source)
  );

  // Global buffers of the fabric clocks
  DCCA bunch_buffer    (.CLKI(bunch_source),    .CE(1'b1), .CLKO(bunch_clock));
  DCCA core_buffer     (.CLKI(core_source),     .CE(1'b1), .CLKO(core_clock));
  DCCA link_buffer     (.CLKI(link_source),     .CE(1'b1), .CLKO(link_clock));
  DCCA eth_buffer      (.CLKI(eth_source),      .CE(1'b1), .CLKO(eth_clock));
  DCCA eth_tx90_buffer (.CLKI(eth_tx90_source), .CE(1'b1), .CLKO(eth_tx90_clock));

  assign clk_bunch = bunch_clock;
  assign clk_core = core_clock;
  assign clk_link = link_clock;
  assign clk_eth = eth_clock;
  assign clk_eth_tx90 = eth_tx90_clock;
  assign sys_pll_locked = sys_lock;
  assign eth_pll_locked = eth_lock;

  // Reset each local domain while its PLL is unlocked. The link side is held
  // from the core side instead, because the divider stops while the core is
  // in reset and a reset without clock edges would never take effect.
  logic rst_bunch_local;
  logic rst_core_local;
  logic rst_link_local;
  logic rst_eth_local;
  logic link_hold;

  reset_sync bunch_reset (.clk(bunch_clock), .arst(~sys_lock), .rst(rst_bunch_local));
  reset_sync core_reset  (.clk(core_clock),  .arst(~sys_lock), .rst(rst_core_local));
  reset_sync link_reset  (.clk(link_clock),  .arst(link_hold), .rst(rst_link_local));
  reset_sync eth_reset   (.clk(eth_clock),   .arst(~eth_lock), .rst(rst_eth_local));

  // Toggle once per crossing and once per link cycle
  logic bunch_toggle;
  logic link_toggle;

  always_ff @(posedge bunch_clock) begin
    if (rst_bunch_local)
      bunch_toggle <= 1'b0;
    else
      bunch_toggle <= ~bunch_toggle;
  end

  always_ff @(posedge link_clock) begin
    if (rst_link_local)
      link_toggle <= 1'b0;
    else
      link_toggle <= ~link_toggle;
  end

  // Sample both toggles with the core clock. These are single-flop transfers
  // between outputs of one PLL. A rare late sample only delays the verdict,
  // because alignment needs many equal verdicts in a row. The bunch toggle is
  // taken on the falling core edge first, because every rising core edge
  // coincides with a bunch edge and a sample there would rest on the skew of
  // the two clock networks.
  logic bunch_fall;
  logic bunch_seen;
  logic bunch_seen_last;
  logic link_seen;
  logic link_seen_last;
  logic core_mid;
  logic in_phase;

  always_ff @(negedge core_clock)
    bunch_fall <= bunch_toggle;

  // Pass the link toggle through two LUTs before its sample. The aligned link edge
  // coincides with a rising core edge, so the earliest arrival must clear the hold time and
  // the skew of the two clock networks, which an adjacent placement alone does not. The
  // crossing mark below takes the same delay.
  logic link_delay;
  logic link_toggle_late;

  (* keep *) LUT4 #(.INIT(16'hAAAA)) link_delay_first (
    .A(link_toggle), .B(1'b0), .C(1'b0), .D(1'b0), .Z(link_delay)
  );

  (* keep *) LUT4 #(.INIT(16'hAAAA)) link_delay_second (
    .A(link_delay), .B(1'b0), .C(1'b0), .D(1'b0), .Z(link_toggle_late)
  );

  always_ff @(posedge core_clock) begin
    bunch_seen      <= bunch_fall;
    bunch_seen_last <= bunch_seen;
    link_seen       <= link_toggle_late;
    link_seen_last  <= link_seen;
  end

  // The bunch toggle reaches the core at the mid-crossing edge. With link
  // edges on even edge-clock edges both core edges of the crossing see the
  // same link toggle value, and with odd edges they see different values.
  assign core_mid = bunch_seen ^ bunch_seen_last;
  assign in_phase = link_seen == link_seen_last;

  // Slip the divider until the phase holds
  typedef enum logic [1:0] {
    SETTLE,
    MEASURE,
    SLIP,
    ALIGNED
  } align_state_t;

  align_state_t align_state;
  logic [5:0] settle_count;
  logic [3:0] good_count;
  logic [1:0] bad_count;

  always_ff @(posedge core_clock) begin
    if (rst_core_local) begin
      align_state <= SETTLE;
      settle_count <= '0;
      good_count <= '0;
      bad_count <= '0;
      align_word <= 1'b0;
      divider_reset <= 1'b1;
      link_hold <= 1'b1;
    end else begin
      align_word <= 1'b0;
      divider_reset <= 1'b0;
      link_hold <= align_state == SETTLE && !settle_count[5];
      case (align_state)
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == SETTLE_LAST) begin
            good_count <= '0;
            bad_count <= '0;
            align_state <= MEASURE;
          end
        end
        MEASURE, ALIGNED: begin
          if (core_mid) begin
            if (in_phase) begin
              bad_count <= '0;
              if (good_count == GOOD_LAST)
                align_state <= ALIGNED;
              else
                good_count <= good_count + 1'b1;
            end else begin
              good_count <= '0;
              bad_count <= bad_count + 1'b1;
              if (bad_count == BAD_LAST)
                align_state <= SLIP;
            end
          end
        end
        SLIP: begin
          align_word <= 1'b1;
          settle_count <= '0;
          align_state <= SETTLE;
        end
        default: align_state <= SETTLE;
      endcase
    end
  end

  // Clear the flag with the lock loss itself, because the core clock stops with the
  // PLL and a synchronous clear would wait for its return
  logic measuring;

  assign measuring = (align_state == MEASURE || align_state == ALIGNED) && core_mid;

  always_ff @(posedge core_clock or posedge rst_core_local) begin
    if (rst_core_local)
      link_aligned <= 1'b0;
    else if (measuring && in_phase && good_count == GOOD_LAST)
      link_aligned <= 1'b1;
    else if (measuring && !in_phase && bad_count == BAD_LAST)
      link_aligned <= 1'b0;
  end

  // Count link phases from the crossing mark. The core flop bunch_seen moves
  // at the mid-crossing edge, which lies between two link edges.
  logic mark_seen;
  logic mark_seen_last;
  logic mark_delay;
  logic bunch_seen_late;

  (* keep *) LUT4 #(.INIT(16'hAAAA)) mark_delay_first (
    .A(bunch_seen), .B(1'b0), .C(1'b0), .D(1'b0), .Z(mark_delay)
  );

  (* keep *) LUT4 #(.INIT(16'hAAAA)) mark_delay_second (
    .A(mark_delay), .B(1'b0), .C(1'b0), .D(1'b0), .Z(bunch_seen_late)
  );

  always_ff @(posedge link_clock) begin
    mark_seen <= bunch_seen_late;
    mark_seen_last <= mark_seen;
    if (rst_link_local)
      link_phase <= 2'd0;
    else if ((mark_seen ^ mark_seen_last) || link_phase == 2'd2)
      link_phase <= 2'd0;
    else
      link_phase <= link_phase + 2'd1;
  end

  // Restart the system PLL after 16.8 ms without lock, longer than the data-sheet lock time
  logic sys_locked_eth;
  logic [RESTART_BITS-1:0] unlocked_count;
  logic restart;

  sync_bit lock_sync (.clk(eth_clock), .d(sys_lock), .q(sys_locked_eth));

  always_ff @(posedge eth_clock) begin
    if (rst_eth_local || sys_locked_eth) begin
      unlocked_count <= '0;
      restart <= 1'b0;
    end else begin
      unlocked_count <= unlocked_count + 1'b1;
      restart <= &unlocked_count[RESTART_BITS-1:4];
    end
  end

  assign sys_pll_reset = board_reset | restart;

endmodule
