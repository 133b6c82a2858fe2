// Far-end link agent at the pins: serializes the C++ agent's beats with drift and lane skew.
`timescale 1ns/1ps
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

  localparam real HALF_UI = 1000.0 / 480.0 / 2.0;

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
      stopped = tb_tx_beat(LINK, $realtime, code, word, ui);
      if (stopped != 0) begin
        #20;
        t_ideal = $realtime;
        continue;
      end
      for (int b = 0; b < 4; b++) begin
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
  // Sample every lane in the middle of its bit, which is ideal because our transmitter is
  // edge-aligned and unskewed at the pins.
  always @(from_clk) begin
    #(HALF_UI);
    tb_rx_bit(LINK, $realtime, int'(from_frame), int'(from_data));
  end
endmodule
