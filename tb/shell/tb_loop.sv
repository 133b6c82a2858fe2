`timescale 1ps/1ps
// Shell with the RTL link endpoints, each link looped back on itself at the pins.
module tb_loop;
  import ficon_pkg::*;

  logic ref_clk = 0, board_rst_n = 0;
  logic front_cut = 0, back_cut = 0;

  always #(20_000) ref_clk = !ref_clk;

  logic        fr_tx_clk, fr_tx_frame, be_tx_clk, be_tx_frame;
  logic [7:0]  fr_tx_data;
  logic [5:0]  be_tx_data;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  logic [20:0] sram_addr;
  wire  [35:0] sram_dq;
  wire  [3:0]  qspi_io;
  wire         irq_n;

  logic                   eng_clk, eng_rst, eng_enable;
  logic                   fr_iu_valid, be_cpl_valid, ft_ack_valid, front_up, back_up;
  logic [IU_IN_BITS-1:0]  fr_iu_data;
  logic [5:0]             fr_iu_bytes;
  logic [CPL_BITS-1:0]    be_cpl_data;
  logic [RXID_W-1:0]      ft_ack_tag;
  logic                   ft_iu_ready, bd_rec_ready;

  // A cut link stops its forwarded clock, as a far end in reset does.
  shell dut (
    .ref_clk, .board_rst_n,
    .fr_rx_clk(fr_tx_clk && !front_cut), .fr_rx_frame(fr_tx_frame), .fr_rx_data(fr_tx_data),
    .fr_tx_clk, .fr_tx_frame, .fr_tx_data,
    .be_rx_clk(be_tx_clk && !back_cut), .be_rx_frame(be_tx_frame), .be_rx_data(be_tx_data),
    .be_tx_clk, .be_tx_frame, .be_tx_data,
    .sram_clk, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_addr, .sram_dq,
    .qspi_sck(1'b0), .qspi_cs_n(1'b1), .qspi_io, .irq_n,
    .eng_clk, .eng_rst, .eng_enable, .eng_ready(1'b1),
    .fr_iu_valid, .fr_iu_ready(1'b1), .fr_iu_data, .fr_iu_bytes,
    .be_cpl_valid, .be_cpl_ready(1'b1), .be_cpl_data,
    .ft_ack_valid, .ft_ack_tag, .front_up, .back_up,
    .ft_iu_valid(1'b0), .ft_iu_ready, .ft_iu_data('0), .ft_iu_bytes(5'd0), .ft_iu_final(1'b0), .ft_iu_tag('0),
    .bd_rec_valid(1'b0), .bd_rec_ready, .bd_rec_data('0),
    .trace_valid(1'b0), .trace_data('0), .eng_events('0));

  int passed = 0, failed = 0;

  task automatic result(string name, logic ok, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // Polls in 10 ns steps, and returns 0 if the limit passes first.
  function automatic logic probe(int which);
    case (which)
      0:       return front_up;
      1:       return back_up;
      default: return dut.front_stop;
    endcase
  endfunction

  task automatic wait_for(input int which, input time limit, output time waited);
    time start = $time;
    while (!probe(which) && $time - start < limit) #(10_000);
    waited = probe(which) ? $time - start : 0;
  endtask

  initial begin
    time waited, cut_at;

    #(200_000);
    board_rst_n = 1;

    wait_for(0, 3_000_000_000, waited);
    result("loop_front_trains", waited != 0, $sformatf("up after %0t", waited));
    wait_for(1, 1_000_000_000, waited);
    result("loop_back_trains", back_up, "");

    // Cut the front loop: declared, endpoint held, back-end untouched.
    front_cut = 1;
    cut_at = $time;
    wait_for(2, 20_000_000, waited);
    result("loop_front_loss_declared", waited != 0 && waited <= 10_000_000, $sformatf("after %0t", waited));
    #(1_000_000);
    result("loop_front_held", !front_up && dut.front_link.rx_rst && dut.front_link.tx_rst && back_up);

    front_cut = 0;
    wait_for(0, 3_000_000_000, waited);
    result("loop_front_retrains", waited != 0, $sformatf("up %0t after the clock returned", waited));
    result("loop_back_stayed_up", back_up);

    // A front TX reset takes the whole endpoint down, which the monitor
    // declares as a loss while the reset is still held.
    force dut.sequencer.control_reset = 6'b000010;
    cut_at = $time;
    wait_for(2, 2_000_000, waited);
    #(2_000_000 - ($time - cut_at));
    release dut.sequencer.control_reset;
    #(100_000);
    result("loop_retrain_declared", waited != 0 && dut.regs.front_losses == 2,
           $sformatf("%0d losses", dut.regs.front_losses));
    wait_for(0, 3_000_000_000, waited);
    result("loop_front_after_retrain", waited != 0, $sformatf("up after %0t", waited));

    $display("DONE tb_loop %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
