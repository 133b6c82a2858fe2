// Far-end link agent at the pins: serializes the C++ agent's beats with drift and lane skew.
`timescale 1ns/1ps
module link_window #(
  parameter int LINK  = 0,
  parameter int LANES = 8
) (
  input  logic             from_clk,
  input  logic             from_frame,
  input  logic [LANES-1:0] from_data,
  output logic             frame,       // late samples, valid when strobe toggles
  output logic [LANES-1:0] data,
  output logic             strobe,
  output int               misses
);
  // Each lane is sampled at both edges of our transmit valid window after every edge of our
  // forwarded clock, and a difference between the two samples is a miss. A lane whose bits
  // move inside the window against the clock lane is therefore caught even where the centre
  // sample would still be right.
  localparam real WINDOW_EARLY = 0.325;   // ns after the clock edge
  localparam real WINDOW_LATE  = 1.758;

  // The planted fault delays our data lane 0 on its way here, as a skew inside our
  // transmitter would.
  localparam real PLANT_DELAY = 0.400;
  string      plant;
  bit         plant_skew;
  logic       lane_delayed;

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    plant_skew = plant == "skew";
    strobe = 1'b0;
    misses = 0;
  end

  always @(from_data[0]) lane_delayed <= #(PLANT_DELAY) from_data[0];

  logic             early_frame;
  logic [LANES-1:0] early_data, seen;

  always @(from_clk) begin
    #(WINDOW_EARLY);
    early_frame = from_frame;
    early_data  = from_data;
    if (plant_skew) early_data[0] = lane_delayed;
    #(WINDOW_LATE - WINDOW_EARLY);
    seen = from_data;
    if (plant_skew) seen[0] = lane_delayed;
    if (from_frame !== early_frame || seen !== early_data) begin
      misses = misses + 1;
      if (misses <= 3)
        $display("link %0d: lanes change inside the transmit valid window at %0.3f ns (frame %b to %b, data %b to %b)",
                 LINK, $realtime, early_frame, from_frame, early_data, seen);
    end
    frame  = from_frame;
    data   = seen;
    strobe = !strobe;
  end
endmodule

// The agent itself talks to the C++ testbench, which Icarus cannot call.
`ifndef __ICARUS__
module link_agent #(
  parameter int LINK  = 0,
  parameter int LANES = 8
) (
  output logic             to_clk,
  output logic             to_frame,
  output logic [LANES-1:0] to_data,
  input  logic             from_clk,
  input  logic             from_frame,
  input  logic [LANES-1:0] from_data
);
  import "DPI-C" function int  tb_tx_beat(input int link, input real now, output int code, output int word, output real ui);
  import "DPI-C" function void tb_rx_bit(input int link, input real now, input int frame_bit, input int data_bits);
  import "DPI-C" function int  tb_lane_skew(input int link, input int lane);
  import "DPI-C" function void tb_fail(input string message);

  int          skew [LANES+1];     // quarter UI, frame lane last
  logic [15:0] history [LANES+1];  // bits sent, newest in bit 0

  // TRANSMIT
  initial begin
    int  code, word, stopped;
    real ui, t_ideal;
    to_clk   = 1'b0;
    to_frame = 1'b0;
    to_data  = '0;
    for (int l = 0; l <= LANES; l++) history[l] = '0;
    #1;
    for (int l = 0; l <= LANES; l++) skew[l] = tb_lane_skew(LINK, l);
    t_ideal = $realtime;
    forever begin
      int uis;
      stopped = tb_tx_beat(LINK, $realtime, code, word, ui);
      if (stopped == 1) begin
        #20;
        t_ideal = $realtime;
        continue;
      end
      // A far end that resets in the middle of a beat stops its clock after the first UIs of it
      uis = stopped > 1 ? stopped - 2 : 4;
      for (int b = 0; b < uis; b++) begin
        for (int l = 0; l < LANES; l++) history[l] = {history[l][14:0], word[4*l+b]};
        history[LANES] = {history[LANES][14:0], code[b]};
        for (int q = 0; q < 4; q++) begin
          if (q == 0) to_clk = b[0];
          for (int l = 0; l <= LANES; l++) begin
            if (skew[l] % 4 == q) begin
              if (l == LANES) to_frame = history[l][skew[l] / 4];
              else to_data[l] = history[l][skew[l] / 4];
            end
          end
          t_ideal += ui / 4.0;
          #(t_ideal - $realtime);
        end
      end
    end
  end

  // RECEIVE
  logic             rx_frame, rx_strobe;
  logic [LANES-1:0] rx_data;
  int               window_misses;

  link_window #(.LINK(LINK), .LANES(LANES)) u_window (
    .from_clk, .from_frame, .from_data,
    .frame(rx_frame), .data(rx_data), .strobe(rx_strobe), .misses(window_misses)
  );

  always @(rx_strobe) tb_rx_bit(LINK, $realtime, int'(rx_frame), int'(rx_data));

  always @(window_misses)
    if (window_misses == 1) tb_fail($sformatf("link %0d: lanes change inside the transmit valid window", LINK));
endmodule
`endif
