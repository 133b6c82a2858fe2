// Engine top with its slices: one-CCW exchanges from first IU to acknowledged status.
module tb_engine #(parameter int VARIANT = ficon_pkg::VARIANT_DISK, parameter bit CHAINS = 1'b1);
  import ficon_pkg::*;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  logic                   enable = 1'b1, ready;
  logic                   fr_iu_valid = 1'b0, fr_iu_ready;
  logic [IU_IN_BITS-1:0]  fr_iu_data = '0;
  logic [5:0]             fr_iu_bytes = '0;
  logic                   be_cpl_valid = 1'b0, be_cpl_ready;
  logic [CPL_BITS-1:0]    be_cpl_data = '0;
  logic                   ft_ack_valid = 1'b0;
  logic [RXID_W-1:0]      ft_ack_tag = '0;
  logic                   front_up = 1'b0, back_up = 1'b0;
  logic                   ft_iu_valid, ft_iu_ready = 1'b1, ft_iu_final;
  logic [IU_OUT_BITS-1:0] ft_iu_data;
  logic [4:0]             ft_iu_bytes;
  logic [RXID_W-1:0]      ft_iu_tag;
  logic                   bd_rec_valid, bd_rec_ready = 1'b1;
  logic [REC_BITS-1:0]    bd_rec_data;
  logic                   trace_valid;
  logic [63:0]            trace_data;
  logic [31:0]            events;

  engine #(.VARIANT(VARIANT)) dut (.*);

  // MONITORS
  logic [REC_BITS-1:0]    records [$];
  logic [IU_OUT_BITS-1:0] outbound [$];
  logic [RXID_W:0]        finals [$];     // {final, tag}
  logic [63:0]            traces [$];
  int                     event_count [32];

  always @(posedge clk) begin
    if (bd_rec_valid && bd_rec_ready) records.push_back(bd_rec_data);
    if (ft_iu_valid && ft_iu_ready) begin
      outbound.push_back(ft_iu_data);
      finals.push_back({ft_iu_final, ft_iu_tag});
    end
    if (trace_valid) traces.push_back(trace_data);
    for (int b = 0; b < 32; b++) event_count[b] += int'(events[b]);
  end

  task automatic send_iu(logic [319:0] data, int bytes);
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

  function automatic logic [319:0] first_command(int ox, int device, int buffer);
    logic [319:0] d;
    d = '0;
    d[31:0]    = {IU_CMD, 3'b000, 1'b1, 16'd0, 8'h0};
    d[63:32]   = {16'(ox), 16'hFFFF};
    d[95:64]   = {16'(device), 16'h0};
    d[127:96]  = {8'h02, 8'h00, 16'd512};
    d[159:128] = 32'(buffer);
    return d;
  endfunction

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
  endtask

  // Waits up to a bound for a queue to reach a size.
  task automatic wait_for(ref logic [REC_BITS-1:0] queue [$], input int size, input int bound);
    for (int i = 0; i < bound && queue.size() < size; i++) @(posedge clk);
  endtask

  initial begin
    logic [11:0] rx_id;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // Ready only after the tables are initialized, and no IU accepted before
    @(negedge clk);
    fr_iu_valid = 1'b1;
    fr_iu_data  = first_command(1, 1, 1);
    fr_iu_bytes = 6'd40;
    for (int i = 0; i < 200 && !ready; i++) begin
      @(negedge clk);
      check(!fr_iu_ready && !be_cpl_ready, "port ready before the engine");
    end
    fr_iu_valid = 1'b0;
    for (int i = 0; i < 3000 && !ready; i++) @(posedge clk);
    check(ready, "engine ready");
    check(event_count[0] == 0, "nothing accepted during initialization");
    finish_case("ready_after_init");

    // One-CCW exchange on device 6: dispatch, completion, good status, acknowledgement
    @(negedge clk) begin
      front_up = 1'b1;
      back_up  = 1'b1;
    end
    repeat (20) @(posedge clk);
    send_iu(first_command(16'h1234, 6, 32'h00AB_CDEF), 40);
    wait_for(records, 1, 200);
    check(records.size() == 1, $sformatf("%0d records", records.size()));
    if (records.size() == 1) begin
      rx_id = records[0][11:0];
      check(records[0][31:28] == REC_DISPATCH && rx_id[11:10] == 2'd2, "dispatch record in slice 2");
      check(records[0][63:48] == 16'd6 && records[0][47:32] == 16'd0, "device and k");
      check(records[0][95:64] == {8'h02, 8'h00, 16'd512} && records[0][127:96] == 32'h00AB_CDEF, "CCW word and buffer");
      check(records[0][159:144] == 16'h1234, "OX_ID");
      send_completion({32'h0, 16'd6, 16'd0, CPL_TYPE, CS_OK, 12'h0, rx_id});
      for (int i = 0; i < 300 && outbound.size() == 0; i++) @(posedge clk);
      check(outbound.size() == 1, $sformatf("%0d outbound IUs", outbound.size()));
      if (outbound.size() == 1) begin
        check(outbound[0][31:28] == IU_STATUS && outbound[0][27:24] == ST_GOOD, "good status");
        check(outbound[0][63:32] == {16'h1234, 4'h0, rx_id}, "OX_ID and RX_ID");
        check(outbound[0][127:112] == 16'd6, "device");
        check(finals[0] == {1'b1, rx_id}, "final with tag");
      end
      @(negedge clk) begin
        ft_ack_valid = 1'b1;
        ft_ack_tag   = rx_id;
      end
      @(negedge clk) ft_ack_valid = 1'b0;
    end
    finish_case("one_ccw_exchange");

    // Trace: command delivered, dispatch, completion, status, each with slot and k
    repeat (40) @(posedge clk);
    begin
      logic [3:0] codes_seen;
      codes_seen = '0;
      foreach (traces[i]) begin
        if (traces[i][63:60] == 4'd1 && traces[i][59:48] == rx_id) codes_seen[0] = 1'b1;
        if (traces[i][63:60] == 4'd3 && traces[i][59:48] == rx_id) codes_seen[1] = 1'b1;
        if (traces[i][63:60] == 4'd4 && traces[i][59:48] == rx_id) codes_seen[2] = 1'b1;
        if (traces[i][63:60] == 4'd5 && traces[i][59:48] == rx_id) codes_seen[3] = 1'b1;
      end
      check(codes_seen == 4'b1111, $sformatf("trace codes seen %b", codes_seen));
      for (int i = 1; i < traces.size(); i++) check(traces[i][31:0] >= traces[i - 1][31:0], "cycle stamps in order");
    end
    check(event_count[0] == 1 && event_count[1] == 1 && event_count[8] == 1 && event_count[10] == 1 && event_count[12] == 1,
          "event pulses");
    finish_case("trace_and_events");

    // Many exchanges spread over the four slices all end
    records.delete();
    outbound.delete();
    finals.delete();
    for (int i = 0; i < 64; i++) send_iu(first_command(16'h2000 + i, 100 + i, i), 40);
    wait_for(records, 64, 2000);
    check(records.size() == 64, $sformatf("%0d records", records.size()));
    foreach (records[i]) send_completion({32'h0, records[i][63:48], records[i][47:32], CPL_TYPE, CS_OK, 12'h0, records[i][11:0]});
    for (int i = 0; i < 2000 && outbound.size() < 64; i++) @(posedge clk);
    check(outbound.size() == 64, $sformatf("%0d statuses", outbound.size()));
    foreach (finals[i]) check(finals[i][12], "final set");
    finish_case("exchanges_all_slices");

    // A two-CCW chain with a data header sent ahead of its command, which needs the slice's credit
    if (CHAINS) begin
      logic [15:0] chain_rx;
      logic [WIN_W-1:0] chain_window;
      int          credit_at;
      records.delete();
      outbound.delete();
      finals.delete();
      send_iu(first_command(16'h5000, 10, 32'h5000) | (320'(8'h40) << 112), 40);
      credit_at = -1;
      for (int i = 0; i < 400 && credit_at < 0; i++) begin
        @(posedge clk);
        foreach (outbound[j]) if (outbound[j][31:28] == IU_CREDIT && credit_at < 0) credit_at = j;
      end
      check(credit_at >= 0, "credit IU for the chain");
      if (credit_at >= 0) begin
        chain_rx     = outbound[credit_at][47:32];
        chain_window = outbound[credit_at][WIN_W-1:0];
        check(outbound[credit_at][23:8] >= 16'd1 && outbound[credit_at][63:48] == 16'h5000, "credit covers k=1");
        send_iu({256'h0, 32'h0000_0777, IU_DATAHDR, chain_window, chain_rx[11:0], 11'd1}, 8);
        send_iu({160'h0, 32'h0000_5001, {8'h02, 8'h04, 16'd64}, {16'd10, 16'h0}, {16'h5000, chain_rx},
                 {IU_CMD, 4'h0, 16'd1, 8'(chain_window)}}, 40);
        wait_for(records, 2, 400);
        check(records.size() == 2, $sformatf("%0d records for the chain", records.size()));
        foreach (records[i]) begin
          check(records[i][47:32] == 16'(i) && records[i][11:0] == chain_rx[11:0], "chain order");
          send_completion({32'h0, 16'd10, 16'(i), CPL_TYPE, CS_OK, 12'h0, chain_rx[11:0]});
        end
        for (int i = 0; i < 400 && !(outbound.size() > 0 && outbound[outbound.size() - 1][31:28] == IU_STATUS); i++)
          @(posedge clk);
        check(outbound.size() > 0 && outbound[outbound.size() - 1][31:24] == {IU_STATUS, ST_GOOD} &&
              outbound[outbound.size() - 1][23:8] == 16'd1, "good status after k=1");
      end
      finish_case("chain_with_data_header");

      // Four CCWs in the order 3 (with DH), 1, 2, then the data header of 3
      records.delete();
      outbound.delete();
      finals.delete();
      send_iu(first_command(16'h6000, 11, 32'h6000) | (320'(8'h40) << 112), 40);
      credit_at = -1;
      for (int i = 0; i < 400 && credit_at < 0; i++) begin
        @(posedge clk);
        foreach (outbound[j]) if (outbound[j][31:28] == IU_CREDIT && credit_at < 0) credit_at = j;
      end
      check(credit_at >= 0, "credit IU for the four-CCW chain");
      if (credit_at >= 0) begin
        chain_rx     = outbound[credit_at][47:32];
        chain_window = outbound[credit_at][WIN_W-1:0];
        send_iu({160'h0, 32'h0000_6003, {8'h02, 8'h0C, 16'd64}, {16'd11, 16'h0}, {16'h6000, chain_rx},
                 {IU_CMD, 4'h0, 16'd3, 8'(chain_window)}}, 40);
        send_iu({160'h0, 32'h0000_6001, {8'h02, 8'h40, 16'd64}, {16'd11, 16'h0}, {16'h6000, chain_rx},
                 {IU_CMD, 4'h0, 16'd1, 8'(chain_window)}}, 40);
        send_iu({160'h0, 32'h0000_6002, {8'h02, 8'hE8, 16'd64}, {16'd11, 16'h0}, {16'h6000, chain_rx},
                 {IU_CMD, 4'h0, 16'd2, 8'(chain_window)}}, 40);
        repeat (100) @(posedge clk);
        send_iu({256'h0, 32'h0000_6777, IU_DATAHDR, chain_window, chain_rx[11:0], 11'd3}, 8);
        wait_for(records, 4, 400);
        check(records.size() == 4, $sformatf("%0d records for the four-CCW chain", records.size()));
        foreach (records[i]) begin
          check(records[i][47:32] == 16'(i) && records[i][11:0] == chain_rx[11:0], "four-CCW chain order");
          send_completion({32'h0, 16'd11, 16'(i), CPL_TYPE, CS_OK, 12'h0, chain_rx[11:0]});
        end
        for (int i = 0; i < 400 && !(outbound.size() > 0 && outbound[outbound.size() - 1][31:28] == IU_STATUS); i++)
          @(posedge clk);
        check(outbound.size() > 0 && outbound[outbound.size() - 1][31:24] == {IU_STATUS, ST_GOOD} &&
              outbound[outbound.size() - 1][23:8] == 16'd3, "good status after k=3");
      end
      finish_case("chain_out_of_order");

      // Eight CCWs sent 4, 3, 2, 1 under the first credit (L = 5), then 5, 7, 6 under later ones
      records.delete();
      outbound.delete();
      finals.delete();
      send_iu(first_command(16'h6100, 15, 32'h6100) | (320'(8'h40) << 112), 40);
      credit_at = -1;
      for (int i = 0; i < 400 && credit_at < 0; i++) begin
        @(posedge clk);
        foreach (outbound[j]) if (outbound[j][31:28] == IU_CREDIT && credit_at < 0) credit_at = j;
      end
      check(credit_at >= 0, "credit IU for the eight-CCW chain");
      if (credit_at >= 0) begin
        int order [7] = '{4, 3, 2, 1, 5, 7, 6};
        chain_rx     = outbound[credit_at][47:32];
        chain_window = outbound[credit_at][WIN_W-1:0];
        repeat (20) @(posedge clk);
        foreach (order[i]) begin
          if (i == 4) repeat (200) @(posedge clk);
          send_iu({160'h0, 32'(16'h6100 + order[i]), {8'h02, order[i] == 7 ? 8'h00 : 8'h40, 16'd64}, {16'd15, 16'h0},
                   {16'h6100, chain_rx}, {IU_CMD, 4'h0, 16'(order[i]), 8'(chain_window)}}, 40);
        end
        for (int i = 0; i < 8; i++) begin
          wait_for(records, i + 1, 400);
          if (records.size() > i) send_completion({32'h0, 16'd15, records[i][47:32], CPL_TYPE, CS_OK, 12'h0, chain_rx[11:0]});
        end
        check(records.size() == 8, $sformatf("%0d records for the eight-CCW chain", records.size()));
        foreach (records[i]) check(records[i][47:32] == 16'(i), $sformatf("record %0d is k=%0d", i, records[i][47:32]));
      end
      finish_case("chain_at_the_credit_edge");

      // ACKNOWLEDGEMENT TAG WITH AN ECC ERROR
      // Eight one-CCW exchanges of slice 2 end with a final status. Their tags come back while slice 2's
      // op FIFO is shown full, so the side link stalls with a tag at the head of the tag FIFO and the last
      // ones still in its RAM. The head tag gets two flipped bits and the last tag one. The head tag must be
      // dropped once the link moves, counted once (event 18) and never acknowledged, the last corrected
      // (event 17), and the others acknowledged in order. The slot of the dropped tag stays open until a
      // front link loss sends its status again as a link error, whose acknowledgement frees it.
      begin
        logic [11:0] tag_rx [8];
        logic [9:0]  acked [$], freed [$];
        int          head, fixes_before, fails_before, write_at;
        bit          watch;
        watch = 1'b0;
        fork
          forever begin
            @(posedge clk);
            if (watch && dut.slice_op_valid[2] && dut.slice_op_ready[2] && dut.slice_op[2].kind == OP_ACKED)
              acked.push_back(dut.slice_op[2].slot);
            if (watch && dut.slice_free_valid[2]) freed.push_back(dut.slice_free_slot[2]);
          end
        join_none
        records.delete();
        outbound.delete();
        finals.delete();
        for (int i = 0; i < 8; i++) send_iu(first_command(16'h7000 + i, 302 + 4 * i, i), 40);
        wait_for(records, 8, 1000);
        check(records.size() == 8, $sformatf("%0d records for the tag exchanges", records.size()));
        foreach (records[i]) begin
          tag_rx[i] = records[i][11:0];
          send_completion({32'h0, records[i][63:48], 16'd0, CPL_TYPE, CS_OK, 12'h0, records[i][11:0]});
        end
        for (int i = 0; i < 1000 && outbound.size() < 8; i++) @(posedge clk);
        check(outbound.size() == 8, $sformatf("%0d statuses for the tag exchanges", outbound.size()));
        fixes_before = event_count[17];
        fails_before = event_count[18];
        watch = 1'b1;

        force dut.u_classifier.op_room[2] = 1'b0;
        write_at = int'(dut.u_park.g_ack[2].u_ack.write_pointer);
        for (int i = 0; i < 8; i++) begin
          @(negedge clk) begin
            ft_ack_valid = 1'b1;
            ft_ack_tag   = tag_rx[i];
          end
        end
        @(negedge clk) ft_ack_valid = 1'b0;
        repeat (20) @(posedge clk);
        check(dut.u_park.ack_valid[2] && dut.u_park.ack_released[2] != '0 && !dut.u_park.side_ready[2],
              "tag waits at the head with the side link stalled");
        head = -1;
        foreach (tag_rx[i]) if (dut.u_park.ack_slot[2] == tag_rx[i][9:0]) head = i;
        check(head >= 0 && head + 3 <= 7, $sformatf("tag %0d at the head, the last tag still in the RAM", head));
        @(negedge clk) begin
          dut.u_park.g_ack[2].u_ack.g_buffered.buffer[0][2] = ~dut.u_park.g_ack[2].u_ack.g_buffered.buffer[0][2];
          dut.u_park.g_ack[2].u_ack.g_buffered.buffer[0][7] = ~dut.u_park.g_ack[2].u_ack.g_buffered.buffer[0][7];
          dut.u_park.g_ack[2].u_ack.u_ram.memory[(write_at + 7) % SLOTS_PER_SLICE][5] =
            ~dut.u_park.g_ack[2].u_ack.u_ram.memory[(write_at + 7) % SLOTS_PER_SLICE][5];
        end
        repeat (20) @(posedge clk);
        check(dut.u_park.ack_fail[2], "head tag read as uncorrectable");
        check(event_count[18] == fails_before && acked.size() == 0, "nothing dropped or acknowledged while stalled");
        release dut.u_classifier.op_room[2];
        repeat (200) @(posedge clk);

        check(event_count[18] == fails_before + 1, $sformatf("%0d uncorrectable tags counted", event_count[18] - fails_before));
        check(event_count[17] == fixes_before + 1, $sformatf("%0d corrected tags counted", event_count[17] - fixes_before));
        check(acked.size() == 7, $sformatf("%0d acknowledgements", acked.size()));
        for (int i = 0, j = 0; i < 8; i++) begin
          if (i == head) continue;
          if (j < acked.size()) check(acked[j] == tag_rx[i][9:0], $sformatf("acknowledgement %0d is slot %03h", j, acked[j]));
          j++;
        end
        foreach (freed[i]) check(head < 0 || freed[i] != tag_rx[head][9:0], "slot of the dropped tag freed");
        check(freed.size() == 7, $sformatf("%0d slots freed", freed.size()));
        finish_case("ack_tag_uncorrectable");

        // The front link goes down and comes back: the status of tag 1 is sent again as a link error,
        // and its acknowledgement frees the slot.
        outbound.delete();
        finals.delete();
        freed.delete();
        @(negedge clk) front_up = 1'b0;
        repeat (3000) @(posedge clk);
        @(negedge clk) front_up = 1'b1;
        begin
          int resent;
          resent = -1;
          for (int i = 0; i < 8000 && resent < 0; i++) begin
            @(posedge clk);
            foreach (outbound[j]) if (head >= 0 && outbound[j][43:32] == tag_rx[head]) resent = j;
          end
          check(resent >= 0, "status of the dropped tag sent again");
          if (resent >= 0) begin
            check(outbound[resent][31:24] == {IU_STATUS, ST_LINK_ERROR}, "as a link error");
            @(negedge clk) begin
              ft_ack_valid = 1'b1;
              ft_ack_tag   = tag_rx[head];
            end
            @(negedge clk) ft_ack_valid = 1'b0;
            for (int i = 0; i < 400 && freed.size() == 0; i++) @(posedge clk);
            check(freed.size() == 1 && freed[0] == tag_rx[head][9:0], "slot freed by the acknowledgement");
          end
        end
        watch = 1'b0;
        finish_case("ack_tag_uncorrectable_resent");
      end
    end

    // Engine reset in mid-traffic, with an IU offered in the first cycle after the reset ends
    for (int i = 0; i < 8; i++) send_iu(first_command(16'h3000 + i, 200 + i, i), 40);
    repeat (3) @(posedge clk);
    @(negedge clk) rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk) begin
      rst = 1'b0;
      fr_iu_valid = 1'b1;
      fr_iu_data  = first_command(16'h4001, 9, 32'h4001);
      fr_iu_bytes = 6'd40;
    end
    records.delete();
    outbound.delete();
    finals.delete();
    #1;
    check(!ready && !fr_iu_ready && !be_cpl_ready && !bd_rec_valid && !ft_iu_valid, "ports closed after reset");
    while (!fr_iu_ready) begin
      @(negedge clk);
      #1;
      if (!ready) check(!fr_iu_ready, "IU port open before ready");
    end
    @(posedge clk);
    #1 fr_iu_valid = 1'b0;
    wait_for(records, 1, 200);
    repeat (50) @(posedge clk);
    check(records.size() == 1, $sformatf("%0d records after reset", records.size()));
    if (records.size() >= 1) begin
      check(records[0][159:144] == 16'h4001 && records[0][63:48] == 16'd9 && records[0][9:0] == 10'd0,
            "new exchange in the first slot of its slice");
      send_completion({32'h0, 16'd9, 16'd0, CPL_TYPE, CS_OK, 12'h0, records[0][11:0]});
      for (int i = 0; i < 300 && outbound.size() == 0; i++) @(posedge clk);
      check(outbound.size() == 1 && outbound[0][27:24] == ST_GOOD && outbound[0][63:48] == 16'h4001, "good status after reset");
    end
    finish_case("engine_reset_mid_traffic");

    $display("SUMMARY tb_engine VARIANT=%0d %0d passed, %0d failed", VARIANT, passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("CASE timeout FAIL");
    $display("SUMMARY tb_engine %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
