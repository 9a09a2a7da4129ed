// Behavioral model of the ECP5 general-purpose PLL, locking its feedback input to the reference.
`timescale 1ps/1ps
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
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
  output reg CLKOP = 1'b0,
  output reg CLKOS = 1'b0,
  output reg CLKOS2 = 1'b0,
  output reg CLKOS3 = 1'b0,
  output reg LOCK = 1'b0,
  output     INTLOCK,
  output     REFCLK,
  output     CLKINTFB
);

  // The VCO is rebuilt from the reference on every window of CLKI_DIV reference periods, so the
  // outputs never drift against it. Phases are kept in sixteenths of a VCO period and taken
  // relative to CLKOP. Lock takes 64 aligned windows (plusarg pll_lock_windows), far less than silicon.

  integer lock_windows = 64;
  initial
    if ($value$plusargs("pll_lock_windows=%d", lock_windows)) ;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  localparam integer FB_TICKS_INITIAL =
    FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS"  ? CLKOS_DIV  :
    FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2" ? CLKOS2_DIV :
    FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3" ? CLKOS3_DIV : CLKOP_DIV;

  // REFERENCE WINDOWS
  event      window;
  realtime   last_ref = 0.0;
  realtime   window_start = 0.0;
  realtime   span = 0.0;
  real       ref_period = 0.0;
  integer    ref_count = 0;
  integer    good_windows = 0;
  integer    fb_ticks = FB_TICKS_INITIAL;     // VCO periods per feedback period
  longint    vco_base = 0;                   // VCO periods before this window, sixteenths
  longint    slip = 0;                       // phase added to every output, sixteenths
  reg        running = 1'b0;
  reg [3:0]  fresh = 4'b1111;                // outputs that restart from the window phase

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      running      <= 1'b0;
      LOCK         <= 1'b0;
      {CLKOP, CLKOS, CLKOS2, CLKOS3} <= 4'b0000;
      fresh        = 4'b1111;
      ref_count    = 0;
      good_windows = 0;
      last_ref     = 0.0;
    end else begin
      if (last_ref > 0.0)
        ref_period = $realtime - last_ref;
      last_ref  = $realtime;
      ref_count = ref_count + 1;
      if (ref_count >= 2 * CLKI_DIV + 1 && (ref_count - 1) % CLKI_DIV == 0) begin
        span         = $realtime - window_start;
        window_start = $realtime;
        running      <= 1'b1;
        -> window;
      end else if (ref_count == 1)
        window_start = $realtime;
    end

  // Reference loss stops the VCO in this model, which is harsher than the free-running silicon.
  always begin
    #(ref_period > 0.0 ? ref_period : 1000.0);
    if (LOCK && ref_period > 0.0 && $realtime - last_ref > 1.5 * ref_period) begin
      LOCK         <= 1'b0;
      running      <= 1'b0;
      fresh        = 4'b1111;
      good_windows = 0;
      ref_count    = 0;
      last_ref     = 0.0;
    end
  end

  // FEEDBACK PHASE
  realtime fb_rise = 0.0;
  realtime fb_previous = 0.0;
  always @(posedge CLKFB) begin
    fb_previous = fb_rise;
    fb_rise     = $realtime;
  end

  // OUTPUT DIVIDERS
  // Each output continues from its own next edge, so a slip delays the edges and never drops one.
  longint next_edge [4];

  task automatic run_output(input integer div, input integer cphase, input integer fphase, input integer which,
                            input longint base, input real tick, input integer ticks_in_window, input realtime start);
    longint position, half, h;
    realtime due;
    half = 8 * div;
    position = 16 * (cphase - CLKOP_CPHASE) + 2 * (fphase - CLKOP_FPHASE) + slip;
    if (!fresh[which])
      h = next_edge[which];
    else if (base > position)
      h = (base - position + half - 1) / half;
    else
      h = -((position - base) / half);
    fresh[which] = 1'b0;
    for (; position + h * half < base + 16 * ticks_in_window; h = h + 1) begin
      due = start + (position + h * half - base) * tick / 16.0;
      if (due > $realtime)
        #(due - $realtime);
      if (running && !RST)
        case (which)
          0: CLKOP  = (h % 2 == 0);
          1: CLKOS  = (h % 2 == 0);
          2: CLKOS2 = (h % 2 == 0);
          3: CLKOS3 = (h % 2 == 0);
        endcase
    end
    next_edge[which] = h;
  endtask

  integer ticks;
  real    tick;
  realtime start;
  longint base;

  always @(window) begin
    ticks = CLKFB_DIV * fb_ticks;
    tick  = span / ticks;
    start = window_start;
    base  = vco_base;
    vco_base = vco_base + 16 * ticks;
    fork
      if (CLKOP_ENABLE == "ENABLED")  run_output(CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  0, base, tick, ticks, start);
      if (CLKOS_ENABLE == "ENABLED")  run_output(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  1, base, tick, ticks, start);
      if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2, base, tick, ticks, start);
      if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3, base, tick, ticks, start);
    join_none
  end

  // LOOP
  // At each window the last feedback edge must sit on the window start. A user clock that is a
  // divided output first corrects the feedback ratio, then whole VCO periods are slipped to align.
  real fb_period, error;
  integer measured;
  integer settle = 0;

  always @(window) begin
    #1;
    fb_period = fb_rise - fb_previous;
    if (settle > 0)
      settle = settle - 1;
    else if (fb_rise > 0.0 && fb_previous > 0.0 && span > 0.0) begin
      measured = $rtoi(fb_period * CLKFB_DIV * fb_ticks / span + 0.5);
      error    = window_start - fb_rise;
      if (measured != fb_ticks && measured > 0) begin
        fb_ticks     = measured;
        settle       = 2;
        good_windows = 0;
        LOCK         <= 1'b0;
      end else if (error > 2.0 && fb_period - error > 2.0) begin
        slip         = slip + $rtoi(16.0 * error * CLKFB_DIV * fb_ticks / span + 0.5);
        settle       = 2;
        good_windows = 0;
        LOCK         <= 1'b0;
      end else if (good_windows < lock_windows)
        good_windows = good_windows + 1;
      else
        LOCK <= 1'b1;
    end
  end

endmodule
