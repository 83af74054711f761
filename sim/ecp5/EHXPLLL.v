`timescale 1ns / 1ps

// ECP5 EHXPLLL model
module EHXPLLL (
    input      CLKI,
    input      CLKFB,
    input      PHASESEL1,
    input      PHASESEL0,
    input      PHASEDIR,
    input      PHASESTEP,
    input      PHASELOADREG,
    input      STDBY,
    input      PLLWAKESYNC,
    input      RST,
    input      ENCLKOP,
    input      ENCLKOS,
    input      ENCLKOS2,
    input      ENCLKOS3,
    output     CLKOP,
    output     CLKOS,
    output     CLKOS2,
    output     CLKOS3,
    output     LOCK,
    output     INTLOCK,
    output     REFCLK,
    output     CLKINTFB
);
    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";
    parameter integer LOCK_CYCLES = 100;
    parameter real LOCK_TOLERANCE = 0.001;

    // feedback divider
    localparam integer FB_INDEX =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
    localparam integer FB_DIV = FB_INDEX == 1 ? CLKOS_DIV : FB_INDEX == 2 ? CLKOS2_DIV :
                                FB_INDEX == 3 ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer STEPS = 8 * CLKFB_DIV * FB_DIV;

    // Output phases in eighths of a VCO cycle. A CPHASE of DIV-1 is phase zero in
    // the silicon, so the model subtracts DIV-1 before applying it.
    localparam integer PHASE_OP  = (CLKOP_CPHASE  - (CLKOP_DIV  - 1)) * 8 + CLKOP_FPHASE;
    localparam integer PHASE_OS  = (CLKOS_CPHASE  - (CLKOS_DIV  - 1)) * 8 + CLKOS_FPHASE;
    localparam integer PHASE_OS2 = (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) * 8 + CLKOS2_FPHASE;
    localparam integer PHASE_OS3 = (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) * 8 + CLKOS3_FPHASE;
    localparam integer PHASE_FB = FB_INDEX == 1 ? PHASE_OS : FB_INDEX == 2 ? PHASE_OS2 :
                                  FB_INDEX == 3 ? PHASE_OS3 : PHASE_OP;

    integer divide [0:3];
    integer offset [0:3];
    reg     enable [0:3];
    reg     clock_out [0:3];
    reg     lock_reg = 1'b0;

    integer    input_count = 0;
    integer    stable_count = 0;
    real       last_edge = 0.0;
    real       period = 0.0;
    real       anchor = 0.0;
    reg        have_edge = 1'b0;
    reg        running = 1'b0;
    integer    epoch = 0;
    integer    seen_epoch = 0;
    longint    period_index = 0;
    integer    k;

    // Lock no earlier than lock_ns after the reference became stable. The default
    // of 0 leaves LOCK_CYCLES alone in force.
    real       lock_ns = 0.0;
    real       stable_since = 0.0;

    initial
        if ($value$plusargs("pll_lock_ns=%f", lock_ns))
            $display("EHXPLLL %m: lock time %0.0f ns", lock_ns);

    initial begin
        divide[0] = CLKOP_DIV;
        divide[1] = CLKOS_DIV;
        divide[2] = CLKOS2_DIV;
        divide[3] = CLKOS3_DIV;
        offset[0] = PHASE_OP - PHASE_FB;
        offset[1] = PHASE_OS - PHASE_FB;
        offset[2] = PHASE_OS2 - PHASE_FB;
        offset[3] = PHASE_OS3 - PHASE_FB;
        enable[0] = CLKOP_ENABLE == "ENABLED";
        enable[1] = CLKOS_ENABLE == "ENABLED";
        enable[2] = CLKOS2_ENABLE == "ENABLED";
        enable[3] = CLKOS3_ENABLE == "ENABLED";
        for (k = 0; k < 4; k = k + 1)
            clock_out[k] = 1'b0;
        if (DPHASE_SOURCE == "ENABLED")
            $display("EHXPLLL %m: dynamic phase steps are not modelled");
    end

    // position of output k within its own period, in eighths
    function integer phase_of(input longint position, input integer index, input integer base);
        longint value;
        begin
            value = (position - longint'(offset[index])) % longint'(base);
            if (value < 0)
                value = value + longint'(base);
            phase_of = int'(value);
        end
    endfunction

    // stop every output
    task halt;
        begin
            running = 1'b0;
            have_edge = 1'b0;
            stable_count = 0;
            lock_reg = 1'b0;
            for (k = 0; k < 4; k = k + 1)
                clock_out[k] = 1'b0;
        end
    endtask

    // measure the reference period and anchor the VCO to its edge
    always @(posedge CLKI or posedge RST)
        if (RST) begin
            halt;
            input_count = 0;
        end else begin
            input_count = input_count + 1;
            if (input_count >= CLKI_DIV) begin
                input_count = 0;
                if (have_edge) begin
                    if (period > 0.0 && ($realtime - last_edge > period * (1.0 + LOCK_TOLERANCE) ||
                                         $realtime - last_edge < period * (1.0 - LOCK_TOLERANCE))) begin
                        stable_count = 0;
                        lock_reg = 1'b0;
                    end else if (stable_count < LOCK_CYCLES) begin
                        if (stable_count == 0)
                            stable_since = $realtime;
                        stable_count = stable_count + 1;
                    end else if ($realtime - stable_since >= lock_ns) begin
                        lock_reg = 1'b1;
                    end
                    period = $realtime - last_edge;
                    if (!running)
                        period_index = 0;
                    else
                        period_index = period_index + 1;
                    anchor = $realtime;
                    running = 1'b1;
                    epoch = epoch + 1;
                end
                have_edge = 1'b1;
                last_edge = $realtime;
            end
        end

    // Stop when the reference stops. Polling at half the period keeps the model
    // free of a long-lived timer that a stopped input could not cancel.
    initial forever begin
        if (running) begin
            #(period * 0.5);
            if (running && $realtime - last_edge > period * 1.5)
                halt;
        end else begin
            @(posedge running);
        end
    end

    // generate one reference period of output edges
    integer    step;
    integer    next_step;
    integer    until_edge;
    longint    position;
    real       wait_time;

    initial forever begin
        wait (epoch != seen_epoch);
        seen_epoch = epoch;
        step = 0;
        while (running && seen_epoch == epoch && step < STEPS) begin
            position = period_index * STEPS + step;
            for (k = 0; k < 4; k = k + 1)
                clock_out[k] = enable[k] && phase_of(position, k, 8 * divide[k]) < 4 * divide[k];
            next_step = STEPS;
            for (k = 0; k < 4; k = k + 1) begin
                until_edge = 4 * divide[k] - phase_of(position, k, 4 * divide[k]);
                if (step + until_edge < next_step)
                    next_step = step + until_edge;
            end
            step = next_step;
            if (step < STEPS) begin
                wait_time = anchor + step * period / STEPS - $realtime;
                #(wait_time > 0.0 ? wait_time : 0.0);
            end
        end
    end

    assign CLKOP = clock_out[0];
    assign CLKOS = clock_out[1];
    assign CLKOS2 = clock_out[2];
    assign CLKOS3 = clock_out[3];
    assign LOCK = lock_reg;
    assign INTLOCK = lock_reg;
    assign REFCLK = CLKI;
    assign CLKINTFB = clock_out[FB_INDEX];
endmodule
