// Dispatch scheduler: oldest-first records, link pacing, back-end flow control, completion routing.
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
  // Each slice offers records from its own queue. A record is numbered in word 4 and carries its
  // device in word 1 and its dispatch stamp in word 7.
  logic [REC_BITS-1:0] offered [4][$];
  int          sent [$];
  longint      sent_at [$];
  completion_t routed [4][$];
  int          drops, record_drops;
  longint      now;
  longint      head_seen [4];          // clock in which each slice's head first showed, once cleared

  function automatic logic [REC_BITS-1:0] record(int s, int id, int device = 0, int stamp = 0, logic abort = 1'b0);
    logic [REC_BITS-1:0] r;
    r = '0;
    r[31:0]    = {abort ? REC_ABORT : REC_DISPATCH, 16'h0, 2'(s), 10'd0};
    r[63:48]   = 16'(device);
    r[159:128] = 32'(id);
    r[255:224] = abort ? 32'd0 : 32'(stamp);
    return r;
  endfunction

  task automatic offer(int s, int id, int device = 0, int stamp = 0, logic abort = 1'b0);
    offered[s].push_back(record(s, id, device, stamp, abort));
  endtask

  always @(posedge clk) begin
    now++;
    if (bd_rec_valid && bd_rec_ready) begin
      sent.push_back(int'(bd_rec_data[159:128]));
      sent_at.push_back(now);
    end
    for (int s = 0; s < 4; s++) begin
      if (rec_valid[s] && head_seen[s] < 0) head_seen[s] = now;
      if (rec_valid[s] && rec_ready[s]) void'(offered[s].pop_front());
      if (cpl_valid[s] && cpl_ready[s]) routed[s].push_back(cpl[s]);
    end
    drops += int'(ev_completion_drop);
    record_drops += int'(ev_record_drop);
  end

  // Record heads are refreshed at every falling edge, after the rising edge has popped them.
  always @(negedge clk)
    for (int s = 0; s < 4; s++) begin
      rec_valid[s] <= offered[s].size() != 0;
      rec[s]       <= offered[s].size() != 0 ? offered[s][0] : '0;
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
    sent_at.delete();
    record_drops = 0;
    for (int s = 0; s < 4; s++) routed[s].delete();
    drops = 0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Equal estimates are served round robin, with every slice always offering
    @(negedge clk);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 8; i++) offer(s, 100 * s + i);
    repeat (300) @(posedge clk);
    check(sent.size() == 32, $sformatf("%0d records", sent.size()));
    foreach (sent[i]) check(sent[i] == 100 * (i % 4) + i / 4, $sformatf("record %0d is %0d", i, sent[i]));
    finish_case("round_robin_fairness");

    // Uneven offers with equal estimates: a slice with one record is served within four grants
    @(negedge clk);
    for (int i = 0; i < 6; i++) offer(0, i);
    offer(3, 300);
    repeat (80) @(posedge clk);
    check(sent.size() == 7, "all sent");
    for (int i = 0; i < sent.size(); i++) if (sent[i] == 300) check(i <= 1, $sformatf("slice 3 waited %0d grants", i));
    finish_case("round_robin_uneven");

    // The slice whose head has the oldest stamp goes first
    @(negedge clk);
    offer(0, 1, 8, 1200);
    offer(1, 2, 9, 1090);
    offer(2, 3, 10, 1100);
    offer(3, 4, 11, 1150);
    offer(1, 5, 13, 1300);
    repeat (80) @(posedge clk);
    check(sent.size() == 5, $sformatf("%0d records", sent.size()));
    if (sent.size() == 5) check(sent[0] == 2 && sent[1] == 3 && sent[2] == 4 && sent[3] == 1 && sent[4] == 5,
                                $sformatf("order %p", sent));
    finish_case("oldest_first");

    // Records of one device stamped within 16 clocks of each other keep the first one's estimate, so a
    // run released together is not passed by a newer record of another slice. A gap of 16 continues the
    // run and a gap of 20 ends it.
    @(negedge clk);
    offer(0, 10, 4, 2000);
    offer(0, 11, 4, 2010);
    offer(0, 12, 8, 2012);
    offer(0, 13, 4, 2026);
    offer(0, 14, 4, 2046);
    offer(1, 20, 5, 2015);
    repeat (100) @(posedge clk);
    check(sent.size() == 6, $sformatf("%0d records", sent.size()));
    if (sent.size() == 6) check(sent[0] == 10 && sent[1] == 11 && sent[2] == 12 && sent[3] == 13 && sent[4] == 20 && sent[5] == 14,
                                $sformatf("order %p", sent));
    finish_case("device_run");

    // The second most recent device also continues its run
    @(negedge clk);
    offer(2, 30, 6, 3000);
    offer(2, 31, 7, 3005);
    offer(2, 32, 6, 3012);
    offer(3, 40, 15, 3006);
    repeat (60) @(posedge clk);
    check(sent.size() == 4, $sformatf("%0d records", sent.size()));
    if (sent.size() == 4) check(sent[0] == 30 && sent[1] == 31 && sent[2] == 32 && sent[3] == 40, $sformatf("order %p", sent));
    finish_case("device_run_second");

    // A run ends after 8 records, two releases of W, and the ninth record starts a run of its own
    @(negedge clk);
    for (int i = 0; i < 10; i++) offer(0, 100 + i, 4, 5000 + 10 * i);
    offer(1, 200, 5, 5050);
    repeat (200) @(posedge clk);
    check(sent.size() == 11, $sformatf("%0d records", sent.size()));
    if (sent.size() == 11) check(sent[7] == 107 && sent[8] == 200 && sent[9] == 108 && sent[10] == 109, $sformatf("order %p", sent));
    finish_case("run_length");

    // An abort record takes the estimate of its slice's last record
    @(negedge clk);
    offer(0, 50, 4, 16'h9000);
    offer(0, 51, 4, 0, 1'b1);
    offer(1, 60, 5, 16'h9010);
    repeat (60) @(posedge clk);
    check(sent.size() == 3, $sformatf("%0d records", sent.size()));
    if (sent.size() == 3) check(sent[0] == 50 && sent[1] == 51 && sent[2] == 60, $sformatf("order %p", sent));
    finish_case("abort_estimate");

    // Estimates too far apart to order fall back to the round robin, and every record leaves
    @(negedge clk);
    offer(0, 70, 4, 16'h0000);
    offer(1, 71, 5, 16'h6000);
    offer(2, 72, 6, 16'hC000);
    repeat (60) @(posedge clk);
    check(sent.size() == 3, $sformatf("%0d records", sent.size()));
    finish_case("no_oldest");

    // Pacing: two records at once, then one every 8 clocks, whatever the slices offer
    @(negedge clk);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 12; i++) offer(s, 1000 * (s + 1) + i, s, 6000 + i);
    repeat (600) @(posedge clk);
    check(sent.size() == 48, $sformatf("%0d records", sent.size()));
    for (int i = 2; i < sent.size(); i++)
      check(sent_at[i] - sent_at[0] >= longint'(8 * (i - 1)), $sformatf("record %0d sent %0d clocks after the first", i, sent_at[i] - sent_at[0]));
    if (sent.size() == 48) check(sent_at[47] - sent_at[0] <= 8 * 46 + 4, $sformatf("48 records took %0d clocks", sent_at[47] - sent_at[0]));
    finish_case("link_pacing");

    // Back-end flow control holds the record until bd_rec_ready
    @(negedge clk);
    bd_rec_ready = 1'b0;
    offer(1, 11);
    offer(1, 12);
    offer(1, 13);
    repeat (10) @(posedge clk);
    check(sent.size() == 0 && bd_rec_valid && bd_rec_data[159:128] == 32'd11, "held while not ready");
    check(offered[1].size() == 3, "no record taken while not ready");
    @(negedge clk) bd_rec_ready = 1'b1;
    repeat (30) @(posedge clk);
    check(sent.size() == 3 && sent[0] == 11 && sent[1] == 12 && sent[2] == 13, "released in order");
    finish_case("back_end_flow_control");

    // No record leaves while the back-end link is down
    @(negedge clk);
    back_up = 1'b0;
    offer(2, 21);
    repeat (10) @(posedge clk);
    check(sent.size() == 0 && !bd_rec_valid && offered[2].size() == 1, "stopped while down");
    @(negedge clk) back_up = 1'b1;
    repeat (6) @(posedge clk);
    check(sent.size() == 1 && sent[0] == 21, "resumed after link up");
    finish_case("stop_while_back_down");

    // A head that its link drops at a back-end loss is never sent, and the first record after the
    // return is
    @(negedge clk);
    bd_rec_ready = 1'b0;
    offer(2, 81);
    offer(2, 82);
    repeat (10) @(posedge clk);
    check(bd_rec_valid && bd_rec_data[159:128] == 32'd81, "head offered while not ready");
    @(negedge clk) begin
      back_up = 1'b0;
      offered[2].delete();
    end
    repeat (4) @(posedge clk);
    @(negedge clk) begin
      back_up = 1'b1;
      bd_rec_ready = 1'b1;
      offer(2, 84);
    end
    repeat (20) @(posedge clk);
    check(sent.size() == 1 && sent[0] == 84, $sformatf("sent %p", sent));
    check(record_drops == 0, "a record counted as dropped in the scheduler");
    finish_case("loss_drops_head");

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

    // A record that reaches an idle scheduler alone leaves in the clock after it shows. One that arrives
    // alone while an older head waits for the pacing is ordered by its estimate, at every phase of the pacing.
    repeat (40) @(posedge clk);
    @(negedge clk);
    head_seen = '{default: -1};
    offer(2, 41, 9, 500);
    repeat (10) @(posedge clk);
    check(sent.size() == 1 && sent_at[0] - head_seen[2] == 1,
          $sformatf("lone record sent %0d clocks after its head showed", sent.size() ? sent_at[0] - head_seen[2] : -1));
    for (int offset = 0; offset < 12; offset++) begin
      int first;
      first = sent.size();
      repeat (40) @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < 3; i++) offer(0, 100 + 4 * offset + i, 20, 700 + i);
      repeat (offset + 1) @(posedge clk);
      @(negedge clk);
      offer(3, 100 + 4 * offset + 3, 21, 800);
      repeat (60) @(posedge clk);
      check(sent.size() == first + 4 && sent[first + 3] == 100 + 4 * offset + 3,
            $sformatf("offset %0d: %0d records, the lone one not last", offset, sent.size() - first));
      for (int i = 0; i < 3 && first + i < sent.size(); i++)
        check(sent[first + i] == 100 + 4 * offset + i, $sformatf("offset %0d: record %0d is %0d", offset, i, sent[first + i]));
    end
    finish_case("lone_arrival");

    $display("SUMMARY tb_scheduler %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("CASE timeout FAIL");
    $display("SUMMARY tb_scheduler %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
