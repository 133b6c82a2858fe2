`timescale 1ps/1ps
// Behavioural model of the ECP5 PLL, frequency and static phase only.
module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  parameter CLKI_DIV         = 1;
  parameter CLKFB_DIV        = 1;
  parameter CLKOP_DIV        = 8;
  parameter CLKOS_DIV        = 8;
  parameter CLKOS2_DIV       = 8;
  parameter CLKOS3_DIV       = 8;
  parameter CLKOP_ENABLE     = "ENABLED";
  parameter CLKOS_ENABLE     = "DISABLED";
  parameter CLKOS2_ENABLE    = "DISABLED";
  parameter CLKOS3_ENABLE    = "DISABLED";
  parameter CLKOP_CPHASE     = 0;
  parameter CLKOS_CPHASE     = 0;
  parameter CLKOS2_CPHASE    = 0;
  parameter CLKOS3_CPHASE    = 0;
  parameter CLKOP_FPHASE     = 0;
  parameter CLKOS_FPHASE     = 0;
  parameter CLKOS2_FPHASE    = 0;
  parameter CLKOS3_FPHASE    = 0;
  parameter FEEDBK_PATH      = "CLKOP";
  parameter CLKOP_TRIM_POL   = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL   = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA  = "DIVA";
  parameter OUTDIVIDER_MUXB  = "DIVB";
  parameter OUTDIVIDER_MUXC  = "DIVC";
  parameter OUTDIVIDER_MUXD  = "DIVD";
  parameter PLL_LOCK_MODE    = 0;
  parameter PLL_LOCK_DELAY   = 200;
  parameter STDBY_ENABLE     = "DISABLED";
  parameter REFIN_RESET      = "DISABLED";
  parameter SYNC_ENABLE      = "DISABLED";
  parameter INT_LOCK_STICKY  = "ENABLED";
  parameter DPHASE_SOURCE    = "DISABLED";
  parameter PLLRST_ENA       = "DISABLED";
  parameter INTFB_WAKE       = "DISABLED";

  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;
  assign INTLOCK  = LOCK;

`ifdef SYNTHESIS
  always @* {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = {{4{CLKI}}, 1'b1};
`else
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */
  /* verilator lint_off SYNCASYNCNET */
  // The feedback divider is taken to divide CLKOP (FEEDBK_PATH "CLKOP" or
  // "INT_OP"), so fOP = fIN * CLKFB_DIV / CLKI_DIV and fVCO = fOP * CLKOP_DIV.
  // CLKFB, dynamic phase and standby are ignored. An output is shifted by
  // (CPHASE - DIV + 1 + FPHASE / 8) VCO periods. LOCK rises after
  // LOCK_CYCLES input periods of stable frequency (assumed figure).
  localparam integer LOCK_CYCLES = 64;

  real    input_period;
  real    last_input_edge;
  real    vco_period;
  real    start;
  integer stable_edges;
  reg     running;

  initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = 5'b0;
    input_period    = 0.0;
    last_input_edge = -1.0;
    stable_edges    = 0;
    running         = 1'b0;
  end

  // INPUT FREQUENCY AND LOCK
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable_edges = 0;
      running = 1'b0;
      LOCK = 1'b0;
      last_input_edge = -1.0;
    end else begin
      if (last_input_edge >= 0.0) begin
        if (input_period > 0.0 && ($realtime - last_input_edge - input_period) < 1.0
            && (input_period - ($realtime - last_input_edge)) < 1.0)
          stable_edges = stable_edges + 1;
        else
          stable_edges = 0;
        input_period = $realtime - last_input_edge;
      end
      last_input_edge = $realtime;
      if (stable_edges == 4 && !running) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
        start = $realtime;
        running = 1'b1;
      end
      if (stable_edges >= LOCK_CYCLES) LOCK = 1'b1;
    end
  end

  // OUTPUTS
  task automatic run_output(input integer which, input integer divide,
                            input integer cphase, input integer fphase);
    real next_edge;
    reg  level;
    begin
      next_edge = start + (cphase - divide + 1 + fphase / 8.0) * vco_period;
      if (next_edge < $realtime) next_edge = next_edge + divide * vco_period;
      level = 1'b0;
      while (running) begin
        #(next_edge - $realtime);
        level = ~level;
        case (which)
          0: CLKOP  = level & running;
          1: CLKOS  = level & running;
          2: CLKOS2 = level & running;
          default: CLKOS3 = level & running;
        endcase
        next_edge = next_edge + divide * vco_period / 2.0;
      end
    end
  endtask

  always @(posedge running) if (CLKOP_ENABLE == "ENABLED") run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
  always @(posedge running) if (CLKOS_ENABLE == "ENABLED") run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
  always @(posedge running) if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
  always @(posedge running) if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
`endif
endmodule
