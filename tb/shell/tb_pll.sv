`timescale 1ps/1ps
// Transmit PLL unlock in mid-traffic, the front link against an RTL far end and the back-end looped back.
module tb_pll;
  import ficon_pkg::*;

  localparam int LANES = 8;

  // CLOCKS
  logic ref_clk = 0, board_rst_n = 0;
  logic far_pll = 0, far_eng = 0, far_reg = 0;

  always #(20_000) ref_clk = !ref_clk;
  always #(2_084)  far_pll = !far_pll;
  always #(6_667)  far_eng = !far_eng;
  always #(10_000) far_reg = !far_reg;

  // SHELL
  logic        fr_tx_clk, fr_tx_frame, be_tx_clk, be_tx_frame;
  logic [7:0]  fr_tx_data;
  logic [5:0]  be_tx_data;
  logic        far_tx_clk, far_tx_frame;
  logic [7:0]  far_tx_data;
  logic        front_cut = 0;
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
  logic                   ft_iu_valid, ft_iu_ready, ft_iu_final, bd_rec_ready;
  logic [IU_OUT_BITS-1:0] ft_iu_data;
  logic [5:0]             ft_iu_bytes;
  logic [RXID_W-1:0]      ft_iu_tag;

  // A cut stops the far end's forwarded clock, as a far end in reset does.
  shell dut (
    .ref_clk, .board_rst_n,
    .fr_rx_clk(far_tx_clk && !front_cut), .fr_rx_frame(far_tx_frame), .fr_rx_data(far_tx_data),
    .fr_tx_clk, .fr_tx_frame, .fr_tx_data,
    .be_rx_clk(be_tx_clk), .be_rx_frame(be_tx_frame), .be_rx_data(be_tx_data),
    .be_tx_clk, .be_tx_frame, .be_tx_data,
    .sram_clk, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_addr, .sram_dq,
    .qspi_sck(1'b0), .qspi_cs_n(1'b1), .qspi_io, .irq_n,
    .eng_clk, .eng_rst, .eng_enable, .eng_ready(1'b1),
    .fr_iu_valid, .fr_iu_ready(1'b1), .fr_iu_data, .fr_iu_bytes,
    .be_cpl_valid, .be_cpl_ready(1'b1), .be_cpl_data,
    .ft_ack_valid, .ft_ack_tag, .front_up, .back_up,
    .ft_iu_valid, .ft_iu_ready, .ft_iu_data, .ft_iu_bytes(ft_iu_bytes[4:0]), .ft_iu_final, .ft_iu_tag,
    .bd_rec_valid(1'b0), .bd_rec_ready, .bd_rec_data('0),
    .trace_valid(1'b0), .trace_data('0), .eng_events('0));

  // FAR END
  logic                   far_rst, far_enable, far_up, far_retrain, far_activity;
  logic                   far_rx_valid, far_rx_ready;
  logic [IU_OUT_BITS-1:0] far_rx_data;
  logic [5:0]             far_rx_bytes;
  logic [3:0]             far_events;
  int                     far_losses, far_retrains;
  int                     far_count [4] = '{0, 0, 0, 0};      // crc, framing, replay, nak

  link_endpoint #(.LANES(LANES), .RX_BITS(IU_OUT_BITS), .TX_BITS(IU_IN_BITS)) far (
    .rx_clk_pin(fr_tx_clk), .rx_frame_pin(fr_tx_frame), .rx_data_pin(fr_tx_data),
    .tx_clk_pin(far_tx_clk), .tx_frame_pin(far_tx_frame), .tx_data_pin(far_tx_data),
    .tx_pll_clk(far_pll), .rx_rst(far_rst), .tx_rst(far_rst),
    .eng_clk(far_eng), .eng_rst(1'b0),
    .rx_iu_valid(far_rx_valid), .rx_iu_ready(far_rx_ready), .rx_iu_data(far_rx_data), .rx_iu_bytes(far_rx_bytes),
    .tx_iu_valid(1'b0), .tx_iu_ready(), .tx_iu_busy(), .tx_iu_data('0), .tx_iu_bytes(6'd0),
    .tx_iu_final(1'b0), .tx_iu_tag('0), .ack_valid(), .ack_tag(), .tx_enable(far_enable),
    .link_up(far_up), .rx_retrain(far_retrain), .rx_activity(far_activity), .events(far_events));

  link_tb_shell far_shell (
    .reg_clk(far_reg), .eng_clk(far_eng), .rx_activity(far_activity), .rx_retrain(far_retrain),
    .link_up(far_up), .force_reset(1'b0), .link_rst(far_rst), .tx_enable(far_enable),
    .losses(far_losses), .retrains(far_retrains));

  int replays = 0;                                        // at the shell's front endpoint

  always @(posedge far_eng) for (int i = 0; i < 4; i++) if (far_events[i]) far_count[i]++;
  always @(posedge eng_clk) if (dut.front_link.events[2]) replays++;

  // TRAFFIC
  // Numbered IUs from the engine port to the far end, checked there byte by byte and in order.
  logic produce = 0, bad_flip;
  int   lossable = 0;
  int   pushed, received, acks, data_errors, order_errors, loss_errors, ack_errors;

  link_tb_flow #(.LANES(LANES), .TX_BITS(IU_OUT_BITS), .RX_BITS(IU_OUT_BITS), .STREAM(1)) flow (
    .tx_clk(eng_clk), .rx_clk(far_eng),
    .tx_iu_valid(ft_iu_valid), .tx_iu_ready(ft_iu_ready), .tx_iu_data(ft_iu_data), .tx_iu_bytes(ft_iu_bytes),
    .tx_iu_final(ft_iu_final), .tx_iu_tag(ft_iu_tag), .ack_valid(ft_ack_valid), .ack_tag(ft_ack_tag),
    .sender_up(front_up),
    .rx_iu_valid(far_rx_valid), .rx_iu_ready(far_rx_ready), .rx_iu_data(far_rx_data), .rx_iu_bytes(far_rx_bytes),
    .produce, .stall(1'b0), .lossable, .plant_flip(bad_flip),
    .pushed, .received, .acks, .data_errors, .order_errors, .loss_errors, .ack_errors);

  // Every IU the engine port took before the producer stopped may be lost with the endpoint.
  always @(negedge front_up) lossable = pushed;

  // RESULTS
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

  // Time from the producer enable at the endpoint to the endpoint reset, after a trigger.
  task automatic measure_lead(input logic back, output longint lead);
    time stopped, reset;
    fork
      begin
        if (back) wait (!dut.back_link.tx_enable);
        else      wait (!dut.front_link.tx_enable);
        stopped = $time;
      end
      begin
        if (back) wait (dut.back_link.rx_rst || dut.back_link.tx_rst);
        else      wait (dut.front_link.rx_rst || dut.front_link.tx_rst);
        reset = $time;
      end
    join
    lead = longint'(reset) - longint'(stopped);
  endtask

  task automatic wait_up(input time limit, output logic up);
    time start = $time;
    while (!(front_up && back_up && far_up) && $time - start < limit) #(10_000);
    up = front_up && back_up && far_up;
  endtask

  // 4 register clocks, less up to 3 engine clocks for the enable to cross into the endpoint.
  localparam longint LEAD_MIN = 4 * 20_000 - 3 * 13_333;

  initial begin
    logic   up;
    longint cut_lead, front_lead, back_lead;
    int     losses_before, delivered_before, received_after;

    // Bad input: one flipped payload bit at the far end must fail the whole-IU check.
    bad_flip = $test$plusargs("bad_flip");
    #(200_000);
    board_rst_n = 1;
    wait_up(3_000_000_000, up);
    result("pll_links_up", up, $sformatf("at %0t", $time));

    // DECLARED LOSS, the reference
    produce = 1;
    #(10_000_000);
    @(posedge eng_clk iff ft_iu_valid && ft_iu_ready);
    front_cut = 1;
    measure_lead(0, cut_lead);
    front_cut = 0;
    wait_up(3_000_000_000, up);
    result("pll_cut_lead", cut_lead >= LEAD_MIN, $sformatf("%0d ps from producer stop to reset", cut_lead));

    // FRONT TRANSMIT PLL UNLOCK in mid-traffic
    #(10_000_000);
    losses_before    = dut.regs.front_losses;
    delivered_before = received;
    @(posedge eng_clk iff ft_iu_valid && ft_iu_ready);
    force dut.front_locked = 1'b0;
    measure_lead(0, front_lead);
    #(2_000_000);
    release dut.front_locked;
    wait_up(3_000_000_000, up);
    result("pll_front_returns", up, $sformatf("at %0t", $time));
    result("pll_front_stop_first", front_lead >= LEAD_MIN,
           $sformatf("%0d ps from producer stop to reset, %0d ps for a declared loss", front_lead, cut_lead));
    result("pll_front_declared", dut.regs.front_losses == losses_before + 1,
           $sformatf("%0d losses counted", dut.regs.front_losses - losses_before));
    received_after = received;
    #(20_000_000);
    produce = 0;
    #(10_000_000);
    flow.closing_check();
    result("pll_far_iu_whole", data_errors == 0 && order_errors == 0 && received > delivered_before,
           $sformatf("%0d IUs delivered, %0d data and %0d order errors; far end saw %0d CRC and %0d framing errors",
                     received, data_errors, order_errors, far_count[0], far_count[1]));
    result("pll_replay_consistent", loss_errors == 0 && ack_errors == 0 && received > received_after,
           $sformatf("%0d pushed, %0d lost below %0d, %0d loss and %0d acknowledgement errors, %0d replays",
                     pushed, pushed - received, lossable, loss_errors, ack_errors, replays));

    // BACK-END TRANSMIT PLL UNLOCK, looped back
    losses_before = dut.regs.back_losses;
    force dut.back_locked = 1'b0;
    measure_lead(1, back_lead);
    #(2_000_000);
    release dut.back_locked;
    wait_up(3_000_000_000, up);
    result("pll_back_stop_first", back_lead >= LEAD_MIN, $sformatf("%0d ps from producer stop to reset", back_lead));
    result("pll_back_declared", dut.regs.back_losses == losses_before + 1,
           $sformatf("%0d losses counted", dut.regs.back_losses - losses_before));

    $display("DONE tb_pll %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL tb_pll timeout");
    $finish;
  end
endmodule
