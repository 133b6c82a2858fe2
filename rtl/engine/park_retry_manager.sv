// Exchange park, link-event and acknowledgement operations for the slices.
module park_retry_manager (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         front_up,
  input  logic                         back_up,

  // PARK
  input  logic                         push,           // only while push_ready, may arrive a clock late
  output logic                         push_ready,
  input  logic                         push_refused,   // a first command with an older count, ended and not parked
  input  logic [1:0]                   push_slice,
  input  ficon_pkg::slice_op_t         push_op,
  output logic [3:0]                   nonempty,
  output logic [3:0]                   head_valid,     // head with the current count only
  output ficon_pkg::slice_op_t [3:0]   head_op,
  input  logic [3:0]                   pop,            // of a valid head, may arrive a clock late

  // STATUS OF PARKED EXCHANGES
  output logic                         status_valid,
  input  logic                         status_ready,
  output ficon_pkg::slice_event_t      status_event,

  // ACKNOWLEDGEMENTS
  input  logic                         ft_ack_valid,
  input  logic [ficon_pkg::RXID_W-1:0] ft_ack_tag,
  input  logic [ficon_pkg::FRONT_FALL_W-1:0] ft_ack_falls,  // stamped when ft_ack_valid was seen
  input  logic                         inbound_quiet,  // IUs presented before the tags marked at the last flag have passed

  // FRONT-LOSS COUNT
  output logic [ficon_pkg::FRONT_FALL_W-1:0] front_falls,  // falls of the front level
  output logic [ficon_pkg::FRONT_FALL_W-1:0] front_stamp,  // count given to an IU or acknowledgement taken now

  // LINK AND ACKNOWLEDGEMENT OPERATIONS
  output logic [3:0]                   side_valid,
  input  logic [3:0]                   side_ready,
  output ficon_pkg::slice_op_t [3:0]   side_op,

  // EVENTS
  output logic                         ev_parked,
  output logic                         ev_busy,
  output logic                         ev_link_error,
  output logic                         ev_ack_lost,
  output logic                         ev_corrected,
  output logic                         ev_uncorrectable
);
  import ficon_pkg::*;

  localparam int STATUS_DEPTH = 16;
  localparam int PARK_COUNT_W = 6;    // low bits of the count compared at the head
  localparam int STATUS_COUNT_W = $clog2(STATUS_DEPTH + 3);

  // PARK STORAGE
  // All four park FIFOs share one RAM of 128 words, addressed {slice, pointer}.
  logic [3:0][4:0] write_pointer, read_pointer;
  logic [3:0][5:0] count;          // parked exchanges, head register included
  logic [3:0]      head_loaded, fetching;
  logic [3:0]      head_old;       // head with a count older than the park's
  logic [3:0]      end_candidate;  // head_loaded && (head_old || head_bad)
  logic [3:0]      head_bad;       // head read with an uncorrectable error, ended and never resumed
  logic [3:0][5:0] in_ram;

  logic            store, fetch;
  logic [1:0]      fetch_slice, fetched_slice;
  logic            fetched, arrived, landed;
  logic [1:0]      arrived_slice, landed_slice;
  slice_op_t       fetch_data, landed_data;
  logic            ram_fix, ram_fail, landed_bad;

  always_comb
    for (int s = 0; s < 4; s++)
      in_ram[s] = count[s] - 6'(head_loaded[s]) - 6'(fetching[s]);

  assign store = push && !push_refused && count[push_slice] != 6'(PARK_DEPTH);

  always_comb begin
    fetch       = 1'b0;
    fetch_slice = '0;
    for (int s = 0; s < 4; s++)
      if (!fetch && !head_loaded[s] && !fetching[s] && in_ram[s] != '0) begin
        fetch       = 1'b1;
        fetch_slice = 2'(s);
      end
  end

  eng_ram #(.DEPTH(4 * PARK_DEPTH), .WIDTH($bits(slice_op_t)), .ECC(1'b1), .PIPELINED(1'b1)) u_park (
    .clk,
    .write (store), .write_address({push_slice, write_pointer[push_slice]}), .write_data(push_op),
    .read (fetch), .read_address({fetch_slice, read_pointer[fetch_slice]}), .read_data(fetch_data),
    .corrected (ram_fix), .uncorrectable(ram_fail)
  );

  // STATUS FIFO
  // A busy status, or the link error of a refused first command, is registered first and written in the
  // next clock, ahead of any ending of a head, which keeps the push decision off the FIFO write path. A
  // head with an older count is ended only with the front link up.
  logic                      status_push, busy_pending;
  slice_event_t              status_push_event, busy_event;
  logic [STATUS_COUNT_W-1:0] status_count;
  logic [3:0]                end_head;
  logic                      end_any;
  logic [1:0]                end_slice;

  // Room is registered here and may pass one more register on its way out, and a push one more on its
  // way in. A busy status is then written four clocks after the room was sampled, and at most one status
  // is written a clock, so 10 words sampled leaves room for the five writes that can follow.
  logic push_room;
  logic end_enable;                // room for an ending and no busy status pending

  always_ff @(posedge clk) begin
    if (rst) begin
      push_room  <= 1'b0;
      end_enable <= 1'b0;
    end else begin
      push_room  <= status_count <= STATUS_COUNT_W'(STATUS_DEPTH - 6);
      end_enable <= status_count <= STATUS_COUNT_W'(STATUS_DEPTH - 4) && !(push && !store);
    end
  end

  assign push_ready = push_room;

  always_ff @(posedge clk) begin
    if (rst) busy_pending <= 1'b0;
    else busy_pending <= push && !store;
    busy_event        <= '0;
    busy_event.kind   <= EV_STATUS;
    busy_event.slot   <= '1;
    busy_event.status <= push_refused ? ST_LINK_ERROR : ST_BUSY;
    busy_event.ox_id  <= push_op.ox_id;
    busy_event.device <= push_op.device;
  end

  // ENDING OF OLD AND BAD HEADS
  // The lowest slice whose old head is not being popped is ended. Every term but pop and front_up
  // comes from a flag registered for it, and the choice is written out flat, because Yosys mapped the
  // loop form into a chain of ten LUTs in front of the status FIFO's count. A bad head is never valid
  // to the classifier and is ended with the front link up or not.
  logic [3:0] end_ready;
  logic       end_go;

  assign end_ready = end_candidate & ~pop & (front_up ? 4'hF : head_bad);
  assign end_go    = end_enable;

  always_comb begin
    end_head[0]  = end_go && end_ready[0];
    end_head[1]  = end_go && end_ready[1] && !end_ready[0];
    end_head[2]  = end_go && end_ready[2] && end_ready[1:0] == '0;
    end_head[3]  = end_go && end_ready[3] && end_ready[2:0] == '0;
    end_any      = end_go && end_ready != '0;
    end_slice[0] = !end_ready[0] && (end_ready[1] || !end_ready[2]);
    end_slice[1] = end_ready[1:0] == '0;

    status_push       = end_any || busy_pending;
    status_push_event = busy_event;
    if (!busy_pending) begin
      status_push_event.status = head_bad[end_slice] ? ST_CONTEXT : ST_LINK_ERROR;
      status_push_event.sense  = head_bad[end_slice] ? {CONTEXT_SENSE, CTX_PARK} : '0;
      status_push_event.ox_id  = head_op[end_slice].ox_id;
      status_push_event.device = head_op[end_slice].device;
    end
  end

  // Nothing is offered while the front level is low, so every status made during an outage waits here
  // for the return. The status builder takes it only with its own copy of the same level up.
  logic status_waiting, status_full;

  eng_fifo #(.DEPTH(STATUS_DEPTH), .WIDTH($bits(slice_event_t)), .ECC(1'b0)) u_status (
    .clk, .rst,
    .push (status_push), .push_data(status_push_event), .full(status_full),
    .pop (status_valid && status_ready), .valid(status_waiting), .data(status_event),
    .count (status_count), .corrected(), .uncorrectable()
  );

  assign status_valid = status_waiting && front_up;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && status_push && status_full) $error("park status FIFO written while full");
`endif

  // PARK POINTERS AND HEADS
  logic front_was_up, back_was_up, front_seen;
  logic front_lost, front_rise, front_back, back_lost, back_back;
  logic [3:0] leave;

  assign front_lost = front_was_up && !front_up;
  assign front_rise = !front_was_up && front_up;
  // The first front link-up after reset ends nothing, so it is not passed to the slices. The
  // first back-end link-up is, because the slices take the back-end as down from reset.
  assign front_back = front_rise && front_seen;
  assign back_lost  = back_was_up && !back_up;
  assign back_back  = !back_was_up && back_up;
  // A pop that arrives late can take a head that a loss in the clock before has made old. That head
  // had the current count when it was chosen and has left.
  assign leave      = pop | end_head;

  // FRONT-LOSS COUNT
  // Every slice counts the falls of the same registered level in the same clock. The stamp is the count
  // from before the fall while the level is low, the number of rises less one, because nothing taken
  // while the link is down can be newer than the loss.
  always_ff @(posedge clk)
    if (rst) begin
      front_falls <= '0;
      front_stamp <= '1;
    end else begin
      if (front_lost) front_falls <= front_falls + 1'b1;
      if (front_rise) front_stamp <= front_stamp + 1'b1;
    end

  // The slices register the same levels, so these cells are kept apart from theirs.
  (* keep *)
  always_ff @(posedge clk)
    if (rst) begin
      front_was_up <= 1'b0;
      back_was_up  <= 1'b0;
    end else begin
      front_was_up <= front_up;
      back_was_up  <= back_up;
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      head_loaded   <= '0;
      head_old      <= '0;
      head_bad      <= '0;
      end_candidate <= '0;
      fetching      <= '0;
      fetched       <= 1'b0;
      arrived       <= 1'b0;
      landed        <= 1'b0;
      front_seen    <= 1'b0;
    end else begin
      if (front_up) front_seen <= 1'b1;
      fetched      <= fetch;
      fetched_slice <= fetch_slice;
      arrived      <= fetched;
      arrived_slice <= fetched_slice;
      landed       <= arrived;
      landed_slice <= arrived_slice;

      for (int s = 0; s < 4; s++) begin
        logic stored_here, loaded_next, old_next, bad_next;

        stored_here = store && push_slice == 2'(s);
        if (stored_here) write_pointer[s] <= write_pointer[s] + 1'b1;
        count[s] <= count[s] + 6'(stored_here) - 6'(leave[s]);

        if (fetch && fetch_slice == 2'(s)) begin
          read_pointer[s] <= read_pointer[s] + 1'b1;
          fetching[s]     <= 1'b1;
        end
        if (landed && landed_slice == 2'(s)) fetching[s] <= 1'b0;

        // Counts never decrease from head to tail, so after a fall the entries with an older count
        // are at the head and leave within PARK_DEPTH entries. Only the low bits are compared.
        loaded_next = head_loaded[s];
        old_next    = head_old[s] || front_lost;
        bad_next    = head_bad[s];
        if (landed && landed_slice == 2'(s)) begin
          loaded_next = 1'b1;
          old_next    = front_lost || landed_data.ccw_index[PARK_COUNT_W-1:0] != front_falls[PARK_COUNT_W-1:0];
          bad_next    = landed_bad;
        end
        if (leave[s]) begin
          loaded_next = 1'b0;
          old_next    = 1'b0;
          bad_next    = 1'b0;
        end
        head_loaded[s]   <= loaded_next;
        head_old[s]      <= old_next;
        head_bad[s]      <= bad_next;
        end_candidate[s] <= loaded_next && (old_next || bad_next);
      end
    end
  end

  // The decoded word and its error flag are registered before they load a head, which keeps the
  // check-bit decoder out of the ending choice.
  always_ff @(posedge clk) begin
    landed_data <= fetch_data;
    landed_bad  <= ram_fail;
    if (landed) head_op[landed_slice] <= landed_data;
  end

  always_comb
    for (int s = 0; s < 4; s++) begin
      nonempty[s]   = count[s] != '0;
      head_valid[s] = head_loaded[s] && !head_old[s] && !head_bad[s];
    end

  // LINK OPERATIONS
  // The slices take a front loss from the level itself. A loss that follows an unsent return cancels it,
  // since its up op would carry an older count and be dropped.
  logic [3:0] pending_front_up, pending_back_loss, pending_back_up;

  // Each slice counts the falls of the same level in the same clock. A loss op carries the count
  // when it is taken, so falls merged into one op are covered by it, and an op taken before a
  // later fall does not end the slice's record drop for that fall.
  logic [BACK_FALL_W-1:0] back_falls;

  always_ff @(posedge clk)
    if (rst) back_falls <= '0;
    else if (back_lost) back_falls <= back_falls + 1'b1;

  // ACKNOWLEDGED STATUS TAGS
  // An acknowledgement can overtake IUs the channel sent before it saw the status. A tag is released only
  // once the IUs presented before it have passed the classifier, and then queues behind their ops.
  // A slot has at most one final status outstanding, so a FIFO of one entry per slot never fills
  // however long the back-end holds the slice's exchanges open.
  // The check bits are added and checked here rather than in the FIFO, so that a
  // tag is known to be uncorrectable before it is popped. They cover the tag's count too.
  localparam int ACK_COUNT_W = $clog2(SLOTS_PER_SLICE + 3);
  localparam int TAG_DATA_W  = FRONT_FALL_W + SLOT_W;
  localparam int TAG_CHECK   = $clog2(TAG_DATA_W + $clog2(TAG_DATA_W + 1) + 1) + 1;
  localparam int TAG_CODE_W  = TAG_DATA_W + TAG_CHECK;

  logic [TAG_CODE_W-1:0]      ack_code;
  logic [3:0][TAG_CODE_W-1:0] ack_head;

  eng_ecc_enc #(.WIDTH(TAG_DATA_W), .CHECK(TAG_CHECK)) u_ack_encode (
    .data({ft_ack_falls, ft_ack_tag[9:0]}), .code(ack_code));

  logic [3:0]                  ack_valid, ack_pop, ack_full, ack_push, ack_ready, ack_fix, ack_fail;
  logic [3:0][9:0]             ack_slot;
  logic [3:0][FRONT_FALL_W-1:0] ack_falls;
  logic [3:0][ACK_COUNT_W-1:0] ack_count, ack_released, ack_marked;
  logic [3:0]                  ack_release_any;   // ack_released != 0

  for (genvar s = 0; s < 4; s++) begin : g_ack
    eng_fifo #(.DEPTH(SLOTS_PER_SLICE), .WIDTH(TAG_CODE_W), .ECC(1'b0), .PIPELINED(1'b1)) u_ack (
      .clk, .rst,
      .push (ack_push[s]), .push_data(ack_code), .full(ack_full[s]),
      .pop (ack_pop[s]), .valid(ack_valid[s]), .data(ack_head[s]),
      .count (ack_count[s]), .corrected(), .uncorrectable()
    );
    eng_ecc_dec #(.WIDTH(TAG_DATA_W), .CHECK(TAG_CHECK)) u_ack_decode (
      .code(ack_head[s]), .data({ack_falls[s], ack_slot[s]}), .corrected(ack_fix[s]), .uncorrectable(ack_fail[s]));
    assign ack_push[s]  = ft_ack_valid && ft_ack_tag[11:10] == 2'(s);
    assign ack_ready[s] = ack_valid[s] && ack_release_any[s];

    // The tags counted at one release flag are released at the next.
    // The zero test of the released count is registered beside it, from the old counts and the pop,
    // so the pop of the tag FIFO does not wait for an 11-bit compare.
    always_ff @(posedge clk)
      if (rst) begin
        ack_released[s]    <= '0;
        ack_marked[s]      <= '0;
        ack_release_any[s] <= 1'b0;
      end else if (inbound_quiet) begin
        ack_released[s]    <= ack_marked[s] - ACK_COUNT_W'(ack_pop[s]);
        ack_marked[s]      <= ack_count[s] - ACK_COUNT_W'(ack_pop[s]);
        ack_release_any[s] <= ack_pop[s] ? ack_marked[s] != ACK_COUNT_W'(1) : ack_marked[s] != '0;
      end else if (ack_pop[s]) begin
        ack_released[s]    <= ack_released[s] - 1'b1;
        ack_marked[s]      <= ack_marked[s] - 1'b1;
        ack_release_any[s] <= ack_released[s] != ACK_COUNT_W'(1);
      end
  end

  // Each op is built in a local and stored whole, because Icarus cannot take a member of an
  // element of a packed struct array by a loop index.
  // A tag with an uncorrectable error is dropped and counted. The slot it names cannot
  // be trusted, and acknowledging a slot whose status the channel has not seen would
  // free it early. The slot of the lost tag stays open until the next front link loss.
  // The drop waits for side_ready like a sent tag, so the check stays off the pop.
  always_comb
    for (int s = 0; s < 4; s++) begin
      slice_op_t op;
      op            = '0;
      side_valid[s] = 1'b1;
      ack_pop[s]    = 1'b0;
      if (ack_ready[s]) begin
        op.kind       = OP_ACKED;
        op.slot       = ack_slot[s];
        op.ccw_index  = ack_falls[s];
        side_valid[s] = !ack_fail[s];
        ack_pop[s]    = side_ready[s];
      end else if (pending_back_loss[s]) begin
        op.kind      = OP_BACK_LOSS;
        op.ccw_index = CCWIX_W'(back_falls);
      end
      else if (pending_front_up[s] && front_up) begin
        op.kind      = OP_FRONT_UP;
        op.ccw_index = front_falls;
      end
      else if (pending_back_up[s] && back_up) op.kind = OP_BACK_UP;
      else side_valid[s] = 1'b0;
      side_op[s] = op;
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_front_up   <= '0;
      pending_back_loss  <= '0;
      pending_back_up    <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic taken;
        slice_op_t op;
        op    = side_op[s];
        taken = side_valid[s] && side_ready[s] && !ack_ready[s];
        if (front_lost) pending_front_up[s] <= 1'b0;
        else if (front_back) pending_front_up[s] <= 1'b1;
        else if (taken && op.kind == OP_FRONT_UP) pending_front_up[s] <= 1'b0;
        if (back_lost) begin
          pending_back_loss[s] <= 1'b1;
          pending_back_up[s]   <= 1'b0;
        end else begin
          if (taken && op.kind == OP_BACK_LOSS) pending_back_loss[s] <= 1'b0;
          if (back_back) pending_back_up[s] <= 1'b1;
          else if (taken && op.kind == OP_BACK_UP) pending_back_up[s] <= 1'b0;
        end
      end
    end
  end

  // EVENTS
  assign ev_parked        = store;
  assign ev_busy          = busy_pending && busy_event.status == ST_BUSY;
  assign ev_link_error    = (end_any && !head_bad[end_slice]) || (busy_pending && busy_event.status == ST_LINK_ERROR);
  assign ev_ack_lost      = ft_ack_valid && ack_full[ft_ack_tag[11:10]];
  assign ev_corrected     = ram_fix || |(ack_pop & ack_fix);
  assign ev_uncorrectable = ram_fail || |(ack_pop & ack_fail);
endmodule
