// Reset sequencer for the domains behind the register clock.
module shell_reset (
  input  logic       clk,                // register clock
  input  logic       rst,                // board reset or core PLL unlocked
  input  logic [5:0] control_reset,      // CONTROL bits 8..13
  input  logic       register_request,   // CONTROL bit 14, one-clock pulse
  input  logic       front_hold,         // link-loss monitors
  input  logic       back_hold,
  input  logic       front_pll_locked,   // synchronized
  input  logic       back_pll_locked,
  input  logic       front_stop,         // link-loss monitors, producer stop
  input  logic       back_stop,
  output logic       front_enable,       // producer enables, registered
  output logic       back_enable,
  output logic       front_rx_rst,
  output logic       front_tx_rst,
  output logic       back_rx_rst,
  output logic       back_tx_rst,
  output logic       eng_rst_request,
  output logic       sram_rst_request,
  output logic       host_rst            // host port, register clock
);
  localparam int FRONT_RX = 0, FRONT_TX = 1, BACK_RX = 2, BACK_TX = 3, ENGINE = 4, SRAM = 5, HOST = 6;
  localparam int STRETCH = 16;           // register clocks, at least
  localparam int STOP_LEAD = 4;          // register clocks from producer stop to a link reset

  logic [6:0] request;
  logic [6:0] asserted;
  logic [6:0] active;                    // copy of asserted, for use as data

  // PRODUCER FIRST
  // A link reset from CONTROL or from an unlocked transmit PLL reaches the
  // endpoint STOP_LEAD clocks after its producer enable falls, as a declared
  // loss does, so that an IU already being written into the replay buffer is
  // finished before the reset. The ring is written on the engine clock, so
  // the lost transmit clock does not hold that up.
  logic [3:0] early;                     // link requests, producer stopped at once
  logic [3:0] delayed;                   // the same, STOP_LEAD clocks late

  assign early[FRONT_RX] = control_reset[FRONT_RX];
  assign early[FRONT_TX] = control_reset[FRONT_TX] || !front_pll_locked;
  assign early[BACK_RX]  = control_reset[BACK_RX];
  assign early[BACK_TX]  = control_reset[BACK_TX] || !back_pll_locked;

  for (genvar d = FRONT_RX; d <= BACK_TX; d++) begin : g_lead
    logic [STOP_LEAD-1:0] lead;

    always_ff @(posedge clk or posedge rst)
      if (rst) lead <= '0;
      else     lead <= {lead[STOP_LEAD-2:0], early[d]};

    assign delayed[d] = lead[STOP_LEAD-1];
  end

  wire front_early = early[FRONT_RX] || early[FRONT_TX];
  wire back_early  = early[BACK_RX]  || early[BACK_TX];

  // REQUESTS
  // Each CONTROL bit drives its own domain reset, and the endpoint takes both
  // of its domains down on either one. An engine reset takes both links down
  // as well, so the far ends see a loss and retrain against a fresh engine.
  always_comb begin
    request[ENGINE]   = control_reset[ENGINE];
    request[SRAM]     = control_reset[SRAM];
    request[HOST]     = register_request;
    request[FRONT_RX] = delayed[FRONT_RX] || front_hold || control_reset[ENGINE];
    request[FRONT_TX] = delayed[FRONT_TX] || front_hold || control_reset[ENGINE];
    request[BACK_RX]  = delayed[BACK_RX]  || back_hold  || control_reset[ENGINE];
    request[BACK_TX]  = delayed[BACK_TX]  || back_hold  || control_reset[ENGINE];
  end

  // MINIMUM PULSE
  // The host port leaves a board reset one clock after the sequencer, ahead
  // of the domains it releases.
  for (genvar d = 0; d < 7; d++) begin : g_domain
    logic [$clog2(STRETCH)-1:0] remaining;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        remaining   <= (d == HOST) ? '0 : '1;
        asserted[d] <= 1'b1;
        active[d]   <= 1'b1;
      end else if (request[d]) begin
        remaining   <= '1;
        asserted[d] <= 1'b1;
        active[d]   <= 1'b1;
      end else begin
        if (remaining != '0) remaining <= remaining - 1'b1;
        asserted[d] <= remaining != '0;
        active[d]   <= remaining != '0;
      end
  end

  // PRODUCER ENABLES
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      front_enable <= 1'b0;
      back_enable  <= 1'b0;
    end else begin
      front_enable <= !(front_stop || front_early || active[FRONT_RX] || active[FRONT_TX]);
      back_enable  <= !(back_stop || back_early || active[BACK_RX] || active[BACK_TX]);
    end

  assign front_rx_rst     = asserted[FRONT_RX];
  assign front_tx_rst     = asserted[FRONT_TX];
  assign back_rx_rst      = asserted[BACK_RX];
  assign back_tx_rst      = asserted[BACK_TX];
  assign eng_rst_request  = asserted[ENGINE];
  assign sram_rst_request = asserted[SRAM];
  assign host_rst         = asserted[HOST];
endmodule
