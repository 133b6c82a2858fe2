// Classifier and park manager together, with the slices played by the testbench.
module tb_classifier;
  import ficon_pkg::*;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  // DUT SIGNALS
  logic                   fr_iu_valid = 1'b0, fr_iu_ready;
  logic [IU_IN_BITS-1:0]  fr_iu_data = '0;
  logic [5:0]             fr_iu_bytes = '0;
  logic [3:0]             op_valid, op_ready = '1;
  slice_op_t [3:0]        op;
  logic [3:0]             free_valid = '0;
  logic [3:0][9:0]        free_slot = '0;
  logic [3:0]             win_valid = '0, win_assign = '0;
  logic [3:0][WIN_W-1:0]  win_window = '0;
  logic [3:0][9:0]        win_slot = '0;
  logic                   park_push, park_push_ready, park_push_refused;
  logic [1:0]             park_push_slice;
  slice_op_t              park_push_op;
  logic [3:0]             park_nonempty, park_head_valid, park_pop;
  slice_op_t [3:0]        park_head_op;
  logic [3:0]             side_valid, side_ready;
  slice_op_t [3:0]        side_op;
  logic                   status_valid;
  slice_event_t           status_event;
  logic                   front_up = 1'b1, back_up = 1'b1;
  logic                   ft_ack_valid = 1'b0;
  logic [11:0]            ft_ack_tag = '0;
  logic                   ready, quiet;
  logic [15:0]            front_falls, front_stamp, front_falls_q;   // the engine stamps IUs at its port
  logic ev_accepted, ev_admitted, ev_header_drop, ev_order_drop, ev_held, ev_corrected, ev_uncorrectable;
  logic ev_parked, ev_busy, ev_link_error, ev_ack_lost, ev_park_fix, ev_park_fail;

  iu_classifier #(.VARIANT(VARIANT_DISK)) dut (
    .clk, .rst, .enable(1'b1), .ready,
    .fr_iu_valid, .fr_iu_ready, .fr_iu_data, .fr_iu_bytes, .fr_iu_falls(front_stamp), .front_falls(front_falls_q),
    .op_valid, .op_ready, .op,
    .free_valid, .free_slot, .win_valid, .win_assign, .win_window, .win_slot,
    .park_push, .park_push_ready, .park_push_refused, .park_push_slice, .park_push_op,
    .park_nonempty, .park_head_valid, .park_head_op, .park_pop,
    .side_valid, .side_ready, .side_op, .quiet,
    .ev_accepted, .ev_admitted, .ev_header_drop, .ev_order_drop, .ev_held, .ev_corrected, .ev_uncorrectable
  );

  park_retry_manager park (
    .clk, .rst, .front_up, .back_up,
    .push(park_push), .push_ready(park_push_ready), .push_refused(park_push_refused), .push_slice(park_push_slice),
    .push_op(park_push_op),
    .nonempty(park_nonempty), .head_valid(park_head_valid), .head_op(park_head_op), .pop(park_pop),
    .status_valid, .status_ready(1'b1), .status_event,
    .ft_ack_valid, .ft_ack_tag, .ft_ack_falls(front_stamp), .inbound_quiet(!fr_iu_valid && quiet),
    .side_valid, .side_ready, .side_op, .front_falls, .front_stamp,
    .ev_parked, .ev_busy, .ev_link_error, .ev_ack_lost, .ev_corrected(ev_park_fix), .ev_uncorrectable(ev_park_fail)
  );

  always @(posedge clk) front_falls_q <= front_falls;

  // MONITORS
  slice_op_t    delivered [4][$];
  slice_event_t statuses [$];
  int           count_header_drop, count_order_drop, count_held, count_parked, count_busy, count_admitted;
  int           count_accepted, count_corrected, count_uncorrectable;
  longint       cycle, accepted_cycle, delivered_cycle [4][$];

  always @(posedge clk) begin
    cycle++;
    if (fr_iu_valid && fr_iu_ready) accepted_cycle = cycle;
    for (int s = 0; s < 4; s++)
      if (op_valid[s] && op_ready[s]) begin
        delivered[s].push_back(op[s]);
        delivered_cycle[s].push_back(cycle);
      end
    if (status_valid) statuses.push_back(status_event);
    count_header_drop += int'(ev_header_drop);
    count_order_drop  += int'(ev_order_drop);
    count_held        += int'(ev_held);
    count_parked      += int'(ev_parked);
    count_busy        += int'(ev_busy);
    count_admitted    += int'(ev_admitted);
    count_accepted    += int'(ev_accepted);
    count_corrected   += int'(ev_corrected || ev_park_fix);
    count_uncorrectable += int'(ev_uncorrectable || ev_park_fail);
  end

  // IU BUILDERS
  function automatic logic [319:0] cmd_iu(logic first, logic retry, int k, int window, int ox, int rx_id,
                                          int device, logic chain, logic dh, int buffer);
    logic [319:0] d;
    d = '0;
    d[31:0]    = {IU_CMD, 2'b00, retry, first, 16'(k), 8'(window)};
    d[63:32]   = {16'(ox), 16'(rx_id)};
    d[95:64]   = {16'(device), 16'h0};
    d[127:96]  = {8'h02, 1'b0, chain, 3'b000, dh, 2'b00, 16'd4096};
    d[159:128] = 32'(buffer);
    return d;
  endfunction

  function automatic logic [319:0] dh_iu(int window, int rx_id, int k, int buffer);
    logic [319:0] d;
    d = '0;
    d[31:0]  = {IU_DATAHDR, WIN_W'(window), 12'(rx_id), DH_K_W'(k)};
    d[63:32] = 32'(buffer);
    return d;
  endfunction

  function automatic logic [319:0] ctl_iu(int code, int ox, int rx_id);
    logic [319:0] d;
    d = '0;
    d[31:0]  = {IU_CONTROL, 4'(code), 24'h0};
    d[63:32] = {16'(ox), 16'(rx_id)};
    return d;
  endfunction

  // Inputs change just after a falling edge, so the rising edge samples settled values.
  task automatic send(logic [319:0] data, int bytes);
    @(negedge clk);
    fr_iu_valid = 1'b1;
    fr_iu_data  = data;
    fr_iu_bytes = 6'(bytes);
    #1;
    while (!fr_iu_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    #1 fr_iu_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic free(int s, int slot);
    @(negedge clk);
    free_valid[s] = 1'b1;
    free_slot[s]  = 10'(slot);
    @(negedge clk);
    free_valid[s] = 1'b0;
  endtask

  task automatic window(int s, logic assign_it, int w, int slot);
    @(negedge clk);
    win_valid[s]  = 1'b1;
    win_assign[s] = assign_it;
    win_window[s] = WIN_W'(w);
    win_slot[s]   = 10'(slot);
    @(negedge clk);
    win_valid[s] = 1'b0;
  endtask

  // RESULTS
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
    for (int s = 0; s < 4; s++) begin
      delivered[s].delete();
      delivered_cycle[s].delete();
    end
    statuses.delete();
    count_header_drop = 0; count_order_drop = 0; count_held = 0;
    count_parked = 0; count_busy = 0; count_admitted = 0;
  endtask

  // Admits one single-CCW exchange and returns its slot.
  task automatic admit(int device, int ox, output int slot);
    int s, earlier;
    s = device % 4;
    earlier = delivered[s].size();
    send(cmd_iu(1, 0, 0, 0, ox, 16'hFFFF, device, 1'b1, 1'b0, ox), 40);
    idle(30);
    if (delivered[s].size() == earlier + 1) slot = delivered[s][earlier].slot;
    else slot = -1;
  endtask

  // Clocks from the IU's acceptance to op number index of slice s at the op output.
  task automatic timed_send(logic [319:0] data, int bytes, int s, int index, output int clocks);
    longint start;
    send(data, bytes);
    start = accepted_cycle;
    for (int i = 0; i < 200 && delivered[s].size() <= index; i++) @(posedge clk);
    #1;
    clocks = delivered[s].size() > index ? int'(delivered_cycle[s][index] - start) : -1;
  endtask

  // CASES
  initial begin
    int slot, slot_a, slot_b, slot_x, slot_y, slots_seen[int];
    idle(4);
    rst <= 1'b0;
    wait (ready);
    idle(30);
    // The first front link-up is not passed on, and the first back-end link-up is, because the
    // slices take the back-end as down from reset.
    for (int s = 0; s < 4; s++)
      check(delivered[s].size() == 1 && delivered[s][0].kind == OP_BACK_UP,
            $sformatf("slice %0d got %0d ops for the first link-ups, one OP_BACK_UP expected", s, delivered[s].size()));
    finish_case("first_link_up");

    // Admission into distinct free slots of the owning slice
    for (int i = 0; i < 8; i++) send(cmd_iu(1, 0, 0, 0, 100 + i, 16'hFFFF, 40 + i, 1'b1, 1'b0, i), 40);
    idle(30);
    for (int s = 0; s < 4; s++) begin
      check(delivered[s].size() == 2, $sformatf("slice %0d got %0d ops", s, delivered[s].size()));
      foreach (delivered[s][i]) begin
        check(delivered[s][i].first && !delivered[s][i].credited && delivered[s][i].kind == OP_CMD, "first op flags");
        check(delivered[s][i].device % 4 == s, "device in owning slice");
        check(delivered[s][i].device == 16'(40 + s + 4 * i), "arrival order per slice");
      end
      if (delivered[s].size() == 2) check(delivered[s][0].slot != delivered[s][1].slot, "distinct slots");
    end
    check(count_admitted == 8, "admission events");
    finish_case("admission_free_slots");

    // Fill slice 1, then park two exchanges, free slots and watch them resume in order
    for (int i = 0; i < 1022; i++) send(cmd_iu(1, 0, 0, 0, i, 16'hFFFF, 1, 1'b1, 1'b0, i), 40);
    for (int i = 0; i < 200 && !dut.quiet; i++) idle(1);
    idle(10);
    for (int i = 0; i < delivered[1].size(); i++) slots_seen[delivered[1][i].slot] = 1;
    check(delivered[1].size() == 1022 && slots_seen.size() == 1022, $sformatf("slice 1 filled, %0d ops", delivered[1].size()));
    finish_case("admission_fill_slice");

    send(cmd_iu(1, 0, 0, 0, 16'hA001, 16'hFFFF, 5, 1'b1, 1'b1, 1), 40);
    send(cmd_iu(1, 0, 0, 0, 16'hA002, 16'hFFFF, 5, 1'b1, 1'b0, 2), 40);
    send(cmd_iu(1, 0, 0, 0, 16'hA003, 16'hFFFF, 9, 1'b1, 1'b0, 3), 40);
    idle(30);
    check(delivered[1].size() == 0, "no op while the slice is full");
    check(count_parked == 3 && park_nonempty[1], "three parked");
    free(1, 77);
    idle(30);
    check(delivered[1].size() == 1 && delivered[1][0].ox_id == 16'hA001 && delivered[1][0].slot == 10'd77 &&
          delivered[1][0].first, "head resumed into the freed slot");
    free(1, 300);
    free(1, 301);
    idle(30);
    check(delivered[1].size() == 3 && delivered[1][1].ox_id == 16'hA002 && delivered[1][2].ox_id == 16'hA003 &&
          delivered[1][1].slot == 10'd300 && delivered[1][2].slot == 10'd301, "park order kept for one device");
    check(!park_nonempty[1], "park empty");
    finish_case("park_order_same_device");

    // A first IU arriving while the park is not empty waits behind it even with a slot free
    send(cmd_iu(1, 0, 0, 0, 16'hB001, 16'hFFFF, 13, 1'b1, 1'b0, 1), 40);
    idle(30);
    check(count_parked == 1, "parked with the slice full");
    free(1, 12);
    free(1, 13);
    send(cmd_iu(1, 0, 0, 0, 16'hB002, 16'hFFFF, 13, 1'b1, 1'b0, 1), 40);
    idle(30);
    check(delivered[1].size() == 2 && delivered[1][0].ox_id == 16'hB001 && delivered[1][0].slot == 10'd12 &&
          delivered[1][1].ox_id == 16'hB002, "freed slot goes to the parked head first");
    finish_case("park_before_new_first");

    // Busy when the park is full
    for (int i = 0; i < 33; i++) send(cmd_iu(1, 0, 0, 0, 16'hC000 + i, 16'hFFFF, 17, 1'b1, 1'b0, i), 40);
    idle(30);
    check(count_parked == 32 && count_busy == 1, $sformatf("parked %0d busy %0d", count_parked, count_busy));
    check(statuses.size() == 1 && statuses[0].status == ST_BUSY && statuses[0].ox_id == 16'hC020 &&
          statuses[0].device == 16'd17 && statuses[0].slot == 10'h3FF, "busy status fields");
    finish_case("busy_park_full");

    // Parked exchanges are ended with link error once the front link is back
    @(negedge clk) front_up = 1'b0;
    idle(30);
    for (int s = 0; s < 4; s++) check(delivered[s].size() == 0, "no op per slice at the loss, which the slices take from the level");
    free(1, 500);
    idle(30);
    check(delivered[1].size() == 0, "old head not resumed");
    check(statuses.size() == 0, "no ending while down");
    @(negedge clk) front_up = 1'b1;
    idle(300);
    for (int s = 0; s < 4; s++)
      check(delivered[s].size() == 1 && delivered[s][0].kind == OP_FRONT_UP && delivered[s][0].ccw_index == 16'd1,
            "up op per slice with the count of its return");
    check(statuses.size() == 32, $sformatf("%0d link-error endings", statuses.size()));
    foreach (statuses[i]) check(statuses[i].status == ST_LINK_ERROR && statuses[i].ox_id == 16'(16'hC000 + i), "ending order and code");
    check(!park_nonempty[1], "park drained");
    finish_case("park_link_loss");

    // Slot 500 went back to the free list, so the next first IU of slice 1 takes it
    admit(21, 16'hD001, slot);
    check(slot == 500, $sformatf("slot %0d", slot));
    finish_case("free_slot_after_link_loss");

    // Out-of-order IUs are restored: k=1 (DH), DH of 1, k=2, k=3, with window 5 of slice 2
    admit(2, 16'hE001, slot_a);
    delivered[2].delete();
    window(2, 1'b1, 5, slot_a);
    idle(2);
    send(cmd_iu(0, 0, 3, 5, 16'hE001, {2'd2, 10'(slot_a)}, 2, 1'b0, 1'b0, 33), 40);
    send(dh_iu(5, {2'd2, 10'(slot_a)}, 1, 11), 8);
    send(cmd_iu(0, 0, 2, 5, 16'hE001, {2'd2, 10'(slot_a)}, 2, 1'b1, 1'b0, 22), 40);
    idle(30);
    check(delivered[2].size() == 0, "nothing earlier k=1");
    send(cmd_iu(0, 0, 1, 5, 16'hE001, {2'd2, 10'(slot_a)}, 2, 1'b1, 1'b1, 1), 40);
    idle(40);
    check(delivered[2].size() == 4, $sformatf("%0d delivered", delivered[2].size()));
    if (delivered[2].size() == 4) begin
      check(delivered[2][0].kind == OP_CMD && delivered[2][0].ccw_index == 1, "first is command 1");
      check(delivered[2][1].kind == OP_DATAHDR && delivered[2][1].ccw_index == 1 && delivered[2][1].buffer == 11, "then its data header");
      check(delivered[2][2].kind == OP_CMD && delivered[2][2].ccw_index == 2 && delivered[2][2].buffer == 22, "then command 2");
      check(delivered[2][3].kind == OP_CMD && delivered[2][3].ccw_index == 3, "then command 3");
      foreach (delivered[2][i]) check(delivered[2][i].credited && delivered[2][i].slot == 10'(slot_a), "credited, slot");
    end
    check(count_held == 3, $sformatf("held %0d", count_held));
    finish_case("out_of_order_restored");

    // Window release drops stored IUs, and a reassigned window starts clean
    send(cmd_iu(0, 0, 5, 5, 16'hE001, {2'd2, 10'(slot_a)}, 2, 1'b1, 1'b0, 55), 40);
    idle(4);
    window(2, 1'b0, 5, slot_a);
    idle(2);
    send(cmd_iu(0, 0, 4, 5, 16'hE001, {2'd2, 10'(slot_a)}, 2, 1'b1, 1'b0, 44), 40);
    idle(30);
    check(delivered[2].size() == 0, "nothing after release");
    check(count_order_drop == 1, "late IU dropped");
    admit(6, 16'hE002, slot_b);
    delivered[2].delete();
    window(2, 1'b1, 5, slot_b);
    idle(2);
    send(cmd_iu(0, 0, 1, 5, 16'hE002, {2'd2, 10'(slot_b)}, 6, 1'b1, 1'b0, 1), 40);
    idle(30);
    check(delivered[2].size() == 1 && delivered[2][0].ccw_index == 1 && delivered[2][0].slot == 10'(slot_b), "new exchange k=1 only");
    send(cmd_iu(0, 0, 3, 5, 16'hE002, {2'd2, 10'(slot_b)}, 6, 1'b1, 1'b0, 3), 40);
    send(cmd_iu(0, 0, 2, 5, 16'hE002, {2'd2, 10'(slot_b)}, 6, 1'b1, 1'b0, 2), 40);
    idle(30);
    check(delivered[2].size() == 3 && delivered[2][1].ccw_index == 2 && delivered[2][2].ccw_index == 3 &&
          delivered[2][2].buffer == 3, "old k=5 entry not delivered");
    finish_case("window_release");

    // Data header of the first CCW: by slot lookup through window 0 in the IU
    admit(3, 16'hF001, slot_a);
    send(cmd_iu(1, 0, 0, 0, 16'hF002, 16'hFFFF, 7, 1'b1, 1'b1, 0), 40);
    idle(30);
    slot_b = delivered[3][delivered[3].size() - 1].slot;
    delivered[3].delete();
    window(3, 1'b1, 2, slot_b);
    idle(2);
    send(cmd_iu(0, 0, 1, 2, 16'hF002, {2'd3, 10'(slot_b)}, 7, 1'b1, 1'b0, 1), 40);
    idle(30);
    check(delivered[3].size() == 0, "command 1 waits for the data header of 0");
    send(dh_iu(0, {2'd3, 10'(slot_b)}, 0, 99), 8);
    idle(30);
    send(dh_iu(0, {2'd3, 10'(slot_a)}, 0, 98), 8);
    idle(30);
    check(delivered[3].size() == 3, $sformatf("%0d delivered", delivered[3].size()));
    if (delivered[3].size() == 3) begin
      check(delivered[3][0].kind == OP_DATAHDR && delivered[3][0].credited && delivered[3][0].buffer == 99, "DH 0 through the window");
      check(delivered[3][1].kind == OP_CMD && delivered[3][1].ccw_index == 1, "then command 1");
      check(delivered[3][2].kind == OP_DATAHDR && !delivered[3][2].credited && delivered[3][2].slot == 10'(slot_a),
            "DH 0 of a windowless exchange goes direct");
    end
    finish_case("first_data_header");

    // Header checks: bad length, slice mismatch, device mismatch, window mismatch, k out of range
    send(cmd_iu(1, 0, 0, 0, 1, 16'hFFFF, 8, 1'b1, 1'b0, 0), 8);
    send(cmd_iu(1, 0, 0, 0, 1, 16'hFFFF, 4000, 1'b1, 1'b0, 0), 40);
    send(cmd_iu(0, 1, 1, 0, 1, {2'd3, 10'(slot_a)}, 6, 1'b1, 1'b0, 0), 40);
    send(cmd_iu(0, 1, 1, 0, 1, {2'd3, 10'(slot_a)}, 11, 1'b1, 1'b0, 0), 40);
    send(cmd_iu(0, 0, 2, 4, 16'hF002, {2'd3, 10'(slot_b)}, 7, 1'b1, 1'b0, 0), 40);
    send(cmd_iu(0, 0, 2 + WINDOW, 2, 16'hF002, {2'd3, 10'(slot_b)}, 7, 1'b1, 1'b0, 0), 40);
    send(ctl_iu(4'h7, 1, {2'd3, 10'(slot_a)}), 8);
    send(cmd_iu(0, 1, 1, 0, 16'hF00F, {2'd3, 10'(slot_a)}, 3, 1'b1, 1'b0, 0), 40);
    send(ctl_iu(CTL_ABORT, 16'hF00F, {2'd3, 10'(slot_a)}), 8);
    idle(30);
    check(count_header_drop == 7 && count_order_drop == 2,
          $sformatf("header drops %0d order drops %0d", count_header_drop, count_order_drop));
    for (int s = 0; s < 4; s++) check(delivered[s].size() == 0, "nothing delivered");
    finish_case("header_checks");

    // Retried commands and aborts bypass the reorder buffer
    send(cmd_iu(0, 1, 4, 0, 16'hF001, {2'd3, 10'(slot_a)}, 3, 1'b0, 1'b0, 0), 40);
    send(ctl_iu(CTL_ABORT, 16'hF001, {2'd3, 10'(slot_a)}), 8);
    idle(30);
    check(delivered[3].size() == 2 && delivered[3][0].retry && !delivered[3][0].credited &&
          delivered[3][0].ccw_index == 4 && delivered[3][1].kind == OP_ABORT, "retry then abort delivered");
    finish_case("retry_bypass");

    // A slice that stops taking ops holds only its own IUs
    @(negedge clk) op_ready[0] = 1'b0;
    for (int i = 0; i < 17; i++) send(cmd_iu(1, 0, 0, 0, i, 16'hFFFF, 0, 1'b1, 1'b0, i), 40);
    fork
      begin
        for (int i = 0; i < 24; i++) send(cmd_iu(1, 0, 0, 0, 16'hAB + i, 16'hFFFF, 0, 1'b1, 1'b0, 0), 40);
      end
      begin
        idle(60);
        check(!fr_iu_ready, "input held by the full slice");
        @(negedge clk) op_ready[0] = 1'b1;
      end
    join
    idle(100);
    check(delivered[0].size() == 41, $sformatf("%0d delivered to slice 0 (parked %0d, header drops %0d, order drops %0d, admitted %0d)",
          delivered[0].size(), count_parked, count_header_drop, count_order_drop, count_admitted));
    finish_case("back_pressure_one_slice");

    // Acknowledged status tags become OP_ACKED in their slice
    @(negedge clk);
    ft_ack_valid = 1'b1;
    ft_ack_tag   = {2'd2, 10'd33};
    @(negedge clk);
    ft_ack_tag   = {2'd0, 10'd34};
    @(negedge clk);
    ft_ack_valid = 1'b0;
    idle(30);
    check(delivered[2].size() == 1 && delivered[2][0].kind == OP_ACKED && delivered[2][0].slot == 10'd33, "ack in slice 2");
    check(delivered[0].size() == 1 && delivered[0][0].kind == OP_ACKED && delivered[0][0].slot == 10'd34, "ack in slice 0");
    finish_case("ack_ops");

    // An acknowledgement waits for the IU port to go empty and then queues behind the earlier IUs.
    // Commands 4 and 3 of slot_b wait in the reorder buffer for command 2, which follows the acknowledgement.
    fork
      begin
        send(cmd_iu(0, 0, 4, 2, 16'hF002, {2'd3, 10'(slot_b)}, 7, 1'b1, 1'b0, 4), 40);
        send(cmd_iu(0, 0, 3, 2, 16'hF002, {2'd3, 10'(slot_b)}, 7, 1'b1, 1'b0, 3), 40);
        send(cmd_iu(0, 0, 2, 2, 16'hF002, {2'd3, 10'(slot_b)}, 7, 1'b1, 1'b0, 2), 40);
      end
      begin
        @(negedge clk);
        @(negedge clk);
        ft_ack_valid = 1'b1;
        ft_ack_tag   = {2'd3, 10'd35};
        @(negedge clk);
        ft_ack_valid = 1'b0;
      end
    join
    idle(30);
    check(delivered[3].size() == 4, $sformatf("%0d ops in slice 3", delivered[3].size()));
    if (delivered[3].size() == 4) begin
      for (int i = 0; i < 3; i++)
        check(delivered[3][i].kind == OP_CMD && delivered[3][i].ccw_index == 16'(2 + i),
              $sformatf("commands first (op %0d is kind %0d k %0d)", i, delivered[3][i].kind, delivered[3][i].ccw_index));
      check(delivered[3][3].kind == OP_ACKED && delivered[3][3].slot == 10'd35, "ack behind them");
    end
    finish_case("ack_behind_earlier_ius");

    // Ops leave in arrival order across windows, and a direct IU stays behind earlier credited ones
    begin
      admit(4, 16'h7001, slot_x);
      admit(4, 16'h7002, slot_y);
      delivered[0].delete();
      window(0, 1'b1, 1, slot_x);
      window(0, 1'b1, 6, slot_y);
      idle(4);
      send(cmd_iu(0, 0, 1, 6, 16'h7002, {2'd0, 10'(slot_y)}, 4, 1'b1, 1'b0, 21), 40);
      send(cmd_iu(0, 0, 1, 1, 16'h7001, {2'd0, 10'(slot_x)}, 4, 1'b1, 1'b0, 11), 40);
      send(cmd_iu(0, 1, 0, 0, 16'h7002, {2'd0, 10'(slot_y)}, 4, 1'b1, 1'b0, 20), 40);
      send(cmd_iu(0, 0, 2, 1, 16'h7001, {2'd0, 10'(slot_x)}, 4, 1'b1, 1'b0, 12), 40);
      idle(30);
      check(delivered[0].size() == 4, $sformatf("%0d ops in slice 0", delivered[0].size()));
      if (delivered[0].size() == 4)
        check(delivered[0][0].buffer == 21 && delivered[0][1].buffer == 11 && delivered[0][2].retry &&
              delivered[0][3].buffer == 12, $sformatf("order %0d %0d %0d %0d", delivered[0][0].buffer,
              delivered[0][1].buffer, delivered[0][2].buffer, delivered[0][3].buffer));
    end
    finish_case("arrival_order_across_windows");

    // Window 1 of slice 0 expects k = 3, so L is at most 3 + W and k = 3 + W is over the credit. It must
    // not take the entry of k = 3, which shares k mod W.
    begin
      send(cmd_iu(0, 0, 3 + WINDOW, 1, 16'h7001, {2'd0, 10'(slot_x)}, 4, 1'b1, 1'b0, 77), 40);
      idle(20);
      check(count_order_drop == 1 && count_held == 0 && count_header_drop == 0,
            $sformatf("k = L: order drops %0d held %0d header drops %0d", count_order_drop, count_held, count_header_drop));
      send(cmd_iu(0, 0, 2 + WINDOW, 1, 16'h7001, {2'd0, 10'(slot_x)}, 4, 1'b1, 1'b0, 12 + WINDOW), 40);
      for (int k = 4; k < 2 + WINDOW; k++)
        send(cmd_iu(0, 0, k, 1, 16'h7001, {2'd0, 10'(slot_x)}, 4, 1'b1, 1'b0, 10 + k), 40);
      idle(20);
      check(delivered[0].size() == 0, "L - 1 held until k = 3");
      send(cmd_iu(0, 0, 3, 1, 16'h7001, {2'd0, 10'(slot_x)}, 4, 1'b0, 1'b0, 13), 40);
      idle(30);
      check(delivered[0].size() == WINDOW, $sformatf("%0d ops in slice 0", delivered[0].size()));
      for (int i = 0; i < delivered[0].size(); i++)
        check(delivered[0][i].ccw_index == 16'(3 + i) && delivered[0][i].buffer == 32'(13 + i),
              $sformatf("op %0d is k %0d buffer %0d", i, delivered[0][i].ccw_index, delivered[0][i].buffer));
    end
    finish_case("credit_limit_exclusive");

    // A data header carries k modulo 2,048, and its distance from the next expected CCW must also stay
    // below W. The data header of k = 1 + W, over the credit, must not take the entry of k = 1.
    begin
      int slot_z;
      admit(1300, 16'h7301, slot_z);
      window(0, 1'b1, 3, slot_z);
      idle(10);
      delivered[0].delete();
      send(dh_iu(3, {2'd0, 10'(slot_z)}, 1 + WINDOW, 32'h0BAD_0D01), 8);
      idle(20);
      check(count_order_drop == 1 && count_held == 0,
            $sformatf("data header at next + W: order drops %0d held %0d", count_order_drop, count_held));
      send(cmd_iu(0, 0, 1, 3, 16'h7301, {2'd0, 10'(slot_z)}, 1300, 1'b0, 1'b1, 32'h600D_0C01), 40);
      send(dh_iu(3, {2'd0, 10'(slot_z)}, 1, 32'h600D_0D01), 8);
      idle(30);
      check(delivered[0].size() == 2, $sformatf("%0d ops in slice 0", delivered[0].size()));
      if (delivered[0].size() == 2)
        check(delivered[0][0].kind == OP_CMD && delivered[0][1].kind == OP_DATAHDR &&
              delivered[0][1].buffer == 32'h600D_0D01,
              $sformatf("data header of k 1 carries buffer %08h", delivered[0][1].buffer));
    end
    finish_case("data_header_limit_exclusive");

    // A credited IU of the exchange in window 5 of slice 2 is held in the execute stage while that
    // window is released and given to another exchange. It must be dropped, and the new owner's
    // IUs must come through with their own fields.
    begin
      int owner_slot [4 * WINDOWS], owner_slice [4 * WINDOWS], owner_window [4 * WINDOWS], owner_ox [4 * WINDOWS],
          owner_device [4 * WINDOWS];
      int owners, fillers, stale_slot, fresh_slot, drops_before;
      bit held_across;

      // Every window of slices 1 to 3 but the one under test gets an exchange
      owners = 0;
      for (int s = 1; s < 4; s++)
        for (int w = 0; w < WINDOWS; w++) begin
          if (s == 2 && w == 5) continue;
          owner_slice[owners]  = s;
          owner_window[owners] = w;
          owner_ox[owners]     = 16'h5100 + owners;
          owner_device[owners] = 4 * (60 + owners) + s;
          admit(owner_device[owners], owner_ox[owners], owner_slot[owners]);
          window(s, 1'b1, w, owner_slot[owners]);
          owners++;
        end
      admit(10, 16'h5A01, stale_slot);
      window(2, 1'b1, 5, stale_slot);
      admit(14, 16'h5A02, fresh_slot);
      idle(10);
      for (int s = 0; s < 4; s++) delivered[s].delete();
      count_order_drop = 0;

      // Slice 0 stops, and first IUs for it leave a direct token that cannot move
      @(negedge clk) op_ready[0] = 1'b0;
      for (int i = 0; i < 20; i++) send(cmd_iu(1, 0, 0, 0, 16'h5200 + i, 16'hFFFF, 4 * (200 + i), 1'b1, 1'b0, i), 40);
      idle(20);

      // In-order commands of the other windows queue their tokens behind it until the queue is full
      fillers = 0;
      for (int k = 1; k <= WINDOW && !dut.token_full; k++)
        for (int i = 0; i < owners && !dut.token_full; i++) begin
          send(cmd_iu(0, 0, k, owner_window[i], owner_ox[i], {2'(owner_slice[i]), 10'(owner_slot[i])},
                      owner_device[i], 1'b1, 1'b0, 16'h6000 + 16 * i + k), 40);
          fillers++;
          idle(12);
        end
      check(dut.token_full, $sformatf("token queue not full after %0d in-order commands", fillers));

      // Command 3 of the window under test waits for 1 and 2, so it is held, not in order
      send(cmd_iu(0, 0, 3, 5, 16'h5A01, {2'd2, 10'(stale_slot)}, 10, 1'b1, 1'b0, 32'h0BAD_0003), 40);
      for (int i = 0; i < 20 && !(dut.exe_valid && dut.exe_op.buffer == 32'h0BAD_0003); i++) idle(1);
      check(dut.exe_valid && dut.exe_stall && dut.exe_op.buffer == 32'h0BAD_0003, "held command stalled in the execute stage");

      // Release the window, give it to the other exchange, and keep the stall well past two clocks
      window(2, 1'b0, 5, stale_slot);
      window(2, 1'b1, 5, fresh_slot);
      held_across = 1'b1;
      for (int i = 0; i < 12; i++) begin
        @(posedge clk);
        held_across &= dut.exe_valid && dut.exe_stall && dut.exe_op.buffer == 32'h0BAD_0003;
      end
      check(held_across, "held command stayed in the execute stage across the release");
      @(negedge clk) op_ready[0] = 1'b1;
      idle(200);
      drops_before = count_order_drop;
      for (int s = 0; s < 4; s++) delivered[s].delete();

      // The new owner sends commands 1 to 4 in order
      for (int k = 1; k <= 4; k++)
        send(cmd_iu(0, 0, k, 5, 16'h5A02, {2'd2, 10'(fresh_slot)}, 14, 1'b1, 1'b0, 32'h600D_0000 + k), 40);
      idle(40);
      check(drops_before == 1, $sformatf("%0d IUs dropped as out of order or range while the stall cleared, expected 1", drops_before));
      check(count_order_drop == 1, $sformatf("%0d order drops in all, expected 1 (the held command)", count_order_drop));
      foreach (delivered[2][i])
        check(delivered[2][i].ox_id != 16'h5A01 && delivered[2][i].buffer != 32'h0BAD_0003,
              $sformatf("op %0d (slot %0d, k %0d) carries the released exchange's command", i, delivered[2][i].slot,
                        delivered[2][i].ccw_index));
      check(delivered[2].size() == 4, $sformatf("%0d ops for the new owner, expected 4", delivered[2].size()));
      for (int i = 0; i < delivered[2].size() && i < 4; i++)
        check(delivered[2][i].slot == 10'(fresh_slot) && delivered[2][i].ccw_index == 16'(1 + i) &&
              delivered[2][i].buffer == 32'h600D_0000 + 1 + i,
              $sformatf("op %0d is slot %0d k %0d buffer %08h", i, delivered[2][i].slot, delivered[2][i].ccw_index,
                        delivered[2][i].buffer));
    end
    finish_case("held_iu_window_release");

    // A window token of slice 0 waits in the token queue behind a direct op of the stopped slice 3.
    // Meanwhile its window is released and given to another exchange, whose next expected command then
    // arrives in order behind a FIRST command of the same device. The old token must not drain the new
    // owner's command ahead of that FIRST command.
    begin
      int slot_old, slot_new, accepted_before;
      logic [15:0] passed_before;
      admit(1200, 16'h8A01, slot_old);
      admit(1204, 16'h8A02, slot_new);
      window(0, 1'b1, 9, slot_old);
      idle(10);
      for (int s = 0; s < 4; s++) delivered[s].delete();
      count_order_drop = 0;
      passed_before   = dut.passed;
      accepted_before = count_accepted;

      @(negedge clk) op_ready[3] = 1'b0;
      for (int i = 0; i < 20; i++) send(cmd_iu(1, 0, 0, 0, 16'h8300 + i, 16'hFFFF, 4 * (300 + i) + 3, 1'b1, 1'b0, i), 40);
      idle(20);

      send(cmd_iu(0, 0, 1, 9, 16'h8A01, {2'd0, 10'(slot_old)}, 1200, 1'b1, 1'b0, 32'h0BAD_0001), 40);
      idle(10);
      window(0, 1'b0, 9, slot_old);
      window(0, 1'b1, 9, slot_new);
      idle(10);
      send(cmd_iu(1, 0, 0, 0, 16'h8A03, 16'hFFFF, 1204, 1'b1, 1'b0, 32'h600D_0C00), 40);
      send(cmd_iu(0, 0, 1, 9, 16'h8A02, {2'd0, 10'(slot_new)}, 1204, 1'b1, 1'b0, 32'h600D_0B01), 40);
      idle(20);
      check(delivered[0].size() == 0, $sformatf("%0d ops reached slice 0 while the token queue was held", delivered[0].size()));

      @(negedge clk) op_ready[3] = 1'b1;
      idle(200);
      check(delivered[3].size() == 20, $sformatf("%0d first commands in slice 3, expected 20", delivered[3].size()));
      check(delivered[0].size() == 2, $sformatf("%0d ops in slice 0, expected 2", delivered[0].size()));
      foreach (delivered[0][i])
        $display("  slice 0 op %0d: ox %04h slot %0d k %0d first %0d credited %0d buffer %08h", i, delivered[0][i].ox_id,
                 delivered[0][i].slot, delivered[0][i].ccw_index, delivered[0][i].first, delivered[0][i].credited,
                 delivered[0][i].buffer);
      if (delivered[0].size() == 2) begin
        check(delivered[0][0].first && delivered[0][0].ox_id == 16'h8A03, "FIRST command of the same device delivered first");
        check(delivered[0][1].credited && delivered[0][1].slot == 10'(slot_new) && delivered[0][1].ccw_index == 1 &&
              delivered[0][1].buffer == 32'h600D_0B01, "then command 1 of the window's new owner");
      end
      foreach (delivered[0][i]) check(delivered[0][i].buffer != 32'h0BAD_0001, "released exchange's command delivered");
      check(dut.quiet && 16'(dut.passed - passed_before) == 16'(count_accepted - accepted_before),
            $sformatf("passed %0d of %0d accepted IUs", 16'(dut.passed - passed_before), count_accepted - accepted_before));
    end
    finish_case("queued_token_window_reassigned");

    // The same with the old token already at the head and draining, held only by the room of its own
    // slice's op FIFO while the window changes hands.
    begin
      int slot_old, slot_new, accepted_before;
      logic [15:0] passed_before;
      bit waiting;
      admit(1208, 16'h8B01, slot_old);
      admit(1212, 16'h8B02, slot_new);
      window(0, 1'b1, 10, slot_old);
      idle(10);
      for (int s = 0; s < 4; s++) delivered[s].delete();
      count_order_drop = 0;
      passed_before   = dut.passed;
      accepted_before = count_accepted;

      @(negedge clk) op_ready[0] = 1'b0;
      for (int i = 0; i < 12; i++) send(cmd_iu(1, 0, 0, 0, 16'h8400 + i, 16'hFFFF, 4 * (320 + i), 1'b1, 1'b0, i), 40);
      idle(20);

      send(cmd_iu(0, 0, 1, 10, 16'h8B01, {2'd0, 10'(slot_old)}, 1208, 1'b1, 1'b0, 32'h0BAD_0002), 40);
      idle(30);
      waiting = dut.active && dut.drain_window == {2'd0, WIN_W'(10)};
      check(waiting, "token of window 10 waiting in its drain");
      window(0, 1'b0, 10, slot_old);
      window(0, 1'b1, 10, slot_new);
      idle(10);
      send(cmd_iu(1, 0, 0, 0, 16'h8B03, 16'hFFFF, 1212, 1'b1, 1'b0, 32'h600D_0F00), 40);
      send(cmd_iu(0, 0, 1, 10, 16'h8B02, {2'd0, 10'(slot_new)}, 1212, 1'b1, 1'b0, 32'h600D_0E01), 40);
      idle(20);
      check(delivered[0].size() == 0, $sformatf("%0d ops taken by the stopped slice 0", delivered[0].size()));

      @(negedge clk) op_ready[0] = 1'b1;
      idle(200);
      check(delivered[0].size() == 14, $sformatf("%0d ops in slice 0, expected 14", delivered[0].size()));
      for (int i = 12; i < delivered[0].size(); i++)
        $display("  slice 0 op %0d: ox %04h slot %0d k %0d first %0d credited %0d buffer %08h", i, delivered[0][i].ox_id,
                 delivered[0][i].slot, delivered[0][i].ccw_index, delivered[0][i].first, delivered[0][i].credited,
                 delivered[0][i].buffer);
      if (delivered[0].size() == 14) begin
        check(delivered[0][12].first && delivered[0][12].ox_id == 16'h8B03, "FIRST command of the same device delivered first");
        check(delivered[0][13].credited && delivered[0][13].slot == 10'(slot_new) && delivered[0][13].ccw_index == 1 &&
              delivered[0][13].buffer == 32'h600D_0E01, "then command 1 of the window's new owner");
      end
      foreach (delivered[0][i]) check(delivered[0][i].buffer != 32'h0BAD_0002, "released exchange's command delivered");
      check(dut.quiet && 16'(dut.passed - passed_before) == 16'(count_accepted - accepted_before),
            $sformatf("passed %0d of %0d accepted IUs", 16'(dut.passed - passed_before), count_accepted - accepted_before));
    end
    finish_case("draining_token_window_reassigned");

    // A drain of window 11 stops for room in the middle of its held commands. The window is released and
    // given to another exchange, whose command at the drain's position arrives early and is held. When
    // room returns, the drain must not deliver that command ahead of the new owner's earlier ones.
    // Commands 1 to W - 1 carry DH and their data headers are held too, because W commands alone fit the
    // room that a drain needs to start, and the drain then stops just ahead of command W.
    begin
      int slot_old, slot_new, position, late_k, accepted_before;
      logic [15:0] passed_before;
      bit stopped;
      admit(1216, 16'h8C01, slot_old);
      admit(1220, 16'h8C02, slot_new);
      window(0, 1'b1, 11, slot_old);
      idle(10);
      for (int s = 0; s < 4; s++) delivered[s].delete();
      passed_before   = dut.passed;
      accepted_before = count_accepted;

      @(negedge clk) op_ready[0] = 1'b0;
      for (int i = 0; i < 9; i++) send(cmd_iu(1, 0, 0, 0, 16'h8500 + i, 16'hFFFF, 4 * (340 + i), 1'b1, 1'b0, i), 40);
      idle(20);
      for (int k = 2; k <= WINDOW; k++) begin
        send(cmd_iu(0, 0, k, 11, 16'h8C01, {2'd0, 10'(slot_old)}, 1216, 1'b1, k < WINDOW, 32'h0BAD_0100 + k), 40);
        if (k < WINDOW) send(dh_iu(11, {2'd0, 10'(slot_old)}, k, 32'h0BAD_0200 + k), 8);
      end
      send(dh_iu(11, {2'd0, 10'(slot_old)}, 1, 32'h0BAD_0201), 8);
      send(cmd_iu(0, 0, 1, 11, 16'h8C01, {2'd0, 10'(slot_old)}, 1216, 1'b1, 1'b1, 32'h0BAD_0101), 40);
      idle(30);
      stopped  = dut.active && !dut.drain_first && dut.drain_window == {2'd0, WIN_W'(11)};
      position = int'(dut.drain_k) % WINDOW;
      check(stopped, "drain of window 11 stopped for room after its first entry");

      window(0, 1'b0, 11, slot_old);
      window(0, 1'b1, 11, slot_new);
      idle(10);
      late_k = position < 2 ? position + WINDOW : position;
      send(cmd_iu(0, 0, late_k, 11, 16'h8C02, {2'd0, 10'(slot_new)}, 1220, 1'b1, 1'b0, 32'h600D_1000 + late_k), 40);
      idle(20);
      @(negedge clk) op_ready[0] = 1'b1;
      idle(100);
      foreach (delivered[0][i])
        check(delivered[0][i].ox_id != 16'h8C02, $sformatf("op %0d is k %0d of the new owner before its k 1 was sent", i,
                                                           delivered[0][i].ccw_index));

      for (int k = 1; k < late_k; k++)
        send(cmd_iu(0, 0, k, 11, 16'h8C02, {2'd0, 10'(slot_new)}, 1220, 1'b1, 1'b0, 32'h600D_1000 + k), 40);
      idle(60);
      begin
        int expected;
        expected = 1;
        foreach (delivered[0][i])
          if (delivered[0][i].ox_id == 16'h8C02) begin
            check(delivered[0][i].ccw_index == 16'(expected) && delivered[0][i].slot == 10'(slot_new) &&
                  delivered[0][i].buffer == 32'h600D_1000 + expected,
                  $sformatf("new owner's op is k %0d buffer %08h, expected k %0d", delivered[0][i].ccw_index,
                            delivered[0][i].buffer, expected));
            expected++;
          end
        check(expected == late_k + 1, $sformatf("%0d commands of the new owner delivered, expected %0d", expected - 1, late_k));
      end
      check(dut.quiet && 16'(dut.passed - passed_before) == 16'(count_accepted - accepted_before),
            $sformatf("passed %0d of %0d accepted IUs", 16'(dut.passed - passed_before), count_accepted - accepted_before));
    end
    finish_case("stopped_drain_window_reassigned");

    // CONTEXT ERRORS
    // Each store gets a planted double error in a word that the next IU reads, and the IU must be replaced
    // by an OP_CONTEXT for its slot with the store's sense, in its own place.
    begin
      int uncorrectable_before, seen;
      bit op_ok;
      uncorrectable_before = count_uncorrectable;
      admit(3 + 4 * 40, 16'h7A01, slot_a);
      delivered[3].delete();
      check(dut.u_slot_table.plant_error({2'd3, 10'(slot_a)}, 0, 20), "planted in the slot table");
      send(ctl_iu(CTL_ABORT, 16'h7A01, {2'd3, 10'(slot_a)}), 8);
      idle(30);
      check(delivered[3].size() == 1 && delivered[3][0].kind == OP_CONTEXT && delivered[3][0].slot == 10'(slot_a) &&
            delivered[3][0].buffer == 32'hECC0_0008, "slot table: abort replaced by OP_CONTEXT, sense 08");
      check(count_uncorrectable > uncorrectable_before, "slot table: uncorrectable counted");
    end
    finish_case("context_slot_table");

    begin
      admit(3 + 4 * 41, 16'h7B01, slot_a);
      window(3, 1'b1, 6, slot_a);
      idle(10);
      delivered[3].delete();
      check(dut.g_win_map[3].u_map.plant_error(slot_a, 0, 4), "planted in the window map");
      send(cmd_iu(0, 0, 1, 6, 16'h7B01, {2'd3, 10'(slot_a)}, 3 + 4 * 41, 1'b1, 1'b0, 1), 40);
      idle(30);
      check(delivered[3].size() == 1 && delivered[3][0].kind == OP_CONTEXT && delivered[3][0].slot == 10'(slot_a) &&
            delivered[3][0].buffer == 32'hECC0_0009, "window map: command replaced by OP_CONTEXT, sense 09");
      window(3, 1'b0, 6, slot_a);
      idle(10);
    end
    finish_case("context_window_map");

    begin
      admit(3 + 4 * 42, 16'h7C01, slot_a);
      window(3, 1'b1, 7, slot_a);
      idle(10);
      delivered[3].delete();
      send(cmd_iu(0, 0, 2, 7, 16'h7C01, {2'd3, 10'(slot_a)}, 3 + 4 * 42, 1'b1, 1'b0, 22), 40);
      send(cmd_iu(0, 0, 3, 7, 16'h7C01, {2'd3, 10'(slot_a)}, 3 + 4 * 42, 1'b1, 1'b0, 33), 40);
      idle(20);
      check(count_held == 2, "two commands held");
      check(dut.u_rob.plant_error({2'd3, WIN_W'(7), 2'(2), 1'b0}, 0, 1), "planted in the reorder buffer");
      send(cmd_iu(0, 0, 1, 7, 16'h7C01, {2'd3, 10'(slot_a)}, 3 + 4 * 42, 1'b1, 1'b0, 11), 40);
      idle(40);
      check(delivered[3].size() == 3, $sformatf("reorder buffer: %0d ops", delivered[3].size()));
      if (delivered[3].size() == 3) begin
        check(delivered[3][0].kind == OP_CMD && delivered[3][0].ccw_index == 1, "command 1 first");
        check(delivered[3][1].kind == OP_CONTEXT && delivered[3][1].slot == 10'(slot_a) &&
              delivered[3][1].buffer == 32'hECC0_000A, "command 2 replaced by OP_CONTEXT, sense 0A");
        check(delivered[3][2].kind == OP_CMD && delivered[3][2].ccw_index == 3, "command 3 still delivered");
      end
      window(3, 1'b0, 7, slot_a);
      idle(10);
    end
    finish_case("context_reorder_buffer");

    begin
      admit(3 + 4 * 43, 16'h7D01, slot_a);
      check(dut.g_first_dh[3].u_first_dh.plant_error(slot_a, 0, 1), "planted in the first-command DH bit");
      window(3, 1'b1, 8, slot_a);
      idle(10);
      delivered[3].delete();
      send(cmd_iu(0, 0, 1, 8, 16'h7D01, {2'd3, 10'(slot_a)}, 3 + 4 * 43, 1'b1, 1'b0, 1), 40);
      idle(30);
      check(delivered[3].size() == 1 && delivered[3][0].kind == OP_CONTEXT && delivered[3][0].slot == 10'(slot_a) &&
            delivered[3][0].buffer == 32'hECC0_000B, "first-command DH bit: command replaced by OP_CONTEXT, sense 0B");
      window(3, 1'b0, 8, slot_a);
      idle(10);
      // The next exchange in that window is served normally.
      admit(3 + 4 * 44, 16'h7D02, slot_b);
      window(3, 1'b1, 8, slot_b);
      idle(10);
      delivered[3].delete();
      send(cmd_iu(0, 0, 1, 8, 16'h7D02, {2'd3, 10'(slot_b)}, 3 + 4 * 44, 1'b1, 1'b0, 1), 40);
      idle(30);
      check(delivered[3].size() == 1 && delivered[3][0].kind == OP_CMD, "next owner of the window served");
      window(3, 1'b0, 8, slot_b);
      idle(10);
    end
    finish_case("context_first_dh");

    // A double error in one copy of a free slot number is corrected from the other copy, and only one
    // in both copies loses the slot.
    begin
      int slots[$], uncorrectable_before, corrected_before, gaps;
      for (int copies = 1; copies <= 2; copies++) begin
        uncorrectable_before = count_uncorrectable;
        corrected_before     = count_corrected;
        check(dut.g_free[2].u_free.u_list.plant_error(2, 0, 5), "planted in the free list");
        if (copies == 2) check(dut.g_free[2].u_free.u_copy.plant_error(2, 1, 6), "planted in the copy");
        slots.delete();
        for (int i = 0; i < 10; i++) begin
          admit(2 + 4 * (100 + 10 * copies + i), 16'h7E00 + 16 * copies + i, slot);
          slots.push_back(slot);
        end
        gaps = slots[9] - slots[0] - 9;
        for (int i = 1; i < 10; i++)
          if (slots[i] <= slots[i - 1]) gaps = -100;
        // Each word leaves the list once, so its error is counted exactly once.
        if (copies == 1) begin
          check(gaps == 0, $sformatf("one copy: %0d slots skipped", gaps));
          check(count_corrected == corrected_before + 1 && count_uncorrectable == uncorrectable_before,
                $sformatf("one copy: %0d corrected and %0d uncorrectable counted, expected 1 and 0",
                          count_corrected - corrected_before, count_uncorrectable - uncorrectable_before));
        end else begin
          check(gaps == 1, $sformatf("both copies: %0d slots skipped", gaps));
          check(count_uncorrectable == uncorrectable_before + 1 && count_corrected == corrected_before,
                $sformatf("both copies: %0d corrected and %0d uncorrectable counted, expected 0 and 1",
                          count_corrected - corrected_before, count_uncorrectable - uncorrectable_before));
        end
      end
    end
    finish_case("context_free_list");

    // A parked first command read with an uncorrectable error is ended with ST_CONTEXT and never admitted.
    begin
      int next;
      force dut.free_out_valid[0] = 1'b0;
      for (int i = 0; i < 4; i++) send(cmd_iu(1, 0, 0, 0, 16'h7F00 + i, 16'hFFFF, 4 * (200 + i), 1'b1, 1'b0, i), 40);
      idle(30);
      check(count_parked == 4, $sformatf("%0d parked", count_parked));
      next = int'(park.read_pointer[0]);
      check(park.u_park.plant_error({2'd0, 5'(next)}, 0, 1), "planted in the park");
      delivered[0].delete();
      statuses.delete();
      release dut.free_out_valid[0];
      idle(60);
      check(statuses.size() == 1 && statuses[0].status == ST_CONTEXT && statuses[0].sense == 32'hECC0_000C &&
            statuses[0].ox_id == 16'h7F01 && statuses[0].slot == '1, "bad parked command ended with ST_CONTEXT");
      check(delivered[0].size() == 3, $sformatf("%0d admitted", delivered[0].size()));
      if (delivered[0].size() == 3)
        check(delivered[0][0].ox_id == 16'h7F00 && delivered[0][1].ox_id == 16'h7F02 && delivered[0][2].ox_id == 16'h7F03,
              "the others admitted in order");
      check(!park_nonempty[0], "park empty");
    end
    finish_case("context_park");

    // LOST FREE SLOT NUMBERS
    // Slice 3 is emptied and given known free slots, so the order of its list is known. A number lost in
    // both copies must come back once the words behind it have left, and must be admitted in its turn.
    begin
      int freed[$], expected[$], got[$], stored, lost_index, uncorrectable_before, drain;
      drain = int'(dut.g_free[3].u_free.count);
      for (int i = 0; i < drain; i++) send(cmd_iu(1, 0, 0, 0, 16'h3000 + i, 16'hFFFF, 3 + 4 * (i % 500), 1'b1, 1'b0, i), 40);
      for (int i = 0; i < 400 && !dut.quiet; i++) idle(1);
      idle(30);
      check(dut.g_free[3].u_free.count == 0 && count_parked == 0,
            $sformatf("slice 3 not emptied: %0d free, %0d parked", dut.g_free[3].u_free.count, count_parked));
      finish_case("context_free_list_drain");

      for (int i = 0; i < 12; i++) begin
        free(3, 200 + i);
        freed.push_back(200 + i);
      end
      idle(20);
      uncorrectable_before = count_uncorrectable;
      stored     = int'(dut.g_free[3].u_free.u_list.stored);
      lost_index = freed.size() - stored;
      check(dut.g_free[3].u_free.u_list.plant_error(0, 0, 5) && dut.g_free[3].u_free.u_copy.plant_error(0, 1, 6),
            "planted in both copies");
      expected = freed;
      expected.delete(lost_index);
      expected.push_back(freed[lost_index]);
      for (int i = 0; i < freed.size(); i++) begin
        int slot_n;
        admit(3 + 4 * (300 + i), 16'h3400 + i, slot_n);
        got.push_back(slot_n);
      end
      check(got == expected, $sformatf("admitted %p, expected %p (slot %0d lost and found again)", got, expected,
                                       freed[lost_index]));
      check(count_uncorrectable == uncorrectable_before + 1,
            $sformatf("%0d uncorrectable counted, expected 1", count_uncorrectable - uncorrectable_before));
      check(count_parked == 0, $sformatf("%0d parked", count_parked));
    end
    finish_case("context_free_list_found_again");

    // A second loss while the words behind the first are still leaving: both numbers stay out, each
    // loss is counted, and a first command that finds the list empty is parked.
    begin
      int freed[$], expected[$], got[$], stored, first_lost, second_lost, uncorrectable_before, resumed;
      for (int i = 0; i < 12; i++) begin
        free(3, 300 + i);
        freed.push_back(300 + i);
      end
      idle(20);
      uncorrectable_before = count_uncorrectable;
      stored      = int'(dut.g_free[3].u_free.u_list.stored);
      first_lost  = freed.size() - stored;
      second_lost = first_lost + 3;
      check(dut.g_free[3].u_free.u_list.plant_error(0, 0, 5) && dut.g_free[3].u_free.u_copy.plant_error(0, 1, 6) &&
            dut.g_free[3].u_free.u_list.plant_error(3, 2, 7) && dut.g_free[3].u_free.u_copy.plant_error(3, 3, 8),
            "planted two words in both copies");
      expected = freed;
      expected.delete(second_lost);
      expected.delete(first_lost);
      for (int i = 0; i < expected.size(); i++) begin
        int slot_n;
        admit(3 + 4 * (320 + i), 16'h3500 + i, slot_n);
        got.push_back(slot_n);
      end
      check(got == expected, $sformatf("admitted %p, expected %p", got, expected));
      check(count_uncorrectable == uncorrectable_before + 2,
            $sformatf("%0d uncorrectable counted, expected 2", count_uncorrectable - uncorrectable_before));
      send(cmd_iu(1, 0, 0, 0, 16'h35F0, 16'hFFFF, 3 + 4 * 340, 1'b1, 1'b0, 0), 40);
      idle(60);
      check(count_parked == 1 && delivered[3].size() == expected.size(),
            $sformatf("first command with the list empty: %0d parked, %0d ops", count_parked,
                      delivered[3].size() - expected.size()));
      free(3, 400);
      idle(40);
      resumed = delivered[3].size() > expected.size() ? int'(delivered[3][expected.size()].slot) : -1;
      check(resumed == 400, $sformatf("parked command resumed into slot %0d, expected 400", resumed));
      foreach (delivered[3][i])
        check(int'(delivered[3][i].slot) != freed[first_lost] && int'(delivered[3][i].slot) != freed[second_lost],
              $sformatf("slot %0d, lost with another loss during its search, admitted again", delivered[3][i].slot));
    end
    finish_case("context_free_list_second_loss");

    // The failed search took its numbers out of the sum, so a later loss is found again.
    begin
      int freed[$], expected[$], got[$], stored, lost_index, uncorrectable_before;
      for (int i = 0; i < 6; i++) begin
        free(3, 500 + i);
        freed.push_back(500 + i);
      end
      idle(20);
      uncorrectable_before = count_uncorrectable;
      stored     = int'(dut.g_free[3].u_free.u_list.stored);
      lost_index = freed.size() - stored;
      check(dut.g_free[3].u_free.u_list.plant_error(0, 4, 9) && dut.g_free[3].u_free.u_copy.plant_error(0, 0, 2),
            "planted in both copies");
      expected = freed;
      expected.delete(lost_index);
      expected.push_back(freed[lost_index]);
      for (int i = 0; i < freed.size(); i++) begin
        int slot_n;
        admit(3 + 4 * (350 + i), 16'h3600 + i, slot_n);
        got.push_back(slot_n);
      end
      check(got == expected, $sformatf("admitted %p, expected %p", got, expected));
      check(count_uncorrectable == uncorrectable_before + 1,
            $sformatf("%0d uncorrectable counted, expected 1", count_uncorrectable - uncorrectable_before));
    end
    finish_case("context_free_list_after_second_loss");

    // A second loss while the number found by the first waits for its push, because the slice frees a
    // slot in every clock. The waiting number is not in the list, so it must not stay in the second
    // search's sum, or that search returns the XOR of both numbers, a slot in use.
    begin
      int pushed[$], freed[int], got[int], stored, first_lost, second_lost, run_start, run_end, second_at;
      int admitted, slot_n, uncorrectable_before;
      bit running;
      uncorrectable_before = count_uncorrectable;
      for (int i = 0; i < 8; i++) begin
        free(3, 700 + i);
        freed[700 + i] = 1;
      end
      idle(20);
      stored     = int'(dut.g_free[3].u_free.u_list.stored);
      first_lost = 708 - stored;
      check(dut.g_free[3].u_free.u_list.plant_error(0, 0, 5) && dut.g_free[3].u_free.u_copy.plant_error(0, 1, 6),
            "first word planted in both copies");
      for (int i = 0; i < 4; i++) begin
        admit(3 + 4 * (410 + i), 16'h3800 + i, slot_n);
        got[slot_n]++;
      end

      // Numbers behind the first search's last word, one of them lost too
      pushed.push_back(707);
      for (int i = 0; i < 8; i++) begin
        free(3, 720 + i);
        freed[720 + i] = 1;
        pushed.push_back(720 + i);
      end
      idle(20);
      stored      = int'(dut.g_free[3].u_free.u_list.stored);
      second_lost = pushed[pushed.size() - stored + 2];
      check(dut.g_free[3].u_free.u_list.plant_error(2, 2, 7) && dut.g_free[3].u_free.u_copy.plant_error(2, 3, 8),
            "second word planted in both copies");

      // Frees in every clock, and the admissions that end the first search and reach the second word
      second_at = -1;
      running   = 1'b1;
      fork
        begin
          @(negedge clk);
          run_start = int'(cycle);
          for (int i = 0; i < 290; i++) begin
            free_valid[3] = 1'b1;
            free_slot[3]  = 10'(730 + i);
            freed[730 + i] = 1;
            @(negedge clk);
          end
          free_valid[3] = 1'b0;
          run_end = int'(cycle);
        end
        begin
          idle(20);
          for (int i = 0; i < 6; i++) begin
            send(cmd_iu(1, 0, 0, 0, 16'h3810 + i, 16'hFFFF, 3 + 4 * (420 + i), 1'b1, 1'b0, i), 40);
            idle(15);
          end
        end
        begin
          while (running && second_at < 0) begin
            @(posedge clk);
            if (dut.g_free[3].u_free.uncorrectable) second_at = int'(cycle);
          end
        end
      join_any
      wait (!free_valid[3]);
      running = 1'b0;
      idle(40);
      check(second_at > run_start && second_at < run_end,
            $sformatf("scenario not reached: second loss at clock %0d, frees from %0d to %0d", second_at, run_start, run_end));

      // Every freed number must be admitted exactly once, the two lost ones included
      for (int i = 4; i < delivered[3].size(); i++) got[delivered[3][i].slot]++;
      admitted = 0;
      foreach (got[slot]) admitted += got[slot];
      while (admitted < freed.size()) begin
        admit(3 + 4 * (430 + admitted % 64), 16'h3900 + admitted, slot_n);
        if (slot_n < 0) break;
        got[slot_n]++;
        admitted++;
      end
      foreach (got[slot])
        check(freed.exists(slot) && got[slot] == 1, $sformatf("slot %0d admitted %0d times, %s", slot, got[slot],
                                                              freed.exists(slot) ? "freed once" : "never freed"));
      check(admitted == freed.size() && got.exists(first_lost) && got.exists(second_lost),
            $sformatf("%0d of %0d freed slots admitted, lost slots %0d and %0d %0s and %0s", admitted, freed.size(),
                      first_lost, second_lost, got.exists(first_lost) ? "found" : "missing",
                      got.exists(second_lost) ? "found" : "missing"));
      check(count_uncorrectable == uncorrectable_before + 2,
            $sformatf("%0d uncorrectable counted, expected 2", count_uncorrectable - uncorrectable_before));
    end
    finish_case("context_free_list_loss_while_restore_waits");

    // A flipped count of noted words during a search. The parity follows the copy pop by pop, so a
    // search that ends a pop late or early would return the lost number XOR other numbers, a slot in
    // use. The count is kept twice, so either flip must return nothing: the lost slot stays out and
    // every other freed slot is admitted exactly once. The late case flips the count itself upwards,
    // the early case its second copy downwards, and numbers freed after the flip follow the noted words.
    for (int late = 1; late >= 0; late--) begin
      int freed[$], got[int], stored, lost_slot, admitted, slot_n, uncorrectable_before, base, flip;
      string direction;
      if (late) direction = "late";
      else direction = "early";
      freed.delete();
      got.delete();
      uncorrectable_before = count_uncorrectable;
      base = late ? 100 : 130;
      for (int i = 0; i < 12; i++) begin
        free(3, base + i);
        freed.push_back(base + i);
      end
      idle(20);
      stored    = int'(dut.g_free[3].u_free.u_list.stored);
      lost_slot = freed[freed.size() - stored];
      check(dut.g_free[3].u_free.u_list.plant_error(0, 0, 5) && dut.g_free[3].u_free.u_copy.plant_error(0, 1, 6),
            "planted in both copies");
      admitted = 0;
      while (!dut.g_free[3].u_free.searching && admitted < 8) begin
        admit(3 + 4 * (450 + admitted), 16'h3A00 + 16 * late + admitted, slot_n);
        got[slot_n]++;
        admitted++;
      end
      check(dut.g_free[3].u_free.searching, "scenario not reached: no search after the loss");
      @(negedge clk);
      flip = 0;
      if (late) begin
        while (dut.g_free[3].u_free.left[flip]) flip++;
        dut.g_free[3].u_free.left[flip] = 1'b1;
      end else begin
        while (!dut.g_free[3].u_free.left_inverse[flip]) flip++;
        dut.g_free[3].u_free.left_inverse[flip] = 1'b0;
      end
      for (int i = 0; i < 6; i++) begin
        free(3, base + 20 + i);
        freed.push_back(base + 20 + i);
      end
      idle(20);
      while (admitted < freed.size() - 1) begin
        admit(3 + 4 * (460 + admitted % 32), 16'h3A40 + 64 * late + admitted, slot_n);
        if (slot_n < 0) break;
        got[slot_n]++;
        admitted++;
      end
      idle(40);
      foreach (got[slot])
        check(slot != lost_slot && got[slot] == 1 && slot inside {freed},
              $sformatf("%s flip: slot %0d admitted %0d times, %s", direction, slot, got[slot],
                        slot == lost_slot ? "the lost slot" : "never freed"));
      check(admitted == freed.size() - 1 && dut.g_free[3].u_free.count == 0 && !dut.g_free[3].u_free.restore_valid,
            $sformatf("%s flip: %0d of %0d admitted, %0d left in the list", direction, admitted,
                      freed.size() - 1, dut.g_free[3].u_free.count));
      check(count_uncorrectable == uncorrectable_before + 1,
            $sformatf("%0d uncorrectable counted, expected 1", count_uncorrectable - uncorrectable_before));
      finish_case(late ? "context_free_list_left_late" : "context_free_list_left_early");
    end

    // LOST WINDOW RELEASE
    // The slice frees window 9 of slice 3 without a release, as after an uncorrectable EXCH word that read
    // win_held clear, and gives it to another slot. The old exchange's IUs must find no window, and the
    // new owner's must arrive in order. Once the old slot is freed and admitted to again, its new
    // exchange must find no window either.
    begin
      int slot_old, slot_new, slot_next, drops_before, owner_ops, old_ops;
      free(3, 600);
      admit(3 + 4 * 400, 16'h3701, slot_old);
      check(slot_old == 600, $sformatf("old exchange in slot %0d, expected 600", slot_old));
      window(3, 1'b1, 9, slot_old);
      idle(10);
      delivered[3].delete();
      send(cmd_iu(0, 0, 1, 9, 16'h3701, {2'd3, 10'(slot_old)}, 3 + 4 * 400, 1'b1, 1'b1, 32'h0BAD_3701), 40);
      idle(30);
      check(delivered[3].size() == 0, "old exchange's command 1 held for its data header in window 9");
      free(3, 601);
      admit(3 + 4 * 401, 16'h3702, slot_new);
      check(slot_new == 601, $sformatf("new owner in slot %0d, expected 601", slot_new));
      window(3, 1'b1, 9, slot_new);
      idle(10);
      for (int s = 0; s < 4; s++) delivered[s].delete();
      drops_before = count_order_drop;

      // Late IUs of the old exchange, then the new owner's commands 1 and 2
      send(dh_iu(9, {2'd3, 10'(slot_old)}, 1, 32'h0BAD_3D01), 8);
      send(cmd_iu(0, 0, 2, 9, 16'h3701, {2'd3, 10'(slot_old)}, 3 + 4 * 400, 1'b1, 1'b0, 32'h0BAD_3702), 40);
      idle(20);
      send(cmd_iu(0, 0, 1, 9, 16'h3702, {2'd3, 10'(slot_new)}, 3 + 4 * 401, 1'b1, 1'b0, 32'h600D_3701), 40);
      send(cmd_iu(0, 0, 2, 9, 16'h3702, {2'd3, 10'(slot_new)}, 3 + 4 * 401, 1'b1, 1'b0, 32'h600D_3702), 40);
      idle(40);
      owner_ops = 0;
      old_ops   = 0;
      foreach (delivered[3][i]) begin
        if (delivered[3][i].slot == 10'(slot_new)) begin
          owner_ops++;
          check(delivered[3][i].kind == OP_CMD && delivered[3][i].credited && delivered[3][i].ccw_index == 16'(owner_ops) &&
                delivered[3][i].buffer == 32'h600D_3700 + owner_ops,
                $sformatf("new owner's op %0d is kind %0d k %0d buffer %08h", owner_ops, delivered[3][i].kind,
                          delivered[3][i].ccw_index, delivered[3][i].buffer));
        end else begin
          old_ops++;
          check(delivered[3][i].slot == 10'(slot_old) && delivered[3][i].kind == OP_DATAHDR && !delivered[3][i].credited,
                $sformatf("old slot's op kind %0d k %0d credited %0d delivered, only its data header goes direct",
                          delivered[3][i].kind, delivered[3][i].ccw_index, delivered[3][i].credited));
        end
      end
      check(owner_ops == 2 && old_ops == 1, $sformatf("%0d commands of the new owner and %0d ops of the old slot delivered, expected 2 and 1",
                                                      owner_ops, old_ops));
      check(count_order_drop == drops_before + 1,
            $sformatf("%0d order drops, expected 1 for the old command", count_order_drop - drops_before));

      // The old slot is freed and admitted to again. The new exchange's data header of CCW 0 has no window.
      free(3, slot_old);
      admit(3 + 4 * 402, 16'h3703, slot_next);
      check(slot_next == slot_old, $sformatf("next exchange in slot %0d, expected %0d", slot_next, slot_old));
      for (int s = 0; s < 4; s++) delivered[s].delete();
      send(dh_iu(0, {2'd3, 10'(slot_next)}, 0, 32'h600D_3D00), 8);
      idle(30);
      check(delivered[3].size() == 1 && delivered[3][0].kind == OP_DATAHDR && !delivered[3][0].credited &&
            delivered[3][0].slot == 10'(slot_next) && delivered[3][0].buffer == 32'h600D_3D00,
            $sformatf("data header of CCW 0 in the reused slot: %0d ops", delivered[3].size()));

      // Its own window then works as usual, and the window's other owner is not disturbed
      window(3, 1'b1, 12, slot_next);
      idle(10);
      for (int s = 0; s < 4; s++) delivered[s].delete();
      send(cmd_iu(0, 0, 1, 12, 16'h3703, {2'd3, 10'(slot_next)}, 3 + 4 * 402, 1'b1, 1'b0, 32'h600D_3711), 40);
      send(cmd_iu(0, 0, 3, 9, 16'h3702, {2'd3, 10'(slot_new)}, 3 + 4 * 401, 1'b0, 1'b0, 32'h600D_3703), 40);
      idle(30);
      check(delivered[3].size() == 2 && delivered[3][0].slot == 10'(slot_next) && delivered[3][0].ccw_index == 1 &&
            delivered[3][1].slot == 10'(slot_new) && delivered[3][1].ccw_index == 3 &&
            delivered[3][1].buffer == 32'h600D_3703, $sformatf("%0d ops after the reuse", delivered[3].size()));
      window(3, 1'b0, 12, slot_next);
      window(3, 1'b0, 9, slot_new);
      idle(10);
    end
    finish_case("context_lost_window_release");

    // Slot-table and window-map words read after a wait, and read in the clock of their write
    context_wait_case("context_wait_slot_table_fix", 1'b0, 1'b0, 2 + 4 * 450, 16'h7401, 20);
    context_wait_case("context_wait_slot_table_fail", 1'b0, 1'b1, 2 + 4 * 451, 16'h7402, 21);
    context_wait_case("context_wait_window_map_fix", 1'b1, 1'b0, 2 + 4 * 452, 16'h7403, 22);
    context_wait_case("context_wait_window_map_fail", 1'b1, 1'b1, 2 + 4 * 453, 16'h7404, 23);
    context_collide_case("context_collide_window_map_fix", 1'b1, 1'b0, 2 + 4 * 454, 16'h7405, 24);
    context_collide_case("context_collide_window_map_fail", 1'b1, 1'b1, 2 + 4 * 455, 16'h7406, 25);
    context_collide_case("context_collide_slot_table_fix", 1'b0, 1'b0, 2 + 4 * 456, 16'h7407, 0);
    context_collide_case("context_collide_slot_table_fail", 1'b0, 1'b1, 2 + 4 * 457, 16'h7408, 0);

    // Clocks through the classifier for each kind of IU, each sent into an idle pipeline
    begin
      int slot_p, slot_q, first_clocks, next_clocks, late_clocks, held_clocks, dh_clocks, direct_dh_clocks, retry_clocks;
      int freed_clocks;
      for (int s = 0; s < 4; s++) begin
        delivered[s].delete();
        delivered_cycle[s].delete();
      end
      idle(10);
      timed_send(cmd_iu(1, 0, 0, 0, 16'h9001, 16'hFFFF, 1600, 1'b1, 1'b0, 32'h7000_0000), 40, 0, 0, first_clocks);
      slot_p = delivered[0].size() > 0 ? int'(delivered[0][0].slot) : 0;
      window(0, 1'b1, 13, slot_p);
      idle(20);
      timed_send(cmd_iu(0, 0, 1, 13, 16'h9001, {2'd0, 10'(slot_p)}, 1600, 1'b1, 1'b0, 32'h7000_0001), 40, 0, 1, next_clocks);
      idle(20);
      send(cmd_iu(0, 0, 3, 13, 16'h9001, {2'd0, 10'(slot_p)}, 1600, 1'b1, 1'b0, 32'h7000_0003), 40);
      idle(20);
      timed_send(cmd_iu(0, 0, 2, 13, 16'h9001, {2'd0, 10'(slot_p)}, 1600, 1'b1, 1'b0, 32'h7000_0002), 40, 0, 3, held_clocks);
      late_clocks = delivered[0].size() > 2 ? int'(delivered_cycle[0][2] - accepted_cycle) : -1;
      idle(20);
      send(cmd_iu(0, 0, 4, 13, 16'h9001, {2'd0, 10'(slot_p)}, 1600, 1'b1, 1'b1, 32'h7000_0004), 40);
      idle(20);
      check(delivered[0].size() == 4, "command 4 held until its data header");
      timed_send(dh_iu(13, {2'd0, 10'(slot_p)}, 4, 32'h7000_0D04), 8, 0, 5, dh_clocks);
      freed_clocks = delivered[0].size() > 5 ? int'(delivered_cycle[0][4] - accepted_cycle) : -1;
      idle(20);
      timed_send(cmd_iu(0, 1, 2, 0, 16'h9001, {2'd0, 10'(slot_p)}, 1600, 1'b1, 1'b0, 32'h7000_0E02), 40, 0, 6, retry_clocks);
      idle(20);
      send(cmd_iu(1, 0, 0, 0, 16'h9002, 16'hFFFF, 1604, 1'b1, 1'b1, 32'h7100_0000), 40);
      idle(30);
      slot_q = delivered[0].size() > 7 ? int'(delivered[0][7].slot) : 0;
      timed_send(dh_iu(0, {2'd0, 10'(slot_q)}, 0, 32'h7100_0D00), 8, 0, 8, direct_dh_clocks);
      idle(20);
      $display("  clocks: first %0d, in order %0d, late %0d, held behind it %0d, data header %0d and its command %0d, retry %0d, windowless data header %0d",
               first_clocks, next_clocks, late_clocks, held_clocks, dh_clocks, freed_clocks, retry_clocks, direct_dh_clocks);
      check(first_clocks >= 0 && first_clocks <= 13 && retry_clocks >= 0 && retry_clocks <= 13 &&
            direct_dh_clocks >= 0 && direct_dh_clocks <= 13, "direct ops within 13 clocks");
      check(next_clocks >= 0 && next_clocks <= 15 && late_clocks >= 0 && late_clocks <= 15 && freed_clocks >= 0 &&
            freed_clocks <= 15, "in-order credited IUs and a command freed by its data header within 15 clocks");
      check(dh_clocks >= 0 && dh_clocks <= 17, "data header that frees its command within 17 clocks");
      check(held_clocks >= 0 && held_clocks <= 17, "held IU within 17 clocks of its release");
      check(delivered[0].size() == 9, $sformatf("%0d ops in slice 0, expected 9", delivered[0].size()));
      if (delivered[0].size() == 9) begin
        check(delivered[0][1].ccw_index == 1 && delivered[0][2].ccw_index == 2 && delivered[0][3].ccw_index == 3 &&
              delivered[0][4].ccw_index == 4 && delivered[0][5].kind == OP_DATAHDR && delivered[0][6].retry &&
              delivered[0][8].kind == OP_DATAHDR && !delivered[0][8].credited, "op order and kinds");
      end
    end
    finish_case("delivery_clocks");

    // COMMANDS HELD FOR THEIR DATA HEADERS
    // Each round sends the IUs of four CCWs of one window in a random order, some gaps between them,
    // and a DH flag on a random half of the commands. Every command with DH must leave right ahead of its
    // data header, at least the 15 clocks of a freed command after that header, and the ops must come in
    // chain order. The random orders
    // meet a data header that frees its command while an earlier drain is still on its way there.
    begin
      int slot_h, base, count, first_k;
      logic [319:0] ius[$];
      logic         flagged[4];
      longint       header_cycle[4];
      int           expected[$];
      void'($urandom(34));
      free(0, 700);
      admit(1612, 16'hA501, slot_h);
      check(slot_h >= 0, "exchange admitted");
      window(0, 1'b1, 30, slot_h);
      idle(10);
      for (int round = 0; round < 60; round++) begin
        delivered[0].delete();
        delivered_cycle[0].delete();
        ius.delete();
        expected.delete();
        first_k = 1 + 4 * round;
        for (int c = 0; c < 4; c++) begin
          flagged[c] = $urandom_range(1);
          ius.push_back(cmd_iu(0, 0, first_k + c, 30, 16'hA501, {2'd0, 10'(slot_h)}, 1612, 1'b1, flagged[c], 32'hA000 + first_k + c));
          if (flagged[c]) ius.push_back(dh_iu(30, {2'd0, 10'(slot_h)}, first_k + c, 32'hD000 + first_k + c));
          expected.push_back(2 * c);
          if (flagged[c]) expected.push_back(2 * c + 1);
        end
        ius.shuffle();
        foreach (ius[i]) begin
          send(ius[i], ius[i][31:28] == IU_DATAHDR ? 8 : 40);
          if (ius[i][31:28] == IU_DATAHDR) header_cycle[int'(ius[i][DH_K_W-1:0]) - first_k] = accepted_cycle;
          idle($urandom_range(3) == 0 ? $urandom_range(20) : 0);
        end
        idle(60);
        count = delivered[0].size();
        check(count == expected.size(), $sformatf("round %0d: %0d ops, expected %0d", round, count, expected.size()));
        for (int i = 0; i < count && i < expected.size(); i++) begin
          int c;
          c = expected[i] / 2;
          check(delivered[0][i].ccw_index == 16'(first_k + c) && delivered[0][i].slot == 10'(slot_h) &&
                delivered[0][i].kind == (expected[i] % 2 ? OP_DATAHDR : OP_CMD),
                $sformatf("round %0d: op %0d is kind %0d k %0d, expected k %0d %s", round, i, delivered[0][i].kind,
                          delivered[0][i].ccw_index, first_k + c, expected[i] % 2 ? "data header" : "command"));
          if (expected[i] % 2 == 0 && flagged[c])
            check(delivered_cycle[0][i] >= header_cycle[c] + 15,
                  $sformatf("round %0d: command %0d left %0d clocks after its data header was accepted, under 15", round,
                            first_k + c, delivered_cycle[0][i] - header_cycle[c]));
        end
      end
      window(0, 1'b0, 30, slot_h);
      idle(10);
    end
    finish_case("data_header_frees_command");

    @(negedge clk) back_up = 1'b0;
    idle(30);
    for (int s = 0; s < 4; s++) check(delivered[s].size() == 1 && delivered[s][0].kind == OP_BACK_LOSS, "back loss op");
    finish_case("back_loss_ops");

    // The return reaches every slice as one op, and a loss before it is taken cancels it
    @(negedge clk) back_up = 1'b1;
    idle(30);
    for (int s = 0; s < 4; s++) check(delivered[s].size() == 1 && delivered[s][0].kind == OP_BACK_UP, "back return op");
    @(negedge clk) back_up = 1'b0;
    @(negedge clk) back_up = 1'b1;
    @(negedge clk) back_up = 1'b0;
    idle(30);
    for (int s = 0; s < 4; s++)
      check(delivered[s].size() >= 2 && delivered[s][delivered[s].size() - 1].kind == OP_BACK_LOSS,
            $sformatf("slice %0d ends its ops with the loss, %0d ops", s, delivered[s].size()));
    @(negedge clk) back_up = 1'b1;
    idle(30);
    finish_case("back_return_ops");

    // CHECKS OF WORDS THAT AN IU DOES NOT READ
    // A first command carries RX_ID 16'hFFFF, so its lookup addresses the slot-table word of slot
    // 1,023 of slice 3, and every map word of slot 1,023. Neither it nor an IU whose RX_ID names no
    // slot may count that word, and an IU counts only its own slice's map word.
    for (int bits = 1; bits <= 2; bits++) begin
      int corrected_before, uncorrectable_before, counted, slots [4];
      string kind;
      kind = bits == 1 ? "corrected" : "uncorrectable";
      check(dut.u_slot_table.plant_error(12'hFFF, 3, bits == 2 ? 20 : -1), "planted in the slot table");
      corrected_before     = count_corrected;
      uncorrectable_before = count_uncorrectable;

      // Slices 1 and 3 have no free slot left from the cases above, and slice 1 still has parked
      // exchanges, which take the first slots freed
      for (int i = 0; i < 40 && park_nonempty[1]; i++) begin
        free(1, 710 + i);
        idle(20);
      end
      check(!park_nonempty[1], "park of slice 1 drained");
      free(1, 700);
      free(3, 700);
      for (int s = 0; s < 4; s++) begin
        admit(s + 4 * (60 + bits), 16'h7D00 + 16 * bits + s, slots[s]);
        check(slots[s] >= 0 && !(s == 3 && slots[s] == 1023), $sformatf("slice %0d admitted into slot %0d", s, slots[s]));
      end
      send(cmd_iu(0, 0, 1, 0, 16'h7D40, 16'hFFFF, 3, 1'b1, 1'b0, 1), 40);
      send(ctl_iu(CTL_ABORT, 16'h7D41, 16'hFFFF), 8);
      idle(30);
      for (int s = 0; s < 4; s++) if (slots[s] >= 0) free(s, slots[s]);
      idle(10);
      check(count_corrected == corrected_before && count_uncorrectable == uncorrectable_before,
            $sformatf("slot table word 12'hFFF %s: %0d corrected and %0d uncorrectable counted by IUs that do not read it",
                      kind, count_corrected - corrected_before, count_uncorrectable - uncorrectable_before));

      // An IU of slot 1,023 of slice 3 reads the word
      corrected_before     = count_corrected;
      uncorrectable_before = count_uncorrectable;
      send(ctl_iu(CTL_ABORT, 16'h7D42, 16'h0FFF), 8);
      idle(30);
      counted = bits == 1 ? count_corrected - corrected_before : count_uncorrectable - uncorrectable_before;
      check(counted == 1, $sformatf("slot table word 12'hFFF %s: %0d counted by the IU that reads it, 1 expected", kind, counted));
      check(dut.u_slot_table.plant_error(12'hFFF, 3, bits == 2 ? 20 : -1), "planted error removed");
      finish_case({"context_slot_table_unread_", kind});
    end

    for (int bits = 1; bits <= 2; bits++) begin
      int corrected_before, uncorrectable_before, counted, own;
      string kind;
      kind = bits == 1 ? "corrected" : "uncorrectable";
      admit(4 * (70 + bits), 16'h7D80 + 16 * bits, own);
      check(own >= 0, "slice 0 admitted");
      delivered[0].delete();
      check(dut.g_win_map[2].u_map.plant_error(own, 0, bits == 2 ? 4 : -1), "planted in the window map of slice 2");
      corrected_before     = count_corrected;
      uncorrectable_before = count_uncorrectable;
      send(ctl_iu(CTL_ABORT, 16'h7D80 + 16 * bits, {2'd0, 10'(own)}), 8);
      idle(30);
      check(delivered[0].size() == 1 && delivered[0][0].kind == OP_ABORT, "abort delivered to slice 0");
      free(0, own);
      idle(10);
      check(count_corrected == corrected_before && count_uncorrectable == uncorrectable_before,
            $sformatf("window map word %0d of slice 2 %s: %0d corrected and %0d uncorrectable counted by an IU of slice 0",
                      own, kind, count_corrected - corrected_before, count_uncorrectable - uncorrectable_before));

      // An IU of the same slot of slice 2 reads the word
      corrected_before     = count_corrected;
      uncorrectable_before = count_uncorrectable;
      send(ctl_iu(CTL_ABORT, 16'h7D81 + 16 * bits, {2'd2, 10'(own)}), 8);
      idle(30);
      counted = bits == 1 ? count_corrected - corrected_before : count_uncorrectable - uncorrectable_before;
      check(counted == 1, $sformatf("window map word %0d of slice 2 %s: %0d counted by the IU that reads it, 1 expected",
                                    own, kind, counted));
      check(dut.g_win_map[2].u_map.plant_error(own, 0, bits == 2 ? 4 : -1), "planted error removed");
      finish_case({"context_window_map_other_slice_", kind});
    end

    $display("SUMMARY tb_classifier %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // CONTEXT WORDS AFTER A WAIT IN THE CHECK STAGE
  // Slice 0 stops taking ops. First commands for it fill its op FIFO and the direct queue until the
  // execute stage holds, and five more fill the stages from execute to lookup. The IU sent then waits
  // in the check stage, past the clock in which its table and map flags arrive, until slice 0 resumes.
  task automatic send_behind_stall(logic [319:0] data, int bytes, int marker);
    int fillers;
    bit full;
    @(negedge clk) op_ready[0] = 1'b0;
    fillers = 0;
    while (!dut.fifo_full && fillers < 48) begin
      send(cmd_iu(1, 0, 0, 0, 16'h6C00 + fillers, 16'hFFFF, 4 * (400 + fillers), 1'b1, 1'b0, fillers), 40);
      fillers++;
      idle(8);
    end
    full = dut.exe_stall && dut.act_valid && dut.read_valid && dut.pick_valid && dut.lookup_valid;
    while (!full && !dut.check_valid && fillers < 64) begin
      send(cmd_iu(1, 0, 0, 0, 16'h6C00 + fillers, 16'hFFFF, 4 * (400 + fillers), 1'b1, 1'b0, fillers), 40);
      fillers++;
      idle(4);
      full = dut.exe_stall && dut.act_valid && dut.read_valid && dut.pick_valid && dut.lookup_valid;
    end
    check(full && !dut.check_valid, $sformatf("pipeline not held from execute to lookup after %0d first commands", fillers));
    send(data, bytes);
    idle(10);
    check(dut.check_valid && !dut.lookup_move && dut.check_data[159:128] == 32'(marker),
          "IU did not wait 10 clocks in the check stage");
    @(negedge clk) op_ready[0] = 1'b1;
    for (int i = 0; i < 400 && !dut.quiet; i++) idle(1);
    idle(30);
  endtask

  // One credited command of a fresh exchange in slice 2, with a planted error in its slot-table or
  // window-map word, sent behind the stall. The word is read once, so it is counted exactly once, and
  // an uncorrectable one replaces the command by OP_CONTEXT.
  task automatic context_wait_case(string name, bit in_map, bit uncorrectable, int device, int ox, int w);
    int slot_t, fixed_before, failed_before, fixed, failed, marker;
    bit planted;
    admit(device, ox, slot_t);
    check(slot_t >= 0, "exchange not admitted");
    window(2, 1'b1, w, slot_t);
    idle(10);
    for (int s = 0; s < 4; s++) delivered[s].delete();
    if (in_map) planted = uncorrectable ? dut.g_win_map[2].u_map.plant_error(slot_t, 0, 4)
                                        : dut.g_win_map[2].u_map.plant_error(slot_t, 1);
    else        planted = uncorrectable ? dut.u_slot_table.plant_error({2'd2, 10'(slot_t)}, 0, 20)
                                        : dut.u_slot_table.plant_error({2'd2, 10'(slot_t)}, 3);
    check(planted, "error not planted");
    fixed_before  = count_corrected;
    failed_before = count_uncorrectable;
    marker = 32'h600D_0000 + ox;
    send_behind_stall(cmd_iu(0, 0, 1, w, ox, {2'd2, 10'(slot_t)}, device, 1'b1, 1'b0, marker), 40, marker);
    fixed  = count_corrected - fixed_before;
    failed = count_uncorrectable - failed_before;
    check(fixed == int'(!uncorrectable) && failed == int'(uncorrectable),
          $sformatf("%0d corrected and %0d uncorrectable counted, expected %0d and %0d", fixed, failed,
                    int'(!uncorrectable), int'(uncorrectable)));
    check(delivered[2].size() == 1, $sformatf("%0d ops in slice 2, expected 1", delivered[2].size()));
    if (delivered[2].size() == 1) begin
      if (uncorrectable)
        check(delivered[2][0].kind == OP_CONTEXT && delivered[2][0].slot == 10'(slot_t) &&
              delivered[2][0].buffer == (in_map ? 32'hECC0_0009 : 32'hECC0_0008),
              $sformatf("command not replaced by OP_CONTEXT: kind %0d slot %0d buffer %08h", delivered[2][0].kind,
                        delivered[2][0].slot, delivered[2][0].buffer));
      else
        check(delivered[2][0].kind == OP_CMD && delivered[2][0].credited && delivered[2][0].slot == 10'(slot_t) &&
              delivered[2][0].ccw_index == 1 && delivered[2][0].buffer == 32'(marker),
              $sformatf("corrected command delivered as kind %0d slot %0d k %0d buffer %08h", delivered[2][0].kind,
                        delivered[2][0].slot, delivered[2][0].ccw_index, delivered[2][0].buffer));
    end
    window(2, 1'b0, w, slot_t);
    idle(10);
    finish_case(name);
  endtask

  // READ IN THE CLOCK OF A WRITE OF ITS WORD
  // The IU is put on the port in the clock in which the write reaches the RAM, so both meet at one
  // edge. The RAM model returns the old word with its planted error, which must count nothing, and
  // the word written then replaces it, so a later IU of the slot counts nothing either.
  task automatic drive_in_write_clock(logic [319:0] data, int bytes, bit in_map, int slot_t, output bit met);
    bit write_seen;
    write_seen = 1'b0;
    for (int i = 0; i < 40 && !write_seen; i++) begin
      @(negedge clk);
      write_seen = in_map ? dut.map_write[2] && dut.map_write_slot[2] == 10'(slot_t)
                          : dut.table_write && dut.table_write_address == {2'd2, 10'(slot_t)};
    end
    fr_iu_valid = 1'b1;
    fr_iu_data  = data;
    fr_iu_bytes = 6'(bytes);
    #1 met = write_seen && fr_iu_ready;
    @(posedge clk);
    #1 fr_iu_valid = 1'b0;
    met &= in_map ? dut.check_collide : dut.check_table_collide;
  endtask

  // Window map: the slot's release is written in the clock of the read of its command. Slot table:
  // an IU of the slot's old exchange is read in the clock in which the next admission writes the slot.
  task automatic context_collide_case(string name, bit in_map, bit uncorrectable, int device, int ox, int w);
    int slot_t, fixed_before, failed_before, fixed, failed;
    bit met, planted;
    if (in_map) begin
      admit(device, ox, slot_t);
      check(slot_t >= 0, "exchange not admitted");
      window(2, 1'b1, w, slot_t);
      idle(10);
    end else begin
      check(dut.free_out_valid[2], "no free slot in slice 2");
      slot_t = int'(dut.free_out[2]);
    end
    for (int s = 0; s < 4; s++) delivered[s].delete();
    if (in_map) planted = uncorrectable ? dut.g_win_map[2].u_map.plant_error(slot_t, 0, 4)
                                        : dut.g_win_map[2].u_map.plant_error(slot_t, 1);
    else        planted = uncorrectable ? dut.u_slot_table.plant_error({2'd2, 10'(slot_t)}, 0, 20)
                                        : dut.u_slot_table.plant_error({2'd2, 10'(slot_t)}, 3);
    check(planted, "error not planted");
    fixed_before  = count_corrected;
    failed_before = count_uncorrectable;
    fork
      if (in_map) window(2, 1'b0, w, slot_t);
      else send(cmd_iu(1, 0, 0, 0, ox, 16'hFFFF, device, 1'b1, 1'b0, ox), 40);
      if (in_map) drive_in_write_clock(cmd_iu(0, 0, 1, w, ox, {2'd2, 10'(slot_t)}, device, 1'b1, 1'b0, 32'h0BAD_0001),
                                       40, 1'b1, slot_t, met);
      else drive_in_write_clock(ctl_iu(CTL_ABORT, ox ^ 16'h0800, {2'd2, 10'(slot_t)}), 8, 1'b0, slot_t, met);
    join
    check(met, "read did not meet the write of its word");
    idle(30);
    fixed  = count_corrected - fixed_before;
    failed = count_uncorrectable - failed_before;
    check(fixed == 0 && failed == 0,
          $sformatf("read in the write clock: %0d corrected and %0d uncorrectable counted, expected none", fixed, failed));
    foreach (delivered[2][i])
      check(delivered[2][i].kind != OP_CONTEXT, $sformatf("OP_CONTEXT for slot %0d from a read in the write clock",
                                                          delivered[2][i].slot));
    if (!in_map) begin
      met = 1'b0;
      foreach (delivered[2][i]) met |= delivered[2][i].first && delivered[2][i].slot == 10'(slot_t);
      check(met, $sformatf("first command not admitted into the planted slot %0d", slot_t));
    end
    for (int s = 0; s < 4; s++) delivered[s].delete();
    fixed_before  = count_corrected;
    failed_before = count_uncorrectable;
    send(ctl_iu(CTL_ABORT, ox, {2'd2, 10'(slot_t)}), 8);
    idle(30);
    fixed  = count_corrected - fixed_before;
    failed = count_uncorrectable - failed_before;
    check(fixed == 0 && failed == 0,
          $sformatf("later IU of the slot: %0d corrected and %0d uncorrectable counted, expected none", fixed, failed));
    check(delivered[2].size() == 1 && delivered[2][0].kind == OP_ABORT && delivered[2][0].slot == 10'(slot_t),
          "later abort of the slot not delivered");
    finish_case(name);
  endtask

  initial begin
    #50ms;
    $display("CASE timeout FAIL");
    $display("SUMMARY tb_classifier %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
