// SRAM data pins with a fabric output enable, for the enable path check.
module sram_oe_case (
  input  logic        ref_clk,
  inout  wire  [35:0] sram_dq
);
  logic [3:0]  count;
  logic        dq_oe;

  (* syn_useioff *) logic [35:0] data_pin;
  (* syn_useioff *) logic [35:0] capture_pin;

  always_ff @(posedge ref_clk) begin
    count       <= count + 1'b1;
    dq_oe       <= count[3];
    data_pin    <= capture_pin ^ {9{count}};
    capture_pin <= sram_dq;
  end

  assign sram_dq = dq_oe ? data_pin : 36'bz;
endmodule
