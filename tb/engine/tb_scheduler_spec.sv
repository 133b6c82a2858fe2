// Dispatch scheduler against the dispatch, link and link-loss rules of the specification.
`timescale 1ns/1ps
module tb_scheduler_spec;
  import ficon_pkg::*;

  typedef logic [REC_BITS-1:0] rec_t;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  logic                         back_up = 1'b0;
  logic [3:0]                   rec_valid = '0, rec_ready;
  logic [3:0][REC_BITS-1:0]     rec = '0;
  logic                         bd_rec_valid, bd_rec_ready = 1'b0;
  rec_t                         bd_rec_data;
  logic                         be_cpl_valid = 1'b0, be_cpl_ready;
  logic [CPL_BITS-1:0]          be_cpl_data = '0;
  logic [3:0]                   cpl_valid, cpl_ready = '1;
  completion_t [3:0]            cpl;
  logic ev_dispatch, ev_abort, ev_completion, ev_completion_drop, ev_record_drop;

  dispatch_scheduler dut (.*);

  // RECORDS
  int unique_id = 0;
  int next_device = 16;

  function automatic int fresh_device(int slice);
    next_device++;
    return 4 * next_device + slice;
  endfunction

  // Word 7 is the 32-bit cycle count, of which the scheduler uses bits 15..0.
  function automatic rec_t dispatch_record(int slice, int device, int stamp);
    logic [31:0] word [8];
    unique_id++;
    word[0] = {REC_DISPATCH, 4'h0, 12'h0, 2'(slice), 10'(unique_id)};
    word[1] = {16'(device), 16'(unique_id)};
    word[2] = {8'h02, 8'h40, 16'd4096};
    word[3] = 32'hB000_0000 | 32'(unique_id);
    word[4] = {16'(unique_id) ^ 16'h5A5A, 16'h0};
    word[5] = 32'(unique_id);
    word[6] = 32'h0;
    word[7] = {16'h0003, 16'(stamp)};
    return {word[7], word[6], word[5], word[4], word[3], word[2], word[1], word[0]};
  endfunction

  function automatic rec_t abort_record(int slice, int device);
    logic [31:0] word [8];
    unique_id++;
    word = '{default: 32'h0};
    word[0] = {REC_ABORT, 4'h0, 12'h0, 2'(slice), 10'(unique_id)};
    word[1] = {16'(device), 16'h0};
    word[4] = {16'(unique_id) ^ 16'hA5A5, 16'h0};
    return {word[7], word[6], word[5], word[4], word[3], word[2], word[1], word[0]};
  endfunction

  // START ESTIMATE MODEL
  // A record is modelled from the clock it is first offered, since the scheduler may pass a head
  // straight to its output and take it from the slice only when the output is taken.
  typedef struct {
    rec_t data;
    int   estimate;
    int   offered;   // clock of the first offer
    bit   accepted;
  } entry_t;

  int recent_device [4][2];   // last two devices, most recent first, -1 when none
  int device_stamp [4][2];    // previous stamp of each
  int run_estimate [4][2];
  int run_length [4][2];
  int last_dispatch_estimate [4];

  function automatic bit is_older(int a, int b);
    return 16'(a) != 16'(b) && 16'(16'(b) - 16'(a)) < 16'h8000;
  endfunction

  function automatic int estimate_of(int slice, rec_t data);
    int device, stamp, estimate, length, found;
    if (data[31:28] == REC_ABORT) return last_dispatch_estimate[slice];
    device = int'(data[63:48]);
    stamp  = int'(data[239:224]);
    found  = -1;
    for (int i = 0; i < 2; i++) if (recent_device[slice][i] == device) found = i;
    if (found >= 0 && 16'(16'(stamp) - 16'(device_stamp[slice][found])) <= 16'd16 && run_length[slice][found] < 8) begin
      estimate = run_estimate[slice][found];
      length   = run_length[slice][found] + 1;
    end else begin
      estimate = stamp;
      length   = 1;
    end
    if (found != 0) begin
      recent_device[slice][1] = recent_device[slice][0];
      device_stamp[slice][1]  = device_stamp[slice][0];
      run_estimate[slice][1]  = run_estimate[slice][0];
      run_length[slice][1]    = run_length[slice][0];
    end
    recent_device[slice][0] = device;
    device_stamp[slice][0]  = stamp;
    run_estimate[slice][0]  = estimate;
    run_length[slice][0]    = length;
    last_dispatch_estimate[slice] = estimate;
    return estimate;
  endfunction

  // DRIVER AND MONITORS
  rec_t   offer [4][$];       // records waiting to be presented, per slice
  entry_t pending [4][$];     // offered and not yet on the output, per slice
  bit     modelled [4];       // the record now offered is in pending
  int     head_since [4];     // clock from which the present head was the slice's head
  int     sent_slice [$];     // slice of each record taken, in order
  rec_t   sent_data [$];
  int     link_sends [$];     // clocks of the records taken since the link came up
  int     now = 0;
  bit     previous_valid = 1'b0, previous_taken = 1'b0, previous_up = 1'b0;
  rec_t   previous_data;
  int     last_taken = -10;
  int     dispatch_events = 0, abort_events = 0, drop_events = 0, completion_events = 0;
  int     dispatch_sent = 0, abort_sent = 0, accepted_count = 0, accepted_down = 0;
  int     errors = 0;
  bit     check_oldest = 1'b1;
  rec_t   discarded [$];      // records the link loss must have dropped

  logic [CPL_BITS-1:0] completion_offer [$];
  completion_t         completion_expected [4][$];

  function automatic int completions_left();
    int left = 0;
    for (int s = 0; s < 4; s++) left += completion_expected[s].size();
    return left;
  endfunction

  // At a loss no record offered before it may leave afterwards. Offers that stay up after the loss
  // are kept unless the scheduler had accepted them.
  task automatic expect_dropped(bit accepted_only = 1'b0);
    for (int s = 0; s < 4; s++) begin
      entry_t kept [$];
      foreach (pending[s][i])
        if (accepted_only && !pending[s][i].accepted) kept.push_back(pending[s][i]);
        else discarded.push_back(pending[s][i].data);
      pending[s] = kept;
      if (!accepted_only) modelled[s] = 1'b0;
    end
    if (bd_rec_valid) discarded.push_back(bd_rec_data);
    if (previous_valid && !previous_taken) discarded.push_back(previous_data);
  endtask

  task automatic flag(string what);
    errors++;
    if (errors <= 8) $display("  mismatch at clock %0d: %s", now, what);
  endtask

  function automatic string describe(rec_t data);
    return $sformatf("slice %0d id %0d kind %0h device %0d stamp %0d", data[11:10], data[9:0], data[31:28],
                     data[63:48], data[239:224]);
  endfunction

  always @(posedge clk) begin
    now++;

    // Offers and transfers from the slices
    for (int s = 0; s < 4; s++) begin
      if (rec_valid[s] && !modelled[s]) begin
        entry_t entry;
        entry.data     = rec[s];
        entry.estimate = estimate_of(s, rec[s]);
        entry.offered  = now;
        entry.accepted = 1'b0;
        if (pending[s].size() == 0) head_since[s] = now;
        pending[s].push_back(entry);
        modelled[s] = 1'b1;
      end
      if (rec_valid[s] && rec_ready[s]) begin
        foreach (pending[s][i]) if (pending[s][i].data === rec[s]) pending[s][i].accepted = 1'b1;
        void'(offer[s].pop_front());
        modelled[s] = 1'b0;
        accepted_count++;
        if (!back_up) accepted_down++;
      end
    end

    // A new record on the output was chosen a clock or so before this edge
    if (!rst && bd_rec_valid && (!previous_valid || previous_taken)) begin
      int slice;
      slice = int'(bd_rec_data[11:10]);
      if (pending[slice].size() == 0 || pending[slice][0].data !== bd_rec_data) begin
        string what;
        what = "not the head of its slice";
        foreach (discarded[i]) if (discarded[i] === bd_rec_data) what = "a record offered before the loss";
        flag($sformatf("output %s is %s", describe(bd_rec_data), what));
      end
      else begin
        entry_t chosen;
        bit     oldest_exists, chosen_beaten;
        chosen = pending[slice].pop_front();
        if (pending[slice].size() != 0) head_since[slice] = now;

        // Only heads that had settled for three clocks are held against the choice.
        oldest_exists = 1'b0;
        chosen_beaten = 1'b0;
        for (int t = 0; t < 4; t++)
          if (t != slice && pending[t].size() != 0 && pending[t][0].offered <= now - 3 && head_since[t] <= now - 3
              && is_older(pending[t][0].estimate, chosen.estimate)) chosen_beaten = 1'b1;
        begin
          int estimates [$];
          estimates.push_back(chosen.estimate);
          for (int t = 0; t < 4; t++)
            if (t != slice && pending[t].size() != 0 && pending[t][0].offered <= now - 3 && head_since[t] <= now - 3)
              estimates.push_back(pending[t][0].estimate);
          foreach (estimates[i]) begin
            bit oldest;
            oldest = 1'b1;
            foreach (estimates[j]) if (is_older(estimates[j], estimates[i])) oldest = 1'b0;
            if (oldest) oldest_exists = 1'b1;
          end
        end
        if (check_oldest && oldest_exists && chosen_beaten)
          flag($sformatf("%s (estimate %0d) chosen over an older head", describe(chosen.data), chosen.estimate));
      end
    end

    // Output held until taken
    if (!rst && previous_valid && !previous_taken && previous_up && back_up && bd_rec_valid && bd_rec_data !== previous_data)
      flag("output changed before it was taken");

    // Records taken
    if (back_up && !previous_up) link_sends.delete();
    if (bd_rec_valid && bd_rec_ready) begin
      if (last_taken == now - 1) flag("records taken in two consecutive clocks");
      last_taken = now;
      sent_slice.push_back(int'(bd_rec_data[11:10]));
      sent_data.push_back(bd_rec_data);
      if (bd_rec_data[31:28] == REC_ABORT) abort_sent++; else dispatch_sent++;
      link_sends.push_back(now);
      if (link_sends.size() > 48) void'(link_sends.pop_front());
      foreach (link_sends[m]) begin
        int count, span;
        count = link_sends.size() - m;
        span  = now - link_sends[m];
        if (count > 2 + (span + 7) / 8)
          flag($sformatf("%0d records within %0d clocks, more than 2 ahead of one per 8 clocks", count, span + 1));
      end
    end

    // Completions
    if (be_cpl_valid && be_cpl_ready) void'(completion_offer.pop_front());
    for (int s = 0; s < 4; s++)
      if (cpl_valid[s] && cpl_ready[s]) begin
        if (completion_expected[s].size() == 0) flag($sformatf("stray completion to slice %0d", s));
        else if (cpl[s] !== completion_expected[s][0])
          flag($sformatf("slice %0d completion %p, expected %p", s, cpl[s], completion_expected[s][0]));
        if (completion_expected[s].size() != 0) void'(completion_expected[s].pop_front());
      end

    dispatch_events   += int'(ev_dispatch);
    abort_events      += int'(ev_abort);
    drop_events       += int'(ev_record_drop);
    completion_events += int'(ev_completion);

    previous_valid = bd_rec_valid;
    previous_taken = bd_rec_valid && bd_rec_ready;
    previous_data  = bd_rec_data;
    previous_up    = back_up;

    #1;
    be_cpl_valid = completion_offer.size() != 0;
    be_cpl_data  = completion_offer.size() != 0 ? completion_offer[0] : '0;
    for (int s = 0; s < 4; s++) begin
      rec_valid[s] = offer[s].size() != 0;
      rec[s]       = offer[s].size() != 0 ? offer[s][0] : '0;
    end
  end

  // CASE CONTROL
  int passed = 0, failed = 0;

  task automatic step(int clocks = 1);
    repeat (clocks) @(posedge clk);
    #2;
  endtask

  function automatic bit scheduler_empty();
    for (int s = 0; s < 4; s++) if (offer[s].size() != 0 || pending[s].size() != 0) return 1'b0;
    return !bd_rec_valid;
  endfunction

  task automatic drain(int limit = 2000);
    for (int t = 0; t < limit && !scheduler_empty(); t++) step();
    if (!scheduler_empty()) flag("records left in the scheduler");
    step(24);  // the link model empties
  endtask

  task automatic expect_order(int expected [$]);
    string got, want;
    foreach (sent_slice[i]) got = {got, $sformatf("%0d", sent_slice[i])};
    foreach (expected[i]) want = {want, $sformatf("%0d", expected[i])};
    if (got != want) flag($sformatf("slice order %s, expected %s", got, want));
  endtask

  task automatic expect_rotation();
    for (int i = 1; i < sent_slice.size(); i++)
      if (sent_slice[i] != (sent_slice[i - 1] + 1) % 4) begin
        string got;
        foreach (sent_slice[j]) got = {got, $sformatf("%0d", sent_slice[j])};
        flag($sformatf("slice order %s does not rotate", got));
        break;
      end
  endtask

  task automatic finish_case(string name, int drops = 0);
    step(4);
    if (dispatch_events != dispatch_sent || abort_events != abort_sent)
      flag($sformatf("%0d dispatch and %0d abort events for %0d and %0d records taken", dispatch_events, abort_events,
                     dispatch_sent, abort_sent));
    if (drop_events != drops) flag($sformatf("%0d record drops counted, expected %0d", drop_events, drops));
    if (errors == 0) begin passed++; $display("CASE %s PASS", name); end
    else begin failed++; $display("CASE %s FAIL (%0d mismatches)", name, errors); end
    errors = 0;
    sent_slice.delete();
    sent_data.delete();
    dispatch_events = 0; abort_events = 0; drop_events = 0; completion_events = 0;
    dispatch_sent = 0; abort_sent = 0; accepted_count = 0; accepted_down = 0;
  endtask

  // Each entry of stamps gives one record of a new device.
  task automatic load_distinct(int slice, int stamps [$]);
    foreach (stamps[i]) offer[slice].push_back(dispatch_record(slice, fresh_device(slice), stamps[i]));
  endtask

  task automatic load_device(int slice, int device, int stamps [$]);
    foreach (stamps[i]) offer[slice].push_back(dispatch_record(slice, device, stamps[i]));
  endtask

  initial begin
    for (int s = 0; s < 4; s++) begin
      recent_device[s] = '{-1, -1};
      last_dispatch_estimate[s] = 0;
    end
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    step(4);
    back_up = 1'b1;
    bd_rec_ready = 1'b1;
    step(24);

    // OLDEST FIRST
    // Every record is of its own device, so each estimate is its stamp.
    begin
      int base;
      base = 16'h0100;
      load_distinct(0, '{base + 130, base + 150, base + 220});
      load_distinct(1, '{base + 100, base + 200, base + 210});
      load_distinct(2, '{base + 120, base + 125, base + 300});
      load_distinct(3, '{base + 110, base + 250, base + 260});
      drain();
      expect_order('{1, 3, 2, 2, 0, 0, 1, 1, 0, 3, 3, 2});
      finish_case("oldest_first");
    end

    // Estimates compared modulo 2^16 across the wrap
    for (int i = 0; i < 3; i++) begin
      load_distinct(2, '{16'hF000});
      load_distinct(0, '{16'h1000});
      load_distinct(3, '{16'h5000});
      load_distinct(1, '{16'h6000});
    end
    drain();
    expect_order('{2, 2, 2, 0, 0, 0, 3, 3, 3, 1, 1, 1});
    finish_case("oldest_wrap");

    // Equal estimates are served in turn
    for (int i = 0; i < 8; i++)
      for (int s = 0; s < 4; s++) load_distinct(s, '{16'h2000});
    drain();
    expect_rotation();
    if (sent_slice.size() != 32) flag($sformatf("%0d records taken", sent_slice.size()));
    finish_case("equal_round_robin");

    // Four estimates spanning more than 2^15 clocks have no oldest, so the slices are served in turn.
    check_oldest = 1'b0;
    for (int i = 0; i < 8; i++) begin
      load_distinct(0, '{16'h6000});
      load_distinct(1, '{16'h0000});
      load_distinct(2, '{16'h9000});
      load_distinct(3, '{16'h3000});
    end
    drain();
    // Once a slice has run dry the other three estimates span 2^15 - 1 clocks and the oldest goes first.
    if (sent_slice.size() == 32) begin
      int tail [$];
      tail = sent_slice[29:31];
      sent_slice = sent_slice[0:28];
      expect_rotation();
      sent_slice = tail;
      expect_order('{1, 3, 0});
    end else flag($sformatf("%0d records taken", sent_slice.size()));
    check_oldest = 1'b1;
    finish_case("no_oldest_round_robin");

    // RUNS OF ONE DEVICE
    // A release of 8 CCWs of one device, 10 clocks apart, keeps the stamp of its first.
    begin
      int device;
      device = fresh_device(0);
      load_device(0, device, '{16'h3000, 16'h300A, 16'h3014, 16'h301E, 16'h3028, 16'h3032, 16'h303C, 16'h3046});
      load_distinct(1, '{16'h3005, 16'h3019, 16'h302D, 16'h3041, 16'h3055});
      drain();
      expect_order('{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1});
      finish_case("device_run");
    end

    // The ninth record of a run starts a new one.
    begin
      int device;
      int stamps [$];
      device = fresh_device(0);
      for (int i = 0; i < 10; i++) stamps.push_back(16'h3400 + 10 * i);
      load_device(0, device, stamps);
      load_distinct(1, '{16'h3400 + 50, 16'h3400 + 60, 16'h3400 + 100});
      drain();
      expect_order('{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 1});
      finish_case("run_length");
    end

    // A stamp 16 clocks after the device's previous one continues the run, 17 clocks starts a new one.
    begin
      int device;
      device = fresh_device(0);
      load_device(0, device, '{16'h3800, 16'h3810, 16'h3821});
      load_distinct(1, '{16'h380A, 16'h3814, 16'h3828});
      drain();
      expect_order('{0, 0, 1, 1, 0, 1});
      finish_case("run_gap_16_17");
    end

    // Two records with the same stamp, and a stamp earlier than the device's previous one
    begin
      int device;
      device = fresh_device(0);
      load_device(0, device, '{16'h3900, 16'h390A, 16'h390A});
      load_distinct(1, '{16'h3905});
      drain();
      expect_order('{0, 0, 0, 1});
      device = fresh_device(0);
      sent_slice.delete();
      load_device(0, device, '{16'h3A00, 16'h3A0A, 16'h3A14, 16'h3A0F});
      load_distinct(1, '{16'h3A0A});
      drain();
      expect_order('{0, 0, 0, 1, 0});
      finish_case("run_gap_zero_and_backwards");
    end

    // A run continues only while its device is one of the last two of the slice.
    begin
      int first, second, third, fourth;
      first  = fresh_device(0);
      second = fresh_device(0);
      third  = fresh_device(0);
      fourth = fresh_device(0);
      offer[0].push_back(dispatch_record(0, first, 16'h4000));
      offer[0].push_back(dispatch_record(0, second, 16'h4004));
      offer[0].push_back(dispatch_record(0, first, 16'h400A));
      offer[0].push_back(dispatch_record(0, third, 16'h400C));
      offer[0].push_back(dispatch_record(0, fourth, 16'h400E));
      offer[0].push_back(dispatch_record(0, first, 16'h4014));
      load_distinct(1, '{16'h4007, 16'h4010});
      drain();
      expect_order('{0, 0, 0, 1, 0, 0, 1, 0});
      finish_case("run_last_two_devices");
    end

    // An abort record takes the estimate of the slice's last dispatch record, not its own zero word 7.
    begin
      int device;
      device = fresh_device(0);
      load_device(0, device, '{16'h9000, 16'h900A});
      offer[0].push_back(abort_record(0, device));
      load_distinct(1, '{16'h9005});
      drain();
      expect_order('{0, 0, 0, 1});
      if (abort_sent != 1) flag($sformatf("%0d abort records taken", abort_sent));
      finish_case("abort_estimate");
    end

    // PACING
    // After an idle time the link model is empty: two records leave at once, not in consecutive
    // clocks, and the backlog then leaves one every 8 clocks.
    begin
      int start;
      start = now;
      for (int i = 0; i < 10; i++)
        for (int s = 0; s < 4; s++) load_distinct(s, '{16'h5000 + 40 * i + s});
      drain();
      if (sent_slice.size() != 40) flag($sformatf("%0d records taken", sent_slice.size()));
      else begin
        int span = link_sends[link_sends.size() - 1] - link_sends[link_sends.size() - 38];
        if (link_sends[link_sends.size() - 39] - start > 8)
          flag($sformatf("second record %0d clocks after the records were offered", link_sends[link_sends.size() - 39] - start));
        if (span < 8 * 37 - 4 || span > 8 * 37 + 4)
          flag($sformatf("records 3 to 40 took %0d clocks, expected %0d", span, 8 * 37));
      end
      finish_case("link_pacing");
    end

    // The link model restarts empty when the link comes up. Two records leave, the link drops before
    // the model has sent either, and two new records may leave at once when it returns.
    begin
      int up_at;
      for (int s = 0; s < 4; s++) load_distinct(s, '{16'h6000 + s});
      for (int t = 0; t < 40 && sent_slice.size() < 2; t++) step();
      back_up = 1'b0;
      bd_rec_ready = 1'b0;
      for (int s = 0; s < 4; s++) offer[s].delete();
      rec_valid = '0;
      step(1);
      expect_dropped();
      step(2);
      back_up = 1'b1;
      bd_rec_ready = 1'b1;
      up_at = now;
      for (int s = 0; s < 4; s++) load_distinct(s, '{16'h6100 + s});
      step(40);
      if (sent_slice.size() != 6) flag($sformatf("%0d records taken", sent_slice.size()));
      else if (link_sends[1] - up_at > 8)
        flag($sformatf("second record after the return %0d clocks after it", link_sends[1] - up_at));
      drain();
      finish_case("link_restart", accepted_count - sent_slice.size());
    end

    // LINK LOSS
    // No record offered when the back-end link goes down is sent after it returns, and those that the
    // scheduler had taken are counted as dropped.
    begin
      int held_at_loss, valid_while_down;
      bd_rec_ready = 1'b0;
      for (int s = 0; s < 4; s++) load_distinct(s, '{16'h7000 + s, 16'h7010 + s, 16'h7020 + s, 16'h7030 + s});
      step(12);
      back_up = 1'b0;
      for (int s = 0; s < 4; s++) offer[s].delete();  // the link into the scheduler is cleared
      rec_valid = '0;
      step(1);
      held_at_loss = accepted_count - sent_slice.size();
      expect_dropped();
      valid_while_down = 0;
      for (int t = 0; t < 20; t++) begin
        step();
        valid_while_down += int'(bd_rec_valid);
      end
      if (valid_while_down != 0) flag($sformatf("record offered to the port in %0d clocks while down", valid_while_down));
      back_up = 1'b1;
      bd_rec_ready = 1'b1;
      step(40);
      if (sent_slice.size() != 0) flag($sformatf("%0d records held at the loss were sent", sent_slice.size()));
      for (int s = 0; s < 4; s++) load_distinct(s, '{16'h7100 + s});
      drain();
      if (sent_slice.size() != 4) flag($sformatf("%0d of 4 records after the return taken", sent_slice.size()));
      finish_case("back_loss_drop", held_at_loss);
    end

    // A record that the scheduler accepts while the link is down must not be sent after it returns,
    // and counts as dropped.
    begin
      int down_count;
      back_up = 1'b0;
      bd_rec_ready = 1'b0;
      step(4);
      for (int s = 0; s < 4; s++) load_distinct(s, '{16'h7800 + s, 16'h7810 + s});
      step(20);
      down_count = accepted_down;
      expect_dropped(1'b1);
      back_up = 1'b1;
      bd_rec_ready = 1'b1;
      drain();
      if (sent_slice.size() != 8 - down_count)
        flag($sformatf("%0d records taken, %0d offered and %0d accepted while down", sent_slice.size(), 8, down_count));
      finish_case("offered_while_down", down_count);
    end

    // ORDER UNDER RANDOM TRAFFIC
    // Bursts of one device with stamp steps of 0 to 20 clocks, an abort record at the end of some
    // bursts, and an output that stalls. Each device has one burst only.
    begin
      int stamp [4];
      int total = 0;
      for (int s = 0; s < 4; s++) stamp[s] = 16'hC000 + 37 * s;
      for (int s = 0; s < 4; s++)
        while (offer[s].size() < 60) begin
          int device, length;
          device = fresh_device(s);
          length = 1 + $urandom % 10;
          stamp[s] += 20 + $urandom % 60;
          for (int i = 0; i < length; i++) begin
            offer[s].push_back(dispatch_record(s, device, stamp[s]));
            stamp[s] += $urandom % 21;
          end
          if ($urandom % 4 == 0) offer[s].push_back(abort_record(s, device));
        end
      foreach (offer[s]) total += offer[s].size();
      for (int t = 0; t < 8000 && !scheduler_empty(); t++) begin
        bd_rec_ready = $urandom % 4 != 0;
        step();
      end
      bd_rec_ready = 1'b1;
      drain();
      if (sent_data.size() != total) flag($sformatf("%0d of %0d records taken", sent_data.size(), total));
      finish_case("random_slice_order");
    end

    // COMPLETIONS
    // Each completion goes to the slice named by RX_ID bits 11..10, in order and with its fields,
    // while the slices stall at random.
    begin
      for (int i = 0; i < 48; i++) begin
        logic [11:0] rx_id;
        logic [3:0]  status;
        completion_t c;
        rx_id       = {2'($urandom % 4), 10'($urandom)};
        status      = 4'($urandom % 4);
        c.slot      = rx_id[9:0];
        c.ccw_index = 16'(i);
        c.device    = 16'(100 + i);
        c.status    = status;
        c.sense     = status == CS_ERROR ? 32'hDEAD_0000 | 32'(i) : 32'h0;
        completion_expected[rx_id[11:10]].push_back(c);
        completion_offer.push_back({c.sense, c.device, c.ccw_index, CPL_TYPE, status, 12'h0, rx_id});
      end
      for (int t = 0; t < 2000 && (completion_offer.size() != 0 || completions_left() != 0); t++) begin
        for (int s = 0; s < 4; s++) cpl_ready[s] = $urandom % 3 != 0;
        step();
      end
      cpl_ready = '1;
      step(8);
      if (completion_offer.size() != 0 || completions_left() != 0)
        flag($sformatf("%0d completions not taken, %0d not delivered", completion_offer.size(), completions_left()));
      if (completion_events != 48) flag($sformatf("%0d completion events for 48", completion_events));
      finish_case("completion_routing");
    end

    $display("SUMMARY tb_scheduler_spec %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("CASE timeout FAIL");
    $display("SUMMARY tb_scheduler_spec %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
