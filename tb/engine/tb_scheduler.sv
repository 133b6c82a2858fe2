// Dispatch scheduler: round-robin records, back-end flow control, completion routing.
module tb_scheduler;
  import ficon_pkg::*;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  logic                     back_up = 1'b1;
  logic [3:0]               rec_valid = '0, rec_ready;
  logic [3:0][REC_BITS-1:0] rec = '0;
  logic                     bd_rec_valid, bd_rec_ready = 1'b1;
  logic [REC_BITS-1:0]      bd_rec_data;
  logic                     be_cpl_valid = 1'b0, be_cpl_ready;
  logic [CPL_BITS-1:0]      be_cpl_data = '0;
  logic [3:0]               cpl_valid, cpl_ready = '1;
  completion_t [3:0]        cpl;
  logic ev_dispatch, ev_abort, ev_completion, ev_completion_drop, ev_record_drop;

  dispatch_scheduler dut (.*);

  // SLICE MODELS
  // Each slice offers numbered records from its own queue.
  int         offered [4][$];
  int         sent [$];
  completion_t routed [4][$];
  int         drops;

  always @(posedge clk) begin
    if (bd_rec_valid && bd_rec_ready) sent.push_back(int'(bd_rec_data[159:128]));
    for (int s = 0; s < 4; s++) begin
      if (rec_valid[s] && rec_ready[s]) void'(offered[s].pop_front());
      if (cpl_valid[s] && cpl_ready[s]) routed[s].push_back(cpl[s]);
    end
    drops += int'(ev_completion_drop);
  end

  // Record heads are refreshed at every falling edge, after the rising edge has popped them.
  always @(negedge clk)
    for (int s = 0; s < 4; s++) begin
      logic [REC_BITS-1:0] r;
      r = '0;
      r[31:0] = {REC_DISPATCH, 16'h0, 2'(s), 10'd0};
      if (offered[s].size() != 0) r[159:128] = 32'(offered[s][0]);
      rec_valid[s] <= offered[s].size() != 0;
      rec[s]       <= r;
    end

  function automatic logic [95:0] completion(int status, int rx_id, int device, int k, int sense);
    return {32'(sense), 16'(device), 16'(k), CPL_TYPE, 4'(status), 12'h0, 12'(rx_id)};
  endfunction

  task automatic send_completion(logic [95:0] data);
    @(negedge clk);
    be_cpl_valid = 1'b1;
    be_cpl_data  = data;
    #1;
    while (!be_cpl_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    #1 be_cpl_valid = 1'b0;
  endtask

  int passed = 0, failed = 0, errors = 0;

  task automatic check(logic condition, string what);
    if (!condition) begin
      errors++;
      $display("  mismatch: %s", what);
    end
  endtask

  task automatic finish_case(string name);
    if (errors == 0) begin passed++; $display("CASE %s PASS", name); end
    else begin failed++; $display("CASE %s FAIL (%0d mismatches)", name, errors); end
    errors = 0;
    sent.delete();
    for (int s = 0; s < 4; s++) routed[s].delete();
    drops = 0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Round-robin fairness with every slice always offering
    @(negedge clk);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 8; i++) offered[s].push_back(100 * s + i);
    repeat (40) @(posedge clk);
    check(sent.size() == 32, $sformatf("%0d records", sent.size()));
    foreach (sent[i]) check(sent[i] == 100 * (i % 4) + i / 4, $sformatf("record %0d is %0d", i, sent[i]));
    finish_case("round_robin_fairness");

    // Uneven offers: a slice with one record is served within four grants
    @(negedge clk);
    for (int i = 0; i < 6; i++) offered[0].push_back(i);
    offered[3].push_back(300);
    repeat (20) @(posedge clk);
    check(sent.size() == 7, "all sent");
    for (int i = 0; i < sent.size(); i++) if (sent[i] == 300) check(i <= 1, $sformatf("slice 3 waited %0d grants", i));
    finish_case("round_robin_uneven");

    // Back-end flow control holds the record until bd_rec_ready
    @(negedge clk);
    bd_rec_ready = 1'b0;
    offered[1].push_back(11);
    offered[1].push_back(12);
    repeat (10) @(posedge clk);
    check(sent.size() == 0 && bd_rec_valid && bd_rec_data[159:128] == 32'd11, "held while not ready");
    check(offered[1].size() == 1, "second record not taken");
    @(negedge clk) bd_rec_ready = 1'b1;
    repeat (6) @(posedge clk);
    check(sent.size() == 2 && sent[0] == 11 && sent[1] == 12, "released in order");
    finish_case("back_end_flow_control");

    // No record leaves while the back-end link is down
    @(negedge clk);
    back_up = 1'b0;
    offered[2].push_back(21);
    repeat (10) @(posedge clk);
    check(sent.size() == 0 && !bd_rec_valid && offered[2].size() == 1, "stopped while down");
    @(negedge clk) back_up = 1'b1;
    repeat (6) @(posedge clk);
    check(sent.size() == 1 && sent[0] == 21, "resumed after link up");
    finish_case("stop_while_back_down");

    // Completions are routed by RX_ID bits 11..10 with every field kept
    for (int s = 0; s < 4; s++)
      send_completion(completion(s == 2 ? CS_RETRY : CS_OK, {2'(3 - s), 10'(s + 5)}, 40 + s, 7 + s, 32'hC0DE_0000 + s));
    send_completion(completion(CS_ERROR, {2'd1, 10'd1000}, 17, 3, 32'hDEAD_BEEF));
    repeat (10) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      int t;
      t = 3 - s;
      check(routed[t].size() == (t == 1 ? 2 : 1), $sformatf("slice %0d got %0d", t, routed[t].size()));
      if (routed[t].size() != 0)
        check(routed[t][0].slot == 10'(s + 5) && routed[t][0].device == 16'(40 + s) && routed[t][0].ccw_index == 16'(7 + s) &&
              routed[t][0].sense == 32'hC0DE_0000 + s && routed[t][0].status == (s == 2 ? CS_RETRY : CS_OK), "fields");
    end
    if (routed[1].size() == 2)
      check(routed[1][1].status == CS_ERROR && routed[1][1].slot == 10'd1000 && routed[1][1].sense == 32'hDEAD_BEEF, "second in order");
    finish_case("completion_routing");

    // A blocked slice holds only its own completions once its buffer is full
    @(negedge clk) cpl_ready[0] = 1'b0;
    for (int i = 0; i < 9; i++) send_completion(completion(CS_OK, {2'd0, 10'(i)}, 0, i, 0));
    send_completion(completion(CS_OK, {2'd1, 10'd1}, 1, 1, 0));
    repeat (4) @(posedge clk);
    check(routed[1].size() == 1, "slice 1 still served");
    fork
      send_completion(completion(CS_OK, {2'd0, 10'd99}, 0, 99, 0));
      begin
        repeat (10) @(posedge clk);
        check(!be_cpl_ready, "held by the full slice");
        @(negedge clk) cpl_ready[0] = 1'b1;
      end
    join
    repeat (20) @(posedge clk);
    check(routed[0].size() == 10, $sformatf("%0d to slice 0", routed[0].size()));
    finish_case("completion_back_pressure");

    // Bad completion type is dropped, buffered completions are flushed at a back-end loss
    send_completion({32'h0, 32'h0, 4'h7, 28'h0});
    @(negedge clk) cpl_ready[2] = 1'b0;
    send_completion(completion(CS_OK, {2'd2, 10'd9}, 2, 1, 0));
    repeat (4) @(posedge clk);
    @(negedge clk) back_up = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk) begin
      back_up = 1'b1;
      cpl_ready[2] = 1'b1;
    end
    repeat (6) @(posedge clk);
    check(routed[2].size() == 0, "flushed");
    check(drops == 2, $sformatf("%0d drop events", drops));
    finish_case("completion_drops");

    $display("SUMMARY tb_scheduler %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("CASE timeout FAIL");
    $display("SUMMARY tb_scheduler %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
