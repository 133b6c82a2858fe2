// Status builder: outbound IU formats, final tags, arbitration and front link loss.
module tb_status;
  import ficon_pkg::*;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  logic               front_up = 1'b1;
  logic [3:0]         ev_valid = '0, ev_ready;
  slice_event_t [3:0] ev = '0;
  logic               park_valid = 1'b0, park_ready;
  slice_event_t       park_event = '0;
  logic               ft_iu_valid, ft_iu_ready = 1'b1, ft_iu_final;
  logic [127:0]       ft_iu_data;
  logic [4:0]         ft_iu_bytes;
  logic [11:0]        ft_iu_tag;
  logic ev_status, ev_credit, ev_retry, ev_discard;

  status_builder dut (.*);

  typedef struct {
    logic [127:0] data;
    int           bytes;
    logic         final_status;
    logic [11:0]  tag;
  } out_t;

  out_t         sent [$];
  // One ring of events per source, with head and tail counts.
  slice_event_t ring [5][64];
  int           head [5], tail [5];
  int           discards;

  always @(posedge clk) begin
    if (ft_iu_valid && ft_iu_ready) sent.push_back('{ft_iu_data, int'(ft_iu_bytes), ft_iu_final, ft_iu_tag});
    for (int s = 0; s < 4; s++) if (ev_valid[s] && ev_ready[s]) head[s]++;
    if (park_valid && park_ready) head[4]++;
    discards += int'(ev_discard);
  end

  // Source heads are refreshed at every falling edge, after the rising edge has popped them.
  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      ev_valid[s] <= head[s] != tail[s];
      ev[s]       <= ring[s][head[s] % 64];
    end
    park_valid <= head[4] != tail[4];
    park_event <= ring[4][head[4] % 64];
  end

  function automatic slice_event_t event_of(event_kind_e kind, int slot, int ox, int status, int k, int window,
                                            int sense, int device);
    slice_event_t e;
    e = '0;
    e.kind = kind; e.slot = 10'(slot); e.ox_id = 16'(ox); e.status = 4'(status);
    e.ccw_index = 16'(k); e.window = WIN_W'(window); e.sense = 32'(sense); e.device = 16'(device);
    return e;
  endfunction

  task automatic queue_event(int source, slice_event_t e);
    ring[source][tail[source] % 64] = e;
    tail[source]++;
  endtask

  // Random traffic: each source gets count events at random clocks, numbered by k and marked with
  // the source in OX_ID, while ft_iu_ready is drawn afresh at every falling edge.
  task automatic random_traffic(int count);
    int given [5];
    given = '{default: 0};
    for (int t = 0; t < 4000 && sent.size() < 5 * count; t++) begin
      @(negedge clk);
      ft_iu_ready = ($urandom % 3) != 0;
      for (int s = 0; s < 5; s++)
        if (given[s] < count && ($urandom % 2) == 0) begin
          event_kind_e kind;
          kind = event_kind_e'($urandom % 3);
          queue_event(s, event_of(kind, 20 + s, s, ST_GOOD, given[s], 1, 0, 0));
          given[s]++;
        end
    end
    @(negedge clk) ft_iu_ready = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // Every ready must come from a flip-flop, so it is sampled after the rising edge and again after
  // the falling edge has moved the valids and ft_iu_ready.
  logic       ready_watch = 1'b0;
  int         ready_changes = 0;
  logic [4:0] ready_sampled;

  always @(posedge clk) begin
    #1 ready_sampled = {park_ready, ev_ready};
    #5 if (ready_watch && {park_ready, ev_ready} !== ready_sampled) ready_changes++;
  end

  int passed = 0, failed = 0, errors = 0;

  // One front loss and return with events offered in one clock around it. Inputs change 1 ns after a
  // rising edge, and the falling edge that follows puts the event on its source.
  task automatic front_return(int offset, logic [4:0] sources, logic [15:0] k);
    front_up = 1'b0;
    repeat (8) @(posedge clk);
    for (int clock = -3; clock <= 3; clock++) begin
      @(posedge clk);
      #1;
      if (clock == 0) front_up = 1'b1;
      if (clock == offset)
        for (int s = 0; s < 5; s++) if (sources[s]) queue_event(s, event_of(EV_CREDIT, 40 + s, s, 0, k, 2, 0, 0));
    end
    repeat (12) @(posedge clk);
  endtask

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
    discards = 0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Formats: status, credit and retry from a slice, busy from the park
    @(negedge clk) begin
      queue_event(2, event_of(EV_STATUS, 513, 16'hBEEF, ST_UNIT_CHECK, 6, 0, 32'h1234_5678, 16'd1026));
      queue_event(2, event_of(EV_CREDIT, 513, 16'hBEEF, 0, 9, 5, 0, 0));
      queue_event(2, event_of(EV_RETRY, 513, 16'hBEEF, 0, 4, 0, 0, 0));
      queue_event(4, event_of(EV_STATUS, 1023, 16'hCAFE, ST_BUSY, 0, 0, 0, 16'd7));
    end
    repeat (12) @(posedge clk);
    check(sent.size() == 4, $sformatf("%0d IUs", sent.size()));
    foreach (sent[i]) begin
      if (sent[i].data[31:28] == IU_STATUS && sent[i].data[27:24] == ST_UNIT_CHECK) begin
        check(sent[i].data == {16'd1026, 16'h0, 32'h1234_5678, 16'hBEEF, 16'h0A01, IU_STATUS, ST_UNIT_CHECK, 16'd6, 8'h0}, "status layout");
        check(sent[i].bytes == 16 && sent[i].final_status && sent[i].tag == 12'hA01, "status final tag");
      end else if (sent[i].data[31:28] == IU_CREDIT) begin
        check(sent[i].data == {64'h0, 16'hBEEF, 16'h0A01, IU_CREDIT, 4'h0, 16'd9, 8'd5}, "credit layout");
        check(sent[i].bytes == 8 && !sent[i].final_status, "credit size");
      end else if (sent[i].data[31:28] == IU_RETRY) begin
        check(sent[i].data == {64'h0, 16'hBEEF, 16'h0A01, IU_RETRY, 4'h0, 16'd4, 8'h0}, "retry layout");
        check(sent[i].bytes == 8 && !sent[i].final_status, "retry size");
      end else begin
        check(sent[i].data == {16'd7, 16'h0, 32'h0, 16'hCAFE, 16'hFFFF, IU_STATUS, ST_BUSY, 16'd0, 8'h0}, "busy layout");
        check(sent[i].bytes == 16 && !sent[i].final_status, "busy is not a slot's final status");
      end
    end
    finish_case("outbound_formats");

    // Final tags carry the slice of the source
    @(negedge clk)
      for (int s = 0; s < 4; s++) queue_event(s, event_of(EV_STATUS, 100 + s, s, ST_GOOD, 1, 0, 0, s));
    repeat (12) @(posedge clk);
    check(sent.size() == 4, "four statuses");
    foreach (sent[i]) check(sent[i].final_status && sent[i].tag == sent[i].data[43:32] && sent[i].data[47:44] == 4'h0 &&
                            sent[i].data[41:32] == 10'(100 + sent[i].data[43:42]), "tag from slice and slot");
    finish_case("status_final_tags");

    // Five busy sources share the output in turn
    @(negedge clk)
      for (int i = 0; i < 4; i++)
        for (int s = 0; s < 5; s++) queue_event(s, event_of(EV_CREDIT, s, 16'(s), 0, i, 0, 0, 0));
    repeat (30) @(posedge clk);
    check(sent.size() == 20, $sformatf("%0d IUs", sent.size()));
    for (int i = 0; i + 5 <= sent.size(); i += 5) begin
      logic [4:0] seen;
      seen = '0;
      for (int j = 0; j < 5; j++) seen[sent[i + j].data[47:32] == 16'hFFFF ? 4 : sent[i + j].data[43:42]] = 1'b1;
      check(seen == 5'b11111, $sformatf("round %0d served %b", i / 5, seen));
    end
    finish_case("round_robin_sources");

    // Output held while ft_iu_ready is low. The output register and the four-word queue take five
    // words, and the source holds the rest.
    @(negedge clk) begin
      ft_iu_ready = 1'b0;
      for (int k = 0; k < 8; k++) queue_event(1, event_of(EV_RETRY, 3, 3, 0, k, 0, 0, 0));
    end
    repeat (20) @(posedge clk);
    check(sent.size() == 0 && ft_iu_valid && tail[1] - head[1] == 3, $sformatf("held, %0d left at the source", tail[1] - head[1]));
    @(negedge clk) ft_iu_ready = 1'b1;
    repeat (24) @(posedge clk);
    check(sent.size() == 8, $sformatf("%0d IUs", sent.size()));
    foreach (sent[i]) check(sent[i].data[23:8] == 16'(i), $sformatf("IU %0d carries k %0d", i, sent[i].data[23:8]));
    finish_case("outbound_flow_control");

    // Readies stay put within a clock while valids and ft_iu_ready change at the falling edge
    ready_watch = 1'b1;
    random_traffic(24);
    ready_watch = 1'b0;
    check(ready_changes == 0, $sformatf("a ready changed within the clock %0d times", ready_changes));
    check(sent.size() == 5 * 24, $sformatf("%0d IUs", sent.size()));
    finish_case("ready_from_flops");

    // Five sources with gaps and a stalling output: every event leaves exactly once and in its
    // source's order
    random_traffic(60);
    check(sent.size() == 5 * 60, $sformatf("%0d IUs", sent.size()));
    begin
      int next [5];
      next = '{default: 0};
      foreach (sent[i]) begin
        int source;
        source = int'(sent[i].data[63:48]);
        if (source > 4) check(1'b0, $sformatf("IU %0d from no source", i));
        else begin
          check(int'(sent[i].data[23:8]) == next[source],
                $sformatf("source %0d gave event %0d, expected %0d", source, sent[i].data[23:8], next[source]));
          check((sent[i].data[47:32] == 16'hFFFF) == (source == 4), $sformatf("IU %0d RX_ID", i));
          next[source] = int'(sent[i].data[23:8]) + 1;
        end
      end
    end
    finish_case("stall_exactly_once");

    // Slice events are discarded while the front link is down. A park status is not taken then and
    // leaves after the return.
    @(negedge clk) begin
      front_up = 1'b0;
      queue_event(0, event_of(EV_STATUS, 1, 1, ST_GOOD, 0, 0, 0, 0));
      queue_event(4, event_of(EV_STATUS, 1023, 1, ST_BUSY, 0, 0, 0, 0));
    end
    repeat (6) @(posedge clk);
    check(sent.size() == 0 && !ft_iu_valid && head[0] == tail[0], "slice drained, nothing sent");
    check(head[4] != tail[4], "park status taken while the link is down");
    check(discards >= 1, "discard counted");
    @(negedge clk) front_up = 1'b1;
    repeat (8) @(posedge clk);
    check(sent.size() == 1 && sent[0].data[47:32] == 16'hFFFF && sent[0].data[27:24] == ST_BUSY,
          $sformatf("%0d IUs after the return, the park's busy status alone expected", sent.size()));
    finish_case("front_down_discard");

    // Front return. The pops follow the link a clock late, so a slice event popped in the clock of the
    // return is discarded and counted, and one first offered in the clock after it is sent. A park
    // status is sent once whenever it is offered. Clock 0 is the first with front_up high, and each
    // event is offered from the clock given.
    for (int offset = -2; offset <= 2; offset++)
      for (int source = 0; source < 5; source++) begin
        int sent_before, discards_before;
        sent_before = sent.size();
        discards_before = discards;
        front_return(offset, 5'(1) << source, 16'h7000 + 16'(8 * (offset + 2) + source));
        if (offset <= 0 && source < 4) begin
          check(sent.size() == sent_before, $sformatf("source %0d at clock %0d: sent", source, offset));
          check(discards == discards_before + 1,
                $sformatf("source %0d at clock %0d: %0d discards counted", source, offset, discards - discards_before));
        end else begin
          check(sent.size() == sent_before + 1 && sent[sent.size() - 1].data[23:8] == 16'h7000 + 16'(8 * (offset + 2) + source),
                $sformatf("source %0d at clock %0d: not sent once", source, offset));
          check(discards == discards_before, $sformatf("source %0d at clock %0d: discard counted", source, offset));
        end
      end
    finish_case("front_return_discard");

    // All five sources in one clock around the return
    for (int offset = -1; offset <= 1; offset++) begin
      int sent_before, discards_before;
      sent_before = sent.size();
      discards_before = discards;
      front_return(offset, 5'b11111, 16'h7100 + 16'(8 * (offset + 1)));
      if (offset <= 0) begin
        check(sent.size() == sent_before + 1 && sent[sent.size() - 1].data[47:32] == 16'hFFFF,
              $sformatf("five sources at clock %0d: %0d sent, the park's alone expected", offset, sent.size() - sent_before));
        check(discards > discards_before, $sformatf("five sources at clock %0d: no discard counted", offset));
      end else
        check(sent.size() == sent_before + 5, $sformatf("five sources at clock %0d: %0d of 5 sent", offset, sent.size() - sent_before));
    end
    finish_case("front_return_five_sources");

    // Every discarded event is counted, also when the four slices' events are discarded in one clock.
    for (int offset = -1; offset <= 0; offset++) begin
      int discards_before;
      discards_before = discards;
      front_return(offset, 5'b11111, 16'h7200 + 16'(8 * (offset + 1)));
      check(discards == discards_before + 4,
            $sformatf("four slices at clock %0d: %0d of 4 discards counted", offset, discards - discards_before));
    end
    finish_case("front_return_five_counted");

    $display("SUMMARY tb_status %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("CASE timeout FAIL");
    $display("SUMMARY tb_status %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
