// IU header checks, exchange admission, resequencing and delivery to the slices.
module iu_classifier #(
  parameter int VARIANT = ficon_pkg::VARIANT_DISK
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                enable,
  output logic                                ready,

  // INBOUND IUS
  input  logic                                fr_iu_valid,
  output logic                                fr_iu_ready,
  input  logic [ficon_pkg::IU_IN_BITS-1:0]    fr_iu_data,
  input  logic [5:0]                          fr_iu_bytes,

  // SLICE OPERATIONS
  output logic [3:0]                          op_valid,
  input  logic [3:0]                          op_ready,
  output ficon_pkg::slice_op_t [3:0]          op,

  // SLOTS AND WINDOWS FROM THE SLICES
  input  logic [3:0]                          free_valid,
  input  logic [3:0][9:0]                     free_slot,
  input  logic [3:0]                          win_valid,
  input  logic [3:0]                          win_assign,
  input  logic [3:0][2:0]                     win_window,
  input  logic [3:0][9:0]                     win_slot,

  // PARK
  output logic                                park_push,
  input  logic                                park_push_ready,
  output logic [1:0]                          park_push_slice,
  output ficon_pkg::slice_op_t                park_push_op,
  input  logic [3:0]                          park_nonempty,
  input  logic [3:0]                          park_head_valid, // unmarked head only
  input  ficon_pkg::slice_op_t [3:0]          park_head_op,
  output logic [3:0]                          park_pop,
  output logic                                quiet,           // no IU held in the input stage or drainable

  // LINK AND ACKNOWLEDGEMENT OPERATIONS
  input  logic [3:0]                          side_valid,
  output logic [3:0]                          side_ready,
  input  ficon_pkg::slice_op_t [3:0]          side_op,

  // EVENTS
  output logic                                ev_accepted,
  output logic                                ev_admitted,
  output logic                                ev_header_drop,
  output logic                                ev_order_drop,
  output logic                                ev_held,
  output logic                                ev_corrected,
  output logic                                ev_uncorrectable
);
  import ficon_pkg::*;

  localparam int DEVICES   = devices(VARIANT);
  localparam int OP_DEPTH  = 16;
  localparam int OP_COUNT_W = $clog2(OP_DEPTH + 2);
  localparam int SLOTS     = SLOTS_PER_SLICE;

  // INITIALIZATION
  // Every free list is filled with slots 0..1023 after reset, because block RAM keeps its old contents.
  logic [SLOT_W:0] init_count;
  logic            init_done;

  always_ff @(posedge clk) begin
    if (rst) init_count <= '0;
    else if (!init_done) init_count <= init_count + 1'b1;
  end
  assign init_done = init_count[SLOT_W];
  assign ready     = init_done;

  // FREE SLOT LISTS
  logic [3:0]            free_out_valid, free_pop, free_fix, free_fail;
  logic [3:0][9:0]       free_out;

  for (genvar s = 0; s < 4; s++) begin : g_free
    eng_fifo #(.DEPTH(SLOTS), .WIDTH(SLOT_W), .ECC(1'b1)) u_free (
      .clk, .rst,
      .push      (init_done ? free_valid[s] : 1'b1),
      .push_data (init_done ? free_slot[s] : init_count[SLOT_W-1:0]),
      .full      (),
      .pop       (free_pop[s]),
      .valid     (free_out_valid[s]),
      .data      (free_out[s]),
      .count     (),
      .corrected (free_fix[s]),
      .uncorrectable (free_fail[s])
    );
  end

  // WINDOW STATE
  logic [31:0]            win_on;
  logic [31:0][9:0]       win_slot_of;
  logic [31:0][15:0]      win_next_k;
  logic [31:0]            win_next_dh;  // next expected IU is the data header of win_next_k

  // CHECK STAGE
  // The IU waits here one clock for its slot-table word, which is decoded and compared before the
  // action stage to keep the ECC decoder out of the admission and reorder paths.
  logic                   check_valid, check_move, check_advance;
  logic [159:0]           check_data;
  logic [5:0]             check_bytes;
  logic                   in_valid, in_move, in_stall;
  logic [159:0]           in_data;
  logic [5:0]             in_bytes;
  logic                   in_device_match, in_ox_match;

  assign check_advance = !in_valid || !in_stall;
  assign fr_iu_ready   = init_done && enable && (!check_valid || check_advance);
  assign check_move    = fr_iu_valid && fr_iu_ready;
  assign in_move       = check_valid && check_advance;
  assign ev_accepted   = check_move;

  always_ff @(posedge clk) begin
    if (rst) check_valid <= 1'b0;
    else if (check_move) check_valid <= 1'b1;
    else if (check_advance) check_valid <= 1'b0;
    if (check_move) begin
      check_data  <= fr_iu_data[159:0];
      check_bytes <= fr_iu_bytes;
    end

    if (rst) in_valid <= 1'b0;
    else if (in_move) in_valid <= 1'b1;
    else if (!in_stall) in_valid <= 1'b0;
  end

  // SLOT TABLE
  // OX_ID and device bits 10..2 of each admitted exchange, addressed by RX_ID bits 11..0.
  logic                   table_write;
  logic [11:0]            table_write_address;
  logic [8:0]             table_write_device, table_device;
  logic [15:0]            table_write_ox, table_ox;
  logic                   table_fix, table_fail;
  logic [11:0]            table_read_address;

  assign table_read_address = (fr_iu_data[31:28] == IU_DATAHDR) ? fr_iu_data[23:12] : fr_iu_data[43:32];

  eng_ram #(.DEPTH(4096), .WIDTH(25), .ECC(1'b1)) u_slot_table (
    .clk,
    .write (table_write), .write_address(table_write_address), .write_data({table_write_ox, table_write_device}),
    .read (check_move), .read_address(table_read_address), .read_data({table_ox, table_device}),
    .corrected (table_fix), .uncorrectable(table_fail)
  );

  always_ff @(posedge clk)
    if (in_move) begin
      in_data         <= check_data;
      in_bytes        <= check_bytes;
      in_device_match <= table_device == check_data[90:82];
      in_ox_match     <= table_ox == check_data[63:48];
    end

  // FIELD DECODE
  logic [31:0] word0, word1, word2, word3, word4;
  assign word0 = in_data[31:0];
  assign word1 = in_data[63:32];
  assign word2 = in_data[95:64];
  assign word3 = in_data[127:96];
  assign word4 = in_data[159:128];

  logic        is_cmd, is_dh, is_ctl, is_first, is_retry;
  logic [15:0] rx_id, device, ccw_index;
  logic [1:0]  slice;
  logic [9:0]  slot;
  logic [2:0]  window_field;
  logic        device_ok, rxid_ok;

  always_comb begin
    is_cmd   = word0[31:28] == IU_CMD && in_bytes == 6'd40;
    is_dh    = word0[31:28] == IU_DATAHDR && in_bytes == 6'd8;
    is_ctl   = word0[31:28] == IU_CONTROL && in_bytes == 6'd8;
    is_first = is_cmd && word0[IUF_FIRST];
    is_retry = is_cmd && word0[IUF_RETRY];
    device   = word2[31:16];
    if (is_dh) begin
      rx_id        = {4'h0, word0[23:12]};
      window_field = word0[27:25];
      ccw_index    = {4'h0, word0[11:0]};
    end else begin
      rx_id        = word1[15:0];
      window_field = word0[2:0];
      ccw_index    = word0[23:8];
    end
    slice     = is_first ? device[1:0] : rx_id[11:10];
    slot      = rx_id[9:0];
    device_ok = device < 16'(DEVICES);
    rxid_ok   = rx_id[15:12] == 4'h0 && (!is_cmd || device[1:0] == rx_id[11:10]);
  end

  // WINDOW LOOKUP BY SLOT
  logic       win_found;
  logic [2:0] win_local;
  logic [4:0] win_index;
  logic [15:0] next_k;
  logic       next_dh;

  always_comb begin
    win_found = 1'b0;
    win_local = '0;
    for (int w = 0; w < 8; w++)
      if (!win_found && win_on[{slice, 3'(w)}] && win_slot_of[{slice, 3'(w)}] == slot) begin
        win_found = 1'b1;
        win_local = 3'(w);
      end
    win_index = {slice, win_local};
    next_k    = win_next_k[win_index];
    next_dh   = win_next_dh[win_index];
  end

  // CREDITED IU RANGE
  // A data header carries k modulo 4096, so its full k is rebuilt from the window's next expected CCW.
  logic [15:0] full_k, k_ahead;
  logic        in_range, window_ok;
  logic [8:0]  rob_index;
  logic        rob_taken;
  logic [31:0][15:0] rob_valid;     // {k mod 8, kind} per window
  logic [31:0][7:0]  rob_dh_flag;   // DH bit of each stored command

  always_comb begin
    if (is_dh) full_k = next_k + {4'h0, 12'(ccw_index[11:0] - next_k[11:0])};
    else full_k = ccw_index;
    k_ahead   = full_k - next_k;
    in_range  = k_ahead <= 16'(WINDOW) && !(k_ahead == 16'd0 && next_dh && !is_dh) && full_k >= next_k;
    window_ok = window_field == ((is_dh && full_k == 16'd0) ? 3'd0 : win_local);
    rob_index = {win_index, full_k[2:0], is_dh};
    rob_taken = rob_valid[win_index][{full_k[2:0], is_dh}];
  end

  // ACTION
  typedef enum logic [2:0] {ACT_DROP_HEADER, ACT_DROP_ORDER, ACT_ADMIT, ACT_PARK, ACT_DIRECT, ACT_ROB} action_e;
  action_e    action;
  logic       table_match, ox_match;
  slice_op_t  in_op;

  assign ox_match    = in_ox_match;
  assign table_match = in_device_match && in_ox_match;

  always_comb begin
    action = ACT_DROP_HEADER;
    if (is_first) begin
      if (!is_retry && rx_id == RXID_NONE && ccw_index == '0 && window_field == '0 && device_ok)
        action = (park_nonempty[slice] || !free_out_valid[slice]) ? ACT_PARK : ACT_ADMIT;
    end else if (is_retry) begin
      if (rxid_ok && device_ok && window_field == '0 && table_match) action = ACT_DIRECT;
    end else if (is_cmd) begin
      if (rxid_ok && device_ok && table_match)
        action = (win_found && window_ok && in_range && !rob_taken && ccw_index != '0) ? ACT_ROB : ACT_DROP_ORDER;
    end else if (is_dh) begin
      if (win_found)
        action = (window_ok && in_range && !rob_taken) ? ACT_ROB : ACT_DROP_ORDER;
      else if (ccw_index == '0)
        action = ACT_DIRECT;
      else
        action = ACT_DROP_ORDER;
    end else if (is_ctl) begin
      if (rx_id[15:12] == 4'h0 && word0[27:24] == CTL_ABORT && ox_match) action = ACT_DIRECT;
    end

    in_op           = '0;
    in_op.kind      = is_ctl ? OP_ABORT : (is_dh ? OP_DATAHDR : OP_CMD);
    in_op.slot      = (action == ACT_ADMIT) ? free_out[slice] : slot;
    in_op.first     = is_first;
    in_op.retry     = is_retry;
    in_op.credited  = action == ACT_ROB;
    in_op.ccw_index = full_k;
    if (is_dh) begin
      in_op.buffer = word1;
    end else begin
      in_op.ox_id = word1[31:16];
      if (is_cmd) begin
        in_op.device    = device;
        in_op.command   = word3[31:24];
        in_op.ccw_flags = word3[23:16];
        in_op.count     = word3[15:0];
        in_op.buffer    = word4;
      end
    end
  end

  // Direct and admitting IUs wait for room in their slice's op FIFO and for a free write bus. The wait is
  // decided without the slot-table check to keep the ECC decoder off the ready path, so a bad IU may wait too.
  logic [3:0] op_room, op_room2;
  logic       wants_fifo, in_pushes, rob_write, drain_out_valid;

  assign wants_fifo = is_first ? !(park_nonempty[slice] || !free_out_valid[slice])
                               : (is_retry || is_ctl || (is_dh && !win_found && ccw_index == '0));
  assign in_stall   = in_valid && ((wants_fifo && (!op_room[slice] || drain_out_valid)) ||
                                   (is_first && (park_nonempty[slice] || !free_out_valid[slice]) && !park_push_ready));
  assign in_pushes  = in_valid && !in_stall && (action == ACT_ADMIT || action == ACT_DIRECT);
  assign rob_write  = in_valid && !in_stall && action == ACT_ROB;

  // REORDER BUFFER DRAIN
  // The buffer keeps only the IU fields. Slot, k and kind come back from the window state at drain time.
  typedef struct packed {
    logic [15:0] ox_id;
    logic [15:0] device;
    logic [7:0]  command;
    logic [7:0]  ccw_flags;
    logic [15:0] count;
    logic [31:0] buffer;
  } rob_entry_t;

  logic [31:0] drain_ready, drainable;
  logic [4:0]  drain_pointer, pick_window, drain_window;
  logic        pick_go, drain_picked, drain_go;
  logic [8:0]  drain_index;
  logic [2:0]  drain_k;
  logic        drain_dh, drain_has_dh, stale_dh;
  logic [1:0]  drain_out_slice;
  logic [9:0]  drain_out_slot;
  logic [15:0] drain_out_k;
  logic        drain_out_dh;
  rob_entry_t  drain_entry;
  slice_op_t   drain_out_op;
  logic        rob_fix, rob_fail;

  // A window is picked in one clock and drained in the next. The window being drained is left out of the
  // pick, because its state is not updated yet, and the drain checks its entry again before reading it.
  always_comb begin
    logic [63:0] doubled;
    logic [4:0]  offset;
    logic        found;
    for (int w = 0; w < 32; w++) begin
      drainable[w]   = win_on[w] && rob_valid[w][{win_next_k[w][2:0], win_next_dh[w]}];
      drain_ready[w] = drainable[w] && op_room2[w / 8] && !(drain_picked && drain_window == 5'(w));
    end
    doubled = {drain_ready, drain_ready} >> drain_pointer;
    offset  = '0;
    found   = 1'b0;
    for (int i = 0; i < 32; i++)
      if (!found && doubled[i]) begin
        found  = 1'b1;
        offset = 5'(i);
      end
    pick_go     = found;
    pick_window = drain_pointer + offset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_picked  <= 1'b0;
      drain_pointer <= '0;
    end else begin
      drain_picked <= pick_go;
      if (pick_go) drain_pointer <= pick_window + 1'b1;
    end
    drain_window <= pick_window;
  end

  always_comb begin
    drain_k      = win_next_k[drain_window][2:0];
    drain_dh     = win_next_dh[drain_window];
    drain_has_dh = rob_dh_flag[drain_window][drain_k];
    drain_go     = drain_picked && win_on[drain_window] && rob_valid[drain_window][{drain_k, drain_dh}];
    drain_index  = {drain_window, drain_k, drain_dh};
  end

  // A command without DH makes any data header stored for the same k stale.
  assign stale_dh = drain_go && !drain_dh && !drain_has_dh && rob_valid[drain_window][{drain_k, 1'b1}];

  eng_ram #(.DEPTH(512), .WIDTH($bits(rob_entry_t)), .ECC(1'b1)) u_rob (
    .clk,
    .write (rob_write), .write_address(rob_index),
    .write_data ({in_op.ox_id, in_op.device, in_op.command, in_op.ccw_flags, in_op.count, in_op.buffer}),
    .read (drain_go), .read_address(drain_index), .read_data(drain_entry),
    .corrected (rob_fix), .uncorrectable(rob_fail)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_out_valid <= 1'b0;
    end else begin
      drain_out_valid <= drain_go;
    end
    drain_out_slice <= drain_window[4:3];
    drain_out_slot  <= win_slot_of[drain_window];
    drain_out_k     <= win_next_k[drain_window];
    drain_out_dh    <= drain_dh;
  end

  always_comb begin
    drain_out_op           = '0;
    drain_out_op.kind      = drain_out_dh ? OP_DATAHDR : OP_CMD;
    drain_out_op.slot      = drain_out_slot;
    drain_out_op.credited  = 1'b1;
    drain_out_op.ccw_index = drain_out_k;
    drain_out_op.ox_id     = drain_entry.ox_id;
    drain_out_op.device    = drain_entry.device;
    drain_out_op.command   = drain_entry.command;
    drain_out_op.ccw_flags = drain_entry.ccw_flags;
    drain_out_op.count     = drain_entry.count;
    drain_out_op.buffer    = drain_entry.buffer;
  end

  // WINDOW EVENTS
  // Assignments wait a clock for the slot's first-command DH bit, and releases wait with them to keep order.
  logic [3:0]      win_event, win_event_assign, first_dh;
  logic [3:0][2:0] win_event_window;
  logic [3:0][9:0] win_event_slot;
  logic [3:0]      dh_fix, dh_fail;
  logic            admit_write, admit_dh;
  logic [1:0]      admit_slice;
  logic [9:0]      admit_slot;

  for (genvar s = 0; s < 4; s++) begin : g_first_dh
    eng_ram #(.DEPTH(SLOTS), .WIDTH(1), .ECC(1'b1)) u_first_dh (
      .clk,
      .write (admit_write && admit_slice == 2'(s)), .write_address(admit_slot), .write_data(admit_dh),
      .read (win_valid[s] && win_assign[s]), .read_address(win_slot[s]), .read_data(first_dh[s]),
      .corrected (dh_fix[s]), .uncorrectable(dh_fail[s])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) win_event <= '0;
    else win_event <= win_valid;
    win_event_assign <= win_assign;
    win_event_window <= win_window;
    win_event_slot   <= win_slot;
  end

  // WINDOW AND REORDER STATE
  // Enables and one-hot masks are decoded once and shared, so each state bit needs only a gate or two.
  logic [15:0] drain_next_k, set_mask, clear_mask;
  logic [7:0]  flag_mask;
  logic [31:0] drained, here, written, advance_k, toggle_dh;
  logic        dh_bit;

  assign drain_next_k = win_next_k[drain_window] + 1'b1;
  assign dh_bit       = in_op.ccw_flags[CCWF_DH - 16];
  assign set_mask     = 16'(1) << {full_k[2:0], is_dh};
  assign flag_mask    = is_dh ? 8'h00 : 8'(1) << full_k[2:0];
  assign clear_mask   = (16'(1) << {drain_k, drain_dh}) | (stale_dh ? 16'(1) << {drain_k, 1'b1} : 16'h0);

  always_comb
    for (int w = 0; w < 32; w++) begin
      drained[w]   = drain_go && drain_window == 5'(w);
      here[w]      = win_event[w / 8] && win_event_window[w / 8] == 3'(w % 8);
      written[w]   = rob_write && win_index == 5'(w);
      advance_k[w] = drained[w] && (drain_dh || !drain_has_dh);
      toggle_dh[w] = drained[w] && (drain_dh || drain_has_dh);
    end

  always_ff @(posedge clk)
    for (int w = 0; w < 32; w++) begin
      if (rst || here[w]) rob_valid[w] <= '0;
      else rob_valid[w] <= (rob_valid[w] | (written[w] ? set_mask : 16'h0)) & ~(drained[w] ? clear_mask : 16'h0);

      for (int e = 0; e < 8; e++)
        if (written[w] && flag_mask[e]) rob_dh_flag[w][e] <= dh_bit;

      if (rst) win_on[w] <= 1'b0;
      else if (here[w]) win_on[w] <= win_event_assign[w / 8];

      if (here[w]) win_slot_of[w] <= win_event_slot[w / 8];

      if (here[w]) win_next_k[w] <= (win_event_assign[w / 8] && first_dh[w / 8]) ? 16'd0 : 16'd1;
      else if (advance_k[w]) win_next_k[w] <= drain_next_k;

      if (here[w]) win_next_dh[w] <= win_event_assign[w / 8] && first_dh[w / 8];
      else if (toggle_dh[w]) win_next_dh[w] <= !drain_dh;
    end

  // OP FIFO WRITE BUS
  // One op enters the FIFOs per clock: reorder-buffer output, then a direct IU or a parked exchange,
  // then link and acknowledgement ops.
  logic [3:0]      op_push, op_full, resume_go;
  logic            resume_any, side_any, bus_valid;
  logic [1:0]      resume_slice, side_slice, bus_slice;
  slice_op_t       bus_op, resume_op;
  logic [3:0][OP_COUNT_W-1:0] op_count;

  always_comb begin
    resume_any   = 1'b0;
    resume_slice = '0;
    resume_go    = '0;
    if (!drain_out_valid && !in_pushes && !(in_valid && action == ACT_ADMIT))
      for (int s = 0; s < 4; s++)
        if (!resume_any && park_head_valid[s] && free_out_valid[s] && op_room[s]) begin
          resume_any   = 1'b1;
          resume_slice = 2'(s);
          resume_go[s] = 1'b1;
        end
    resume_op       = park_head_op[resume_slice];
    resume_op.slot  = free_out[resume_slice];
    resume_op.first = 1'b1;

    side_any   = 1'b0;
    side_slice = '0;
    side_ready = '0;
    if (!drain_out_valid && !in_pushes && !resume_any)
      for (int s = 0; s < 4; s++)
        if (!side_any && side_valid[s] && op_room[s]) begin
          side_any      = 1'b1;
          side_slice    = 2'(s);
          side_ready[s] = 1'b1;
        end

    bus_valid = 1'b1;
    if (drain_out_valid) begin
      bus_slice = drain_out_slice;
      bus_op    = drain_out_op;
    end else if (in_pushes) begin
      bus_slice = slice;
      bus_op    = in_op;
    end else if (resume_any) begin
      bus_slice = resume_slice;
      bus_op    = resume_op;
    end else begin
      bus_valid = side_any;
      bus_slice = side_slice;
      bus_op    = side_op[side_slice];
    end

    for (int s = 0; s < 4; s++) begin
      op_push[s]  = bus_valid && bus_slice == 2'(s);
      free_pop[s] = resume_go[s] || (in_valid && !in_stall && action == ACT_ADMIT && slice == 2'(s));
    end
    park_pop = resume_go;
  end

  // Admission writes the slot table and the first-command DH bit.
  always_comb begin
    admit_write = 1'b0;
    admit_slice = slice;
    admit_slot  = free_out[slice];
    admit_dh    = dh_bit;
    table_write_device = device[10:2];
    table_write_ox     = word1[31:16];
    if (in_valid && !in_stall && action == ACT_ADMIT) begin
      admit_write = 1'b1;
    end else if (resume_any) begin
      admit_write = 1'b1;
      admit_slice = resume_slice;
      admit_slot  = resume_op.slot;
      admit_dh    = resume_op.ccw_flags[CCWF_DH - 16];
      table_write_device = resume_op.device[10:2];
      table_write_ox     = resume_op.ox_id;
    end
    table_write         = admit_write;
    table_write_address = {admit_slice, admit_slot};
  end

  assign park_push       = in_valid && !in_stall && action == ACT_PARK;
  assign park_push_slice = slice;
  assign park_push_op    = in_op;

  // OP FIFOS
  for (genvar s = 0; s < 4; s++) begin : g_op
    eng_fifo #(.DEPTH(OP_DEPTH), .WIDTH($bits(slice_op_t)), .ECC(1'b0)) u_op (
      .clk, .rst,
      .push (op_push[s]), .push_data(bus_op), .full(op_full[s]),
      .pop (op_valid[s] && op_ready[s]), .valid(op_valid[s]), .data(op[s]),
      .count (op_count[s]), .corrected(), .uncorrectable()
    );
    assign op_room[s]  = !op_full[s];
    assign op_room2[s] = op_count[s] <= OP_COUNT_W'(OP_DEPTH - 4);
  end

  assign quiet = !check_valid && !in_valid && !drain_picked && !drain_out_valid && drainable == '0;

  // EVENTS
  assign ev_admitted      = (in_valid && !in_stall && action == ACT_ADMIT) || resume_any;
  assign ev_header_drop   = in_valid && !in_stall && action == ACT_DROP_HEADER;
  assign ev_order_drop    = (in_valid && !in_stall && action == ACT_DROP_ORDER) || stale_dh;
  assign ev_held          = rob_write && (full_k != next_k || is_dh != next_dh);
  assign ev_corrected     = |{free_fix, dh_fix, table_fix, rob_fix};
  assign ev_uncorrectable = |{free_fail, dh_fail, table_fail, rob_fail};
endmodule
