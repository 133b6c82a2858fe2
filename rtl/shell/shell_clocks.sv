// PLLs and global buffers of the shell.
module shell_clocks (
  input  logic ref_clk,                  // 25 MHz, assumed board oscillator
  output logic eng_clk,                  // 75 MHz
  output logic sram_clk,                 // 125 MHz
  output logic read_clk,                 // 125 MHz, 257 degrees behind sram_clk
  output logic reg_clk,                  // 50 MHz
  output logic core_locked,
  output logic front_tx_clk,             // 240 MHz, to the front ECLKSYNCB
  output logic front_locked,
  output logic back_tx_clk,              // 240 MHz, to the back-end ECLKSYNCB
  output logic back_locked
);
  logic eng_pll, sram_pll, read_pll, reg_pll;

  // CORE PLL
  // VCO 750 MHz from the assumed 25 MHz reference. The read clock lags the
  // SRAM clock by 4.25 VCO periods (5.7 ns), the phase of the SRAM budget,
  // which rests on assumed board and part figures.
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (3),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (10),
    .CLKOP_CPHASE    (9),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (5),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (6),
    .CLKOS2_CPHASE   (9),
    .CLKOS2_FPHASE   (2),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (15),
    .CLKOS3_CPHASE   (14),
    .CLKOS3_FPHASE   (0)
  ) core_pll (
    .CLKI         (ref_clk),
    .CLKFB        (eng_pll),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (eng_pll),
    .CLKOS        (sram_pll),
    .CLKOS2       (read_pll),
    .CLKOS3       (reg_pll),
    .LOCK         (core_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // GLOBAL BUFFERS
  // Instantiated here because the flow runs without global promotion.
  DCCA eng_buffer  (.CLKI(eng_pll),  .CE(1'b1), .CLKO(eng_clk));
  DCCA sram_buffer (.CLKI(sram_pll), .CE(1'b1), .CLKO(sram_clk));
  DCCA read_buffer (.CLKI(read_pll), .CE(1'b1), .CLKO(read_clk));
  DCCA reg_buffer  (.CLKI(reg_pll),  .CE(1'b1), .CLKO(reg_clk));

  // TRANSMIT PLLS
  shell_tx_pll front_tx_pll (.ref_clk, .clk(front_tx_clk), .locked(front_locked));
  shell_tx_pll back_tx_pll  (.ref_clk, .clk(back_tx_clk),  .locked(back_locked));
endmodule

// 240 MHz from the assumed 25 MHz reference through a 5 MHz phase detector,
// VCO 480 MHz. The output feeds the edge clock of a link bank directly and
// takes no global buffer.
module shell_tx_pll (
  input  logic ref_clk,
  output logic clk,
  output logic locked
);
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (5),
    .CLKFB_DIV       (48),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0)
  ) pll (
    .CLKI         (ref_clk),
    .CLKFB        (clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
endmodule
