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
  input  logic [ficon_pkg::FRONT_FALL_W-1:0]  fr_iu_falls,     // front-loss count stamped at the port
  input  logic [ficon_pkg::FRONT_FALL_W-1:0]  front_falls,     // the park manager's count, a clock late

  // SLICE OPERATIONS
  output logic [3:0]                          op_valid,
  input  logic [3:0]                          op_ready,
  output ficon_pkg::slice_op_t [3:0]          op,

  // SLOTS AND WINDOWS FROM THE SLICES
  input  logic [3:0]                          free_valid,
  input  logic [3:0][9:0]                     free_slot,
  input  logic [3:0]                          win_valid,
  input  logic [3:0]                          win_assign,
  input  logic [3:0][ficon_pkg::WIN_W-1:0]    win_window,
  input  logic [3:0][9:0]                     win_slot,

  // PARK
  output logic                                park_push,
  input  logic                                park_push_ready,
  output logic                                park_push_refused, // first command with an older count
  output logic [1:0]                          park_push_slice,
  output ficon_pkg::slice_op_t                park_push_op,
  input  logic [3:0]                          park_nonempty,
  input  logic [3:0]                          park_head_valid, // unmarked head only
  input  ficon_pkg::slice_op_t [3:0]          park_head_op,
  output logic [3:0]                          park_pop,
  output logic                                quiet,           // no IU in the pipeline or waiting for delivery
  output logic [15:0]                         passed,          // IUs that have passed, modulo 2^16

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
  localparam int OP_COUNT_W = $clog2(OP_DEPTH + 3);
  localparam int SLOTS     = SLOTS_PER_SLICE;
  localparam int WINS      = SLICES * WINDOWS;
  localparam int WIN_ID_W  = 2 + WIN_W;            // {slice, window}
  localparam int K_LOW_W   = $clog2(WINDOW);
  localparam int WIN_ENTRIES = 2 * WINDOW;         // {k mod W, kind} in a window

  // An event on one window, from the event registers of each slice, compared before the slice select.
  function automatic logic event_on(logic [3:0] valid, logic [3:0][WIN_W-1:0] windows, logic [WIN_ID_W-1:0] window);
    logic [3:0] match;
    for (int s = 0; s < 4; s++) match[s] = valid[s] && windows[s] == window[WIN_W-1:0];
    return match[window[WIN_ID_W-1 -: 2]];
  endfunction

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
    classifier_free_list u_free (
      .clk, .rst,
      .push      (init_done ? free_valid[s] : 1'b1),
      .push_slot (init_done ? free_slot[s] : init_count[SLOT_W-1:0]),
      .pop       (free_pop[s]),
      .valid     (free_out_valid[s]),
      .slot      (free_out[s]),
      .count     (),
      .corrected (free_fix[s]),
      .uncorrectable (free_fail[s])
    );
  end

  // WINDOW STATE
  // The next expected CCW of each window stays in LUT RAM. In block RAM the pick stage's window register
  // would become the RAM's address register and put the map decode on its address pins.
  (* ram_style = "distributed" *)
  logic [15:0]                      next_k_ram [WINS];
  logic [WINS-1:0]                  next_k_set, next_k_one;
  logic [WINS-1:0]                  win_next_dh;  // next expected IU is the data header of the next CCW
  logic [WINS-1:0]                  win_poison;   // assigned with an uncorrectable first-command DH bit
  logic                             read_poison, act_poison;
  logic [WINS-1:0][WIN_ENTRIES-1:0] rob_valid;
  wire  [WINDOW-1:0]                read_flags, flags_next;  // DH bits of the stored commands
  logic [WINS-1:0]                  advance_k, toggle_dh, drained, written;
  logic [WINS-1:0]                  here, here_next;  // window events of this clock and the next
  logic [15:0]                      drain_next_k;
  logic                             drain_dh;
  logic [WIN_ID_W-1:0]              act_window;
  logic [3:0]                       win_event, win_event_assign, first_dh, win_delay, win_delay_assign;
  logic [3:0][WIN_W-1:0]            win_event_window, win_delay_window;
  logic [3:0][9:0]                  win_event_slot, win_delay_slot;

  // REORDER-BUFFER WRITE
  logic [WIN_ID_W-1:0]    exe_window;
  logic [K_LOW_W:0]       exe_entry;      // {k mod W, kind} in the window
  logic                   rob_write, dh_bit;
  logic [WIN_ENTRIES-1:0] set_mask;
  logic [WINDOW-1:0]      flag_mask;

  // PIPELINE
  // An IU passes a check stage (slot-table and window-map read, field decode), a lookup stage (table and
  // map words decoded), a pick stage (table compare, window decoded one-hot), a read stage (window state
  // read), an action stage (order and range checks) and an execute stage (admission, parking,
  // reorder-buffer write, delivery token). Decisions are registered between stages to keep each clock to
  // a few levels of logic.
  logic          check_valid, check_move, check_advance;
  logic          lookup_valid, lookup_move, lookup_advance, lookup_first;
  logic          pick_valid, pick_move, pick_advance;
  logic          read_valid, read_move, read_advance;
  logic          act_valid, act_move, act_advance;
  logic          exe_valid, exe_move, exe_stall;
  logic [159:0]  check_data;
  logic [5:0]    check_bytes;
  logic [FRONT_FALL_W-1:0] check_falls;
  logic [15:0]   in_rx_id;
  logic [1:0]    in_slice, check_slice;

  assign check_advance  = !lookup_valid || lookup_advance;
  assign lookup_advance = !pick_valid || pick_advance;
  assign pick_advance   = !read_valid || read_advance;
  assign read_advance   = !act_valid || act_advance;
  assign act_advance    = !exe_valid || !exe_stall;
  assign fr_iu_ready    = init_done && enable && (!check_valid || check_advance);
  assign check_move     = fr_iu_valid && fr_iu_ready;
  assign lookup_move    = check_valid && check_advance;
  assign pick_move      = lookup_valid && lookup_advance;
  assign read_move      = pick_valid && pick_advance;
  assign act_move       = read_valid && read_advance;
  assign exe_move      = act_valid && act_advance;
  assign ev_accepted   = check_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid  <= 1'b0;
      lookup_valid <= 1'b0;
      pick_valid   <= 1'b0;
      read_valid   <= 1'b0;
      act_valid    <= 1'b0;
      exe_valid   <= 1'b0;
    end else begin
      if (check_move) check_valid <= 1'b1;
      else if (check_advance) check_valid <= 1'b0;
      if (lookup_move) lookup_valid <= 1'b1;
      else if (lookup_advance) lookup_valid <= 1'b0;
      if (pick_move) pick_valid <= 1'b1;
      else if (pick_advance) pick_valid <= 1'b0;
      if (read_move) read_valid <= 1'b1;
      else if (read_advance) read_valid <= 1'b0;
      if (act_move) act_valid <= 1'b1;
      else if (act_advance) act_valid <= 1'b0;
      if (exe_move) exe_valid <= 1'b1;
      else if (!exe_stall) exe_valid <= 1'b0;
    end
    lookup_first <= lookup_move;
    if (check_move) begin
      check_data  <= fr_iu_data[159:0];
      check_bytes <= fr_iu_bytes;
      check_falls <= fr_iu_falls;
      check_slice <= in_slice;
    end
  end

  // Slice and slot are decoded on the way in, as the check stage decodes them, so that the window map
  // read and the event tracking can start at once.
  always_comb begin
    logic in_dh, in_first;
    in_dh    = fr_iu_data[31:28] == IU_DATAHDR && fr_iu_bytes == 6'd8;
    in_first = fr_iu_data[31:28] == IU_CMD && fr_iu_bytes == 6'd40 && fr_iu_data[IUF_FIRST];
    in_rx_id = in_dh ? {4'h0, fr_iu_data[DH_RXID_LSB +: 12]} : fr_iu_data[47:32];
    in_slice = in_first ? fr_iu_data[81:80] : in_rx_id[11:10];
  end

  // SLOT TABLE
  // OX_ID and device bits 10..2 of each admitted exchange, addressed by RX_ID bits 11..0.
  logic         table_write;
  logic [11:0]  table_write_address, table_read_address;
  logic [8:0]   table_write_device, table_device;
  logic         table_write_dh;
  logic [15:0]  table_write_ox, table_ox;
  logic         table_fix, table_fail;

  assign table_read_address = (fr_iu_data[31:28] == IU_DATAHDR) ? fr_iu_data[DH_RXID_LSB +: 12] : fr_iu_data[43:32];

  eng_ram #(.DEPTH(4096), .WIDTH(25), .ECC(1'b1), .PIPELINED(1'b1)) u_slot_table (
    .clk,
    .write (table_write), .write_address(table_write_address), .write_data({table_write_ox, table_write_device}),
    .read (check_move), .read_address(table_read_address), .read_data({table_ox, table_device}),
    .corrected (table_fix), .uncorrectable(table_fail)
  );

  // WINDOW MAP
  // The window held by each slot, written at every window event and read with the slot table. Every
  // word is cleared with the free lists after reset. An event on the IU's slot in the clock of the read
  // may return a wrong word from the block RAM, so such a read counts as not found.
  logic [3:0][WIN_W:0]  map_word;          // {window held, window}
  logic [WIN_W:0]       lookup_map, held_map, pick_map;
  logic [3:0]           map_fix, map_fail;
  logic                 in_collide, check_collide, check_collide_held;

  // A freed slot's word is cleared, so that a release lost in an uncorrectable EXCH word leaves no map
  // word for the slot's next exchange. Frees pass the same two registers as the window events and take
  // the write port in their place. A slice frees and sends a window event in one clock only for one
  // operation, which never does both.
  logic [3:0]            free_delay, map_write;
  logic [3:0][9:0]       free_delay_slot, map_write_slot;
  logic [3:0][WIN_W:0]   map_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_delay <= '0;
      map_write  <= '0;
    end else begin
      free_delay <= free_valid;
      map_write  <= win_delay | free_delay;
    end
    free_delay_slot <= free_slot;
    for (int s = 0; s < 4; s++) begin
      map_write_slot[s] <= win_delay[s] ? win_delay_slot[s] : free_delay_slot[s];
      map_write_data[s] <= win_delay[s] ? {win_delay_assign[s], win_delay_window[s]} : '0;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_win_map
    eng_ram #(.DEPTH(SLOTS), .WIDTH(WIN_W + 1), .ECC(1'b1), .PIPELINED(1'b1)) u_map (
      .clk,
      .write (init_done ? map_write[s] : 1'b1),
      .write_address (init_done ? map_write_slot[s] : init_count[SLOT_W-1:0]),
      .write_data (init_done ? map_write_data[s] : '0),
      .read (check_move), .read_address(table_read_address[9:0]), .read_data(map_word[s]),
      .corrected (map_fix[s]), .uncorrectable(map_fail[s])
    );
  end

  assign in_collide = map_write[in_slice] && map_write_slot[in_slice] == table_read_address[9:0];

  // A read that meets a write of its own address can look uncorrectable, so it ends no exchange.
  logic in_table_collide, check_table_collide, check_table_collide_held;

  assign in_table_collide = table_write && table_write_address == table_read_address;

  // CHECK STAGE
  // The table word arrives in the IU's first lookup clock and is held there, because the next IU's read
  // replaces it one clock later.
  typedef struct packed {
    logic        is_cmd;
    logic        is_dh;
    logic        is_ctl;
    logic        is_first;
    logic        is_retry;
    logic        is_abort;
    logic        k_zero;
    logic [15:0] rx_id;
    logic [15:0] ox_id;
    logic [15:0] device;
    logic [15:0] ccw_index;   // k, k modulo 2048 in a data header, the front-loss count in a first command
    logic [WIN_W-1:0] window;
    logic [31:0] ccw_word;
    logic [31:0] buffer;
  } fields_t;

  fields_t    check_fields, lookup, pick, pick_out, read_fields, act;
  logic [1:0] lookup_slice, pick_slice, read_slice, act_slice;
  logic       pick_found, read_found, act_found;
  logic [3:0][9:0] pick_owner;   // slot of the last event on the pick stage's window, per slice
  logic       read_moved;        // that window's last event named another slot
  logic [WIN_W-1:0] pick_local, read_local, act_local;
  logic       device_match, ox_match;
  logic [8:0] lookup_device, held_device, pick_device;
  logic [15:0] lookup_ox, held_ox, pick_ox;
  logic       read_device_match, read_ox_match, read_device_ok;
  logic       act_device_match, act_ox_match, act_device_ok;
  logic [WIN_ENTRIES-1:0] act_entry_hot;
  logic [WIN_ENTRIES-1:0] act_rob_row;
  logic [WINDOW-1:0]      read_dh_row, act_dh_row;
  logic [K_LOW_W-1:0]     act_next_low;
  logic                   read_write, act_write, exe_act_same;

  always_comb begin
    logic [31:0] word0, word1;
    word0 = check_data[31:0];
    word1 = check_data[63:32];
    check_fields          = '0;
    check_fields.is_cmd   = word0[31:28] == IU_CMD && check_bytes == 6'd40;
    check_fields.is_dh    = word0[31:28] == IU_DATAHDR && check_bytes == 6'd8;
    check_fields.is_ctl   = word0[31:28] == IU_CONTROL && check_bytes == 6'd8;
    check_fields.is_first = check_fields.is_cmd && word0[IUF_FIRST];
    check_fields.is_retry = check_fields.is_cmd && word0[IUF_RETRY];
    check_fields.is_abort = word0[27:24] == CTL_ABORT;
    if (check_fields.is_dh) begin
      check_fields.rx_id     = {4'h0, word0[DH_RXID_LSB +: 12]};
      check_fields.window    = word0[DH_WIN_LSB +: WIN_W];
      check_fields.ccw_index = 16'(word0[DH_K_W-1:0]);
      check_fields.buffer    = word1;
    end else begin
      check_fields.rx_id     = word1[15:0];
      check_fields.ox_id     = word1[31:16];
      check_fields.window    = word0[WIN_W-1:0];
      check_fields.ccw_index = check_fields.is_first ? check_falls : word0[23:8];
      check_fields.k_zero    = word0[23:8] == '0;
      check_fields.device    = check_data[95:80];
      check_fields.ccw_word  = check_data[127:96];
      check_fields.buffer    = check_data[159:128];
    end
  end

  // WINDOW EVENTS ON THE IU
  // Every event on a window of the IU's slice from the clock of the map read on is collected, and the
  // read stage takes the window from the map as its own only if none has touched it.
  logic [WINDOWS-1:0] here_in, here_check, here_lookup, check_touched, lookup_touched;
  logic [WINDOWS-1:0] here_pick, pick_touched, read_touched, read_local_hot, here_read;
  logic               read_stale, act_stale;

  always_comb
    for (int w = 0; w < WINDOWS; w++) begin
      here_in[w]     = here[{in_slice, WIN_W'(w)}];
      here_check[w]  = here[{check_slice, WIN_W'(w)}];
      here_lookup[w] = here[{lookup_slice, WIN_W'(w)}];
      here_pick[w]   = here[{pick_slice, WIN_W'(w)}];
      here_read[w]   = here[{read_slice, WIN_W'(w)}];
    end

  always_ff @(posedge clk) begin
    if (check_move) begin
      check_touched <= here_in;
      check_collide <= in_collide;
      check_table_collide <= in_table_collide;
    end else begin
      check_touched <= check_touched | here_check;
    end
    if (lookup_move) lookup_touched <= check_touched | here_check;
    else lookup_touched <= lookup_touched | here_lookup;
    if (pick_move) pick_touched <= lookup_touched | here_lookup;
    else pick_touched <= pick_touched | here_pick;
  end

  // LOOKUP STAGE
  logic [WIN_ID_W-1:0] read_window;
  logic [WINS-1:0]     read_hot;   // one-hot copy of read_window
  logic [15:0] act_k_ahead, act_k_flag, done_k, read_less_one, read_ram_k;
  logic        done_here;
  logic        act_next_zero, act_flag_set, done_zero;
  logic        read_next_dh, act_next_dh, done_valid, done_dh, done_advance, done_toggle;
  logic [WIN_ID_W-1:0] done_window;
  logic [WINS-1:0]     done_hot;  // one-hot copy of done_window
  logic [WIN_ENTRIES-1:0]  done_clear;

  // The decoded table and map words are registered in the pick stage, so that neither check decode
  // meets the compares or the 64 one-hot window flops in one clock.
  always_comb begin
    lookup_map    = lookup_first ? map_word[lookup_slice] : held_map;
    lookup_device = lookup_first ? table_device : held_device;
    lookup_ox     = lookup_first ? table_ox : held_ox;
  end

  // An uncorrectable slot-table or window-map word ends the exchange of the IU's RX_ID: the IU is
  // replaced by an OP_CONTEXT. A first command reads no word of its own.
  logic       held_table_fail, held_map_fail, lookup_table_fail, lookup_map_fail;
  logic [7:0] lookup_context, read_context, act_context;

  // The check flags pulse two clocks after the read, while the words stay on the RAM outputs. An IU
  // that waits in the check stage reaches lookup after its pulse, so the flags are caught as they come.
  logic       read_1, read_2;
  logic       caught_table_fix, caught_table_fail;
  logic [3:0] caught_map_fix, caught_map_fail;
  logic       table_fix_now, table_fail_now;
  logic [3:0] map_fix_now, map_fail_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= check_move;
      read_2 <= read_1;
    end
    if (read_2) begin
      caught_table_fix  <= table_fix;
      caught_table_fail <= table_fail;
      caught_map_fix    <= map_fix;
      caught_map_fail   <= map_fail;
    end
  end

  assign table_fix_now  = read_2 ? table_fix : caught_table_fix;
  assign table_fail_now = read_2 ? table_fail : caught_table_fail;
  assign map_fix_now    = read_2 ? map_fix : caught_map_fix;
  assign map_fail_now   = read_2 ? map_fail : caught_map_fail;

  // The same IUs own the read for the event counts, of the four map words only their slice's, and a
  // read that met a write of its own word counts nothing.
  logic lookup_reads, table_counts, map_counts;

  assign lookup_reads = lookup_first && !lookup.is_first && lookup.rx_id[15:12] == 4'h0 &&
                        (lookup.is_cmd || lookup.is_dh || lookup.is_ctl);
  assign table_counts = lookup_reads && !check_table_collide_held;
  assign map_counts   = lookup_reads && !check_collide_held;

  always_comb begin
    lookup_table_fail = lookup_first ? table_fail_now : held_table_fail;
    lookup_map_fail   = lookup_first ? map_fail_now[lookup_slice] : held_map_fail;
    lookup_context    = '0;
    if (!lookup.is_first && lookup.rx_id[15:12] == 4'h0 && (lookup.is_cmd || lookup.is_dh || lookup.is_ctl)) begin
      if (lookup_table_fail && !check_table_collide_held) lookup_context = CTX_SLOT_TABLE;
      else if (lookup_map_fail && !check_collide_held) lookup_context = CTX_WINDOW_MAP;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_first) begin
      held_table_fail <= table_fail_now;
      held_map_fail   <= map_fail_now[lookup_slice];
    end
    if (read_move) read_context <= lookup_context;
  end

  always_ff @(posedge clk) begin
    if (lookup_move) begin
      lookup             <= check_fields;
      lookup_slice       <= check_slice;
      check_collide_held <= check_collide;
      check_table_collide_held <= check_table_collide;
    end
    if (lookup_first) begin
      held_device <= table_device;
      held_ox     <= table_ox;
      held_map    <= map_word[lookup_slice];
    end
    if (pick_move) begin
      pick        <= lookup;
      pick_slice  <= lookup_slice;
      pick_map    <= lookup_map;
      pick_found  <= lookup_map[WIN_W] && !check_collide_held;
      pick_device <= lookup_device;
      pick_ox     <= lookup_ox;
    end
  end

  // PICK STAGE
  always_comb begin
    pick_local   = pick_map[WIN_W-1:0];
    device_match = pick_device == pick.device[10:2];
    ox_match     = pick_ox == pick.ox_id;

    // A data header carries neither OX_ID nor device, so its op takes them from the slot table.
    pick_out = pick;
    if (pick.is_dh) begin
      pick_out.ox_id  = pick_ox;
      pick_out.device = {5'h0, pick_device, pick.rx_id[11:10]};
    end
  end

  always_ff @(posedge clk) begin
    if (read_move) begin
      read_fields       <= pick_out;
      read_slice        <= pick_slice;
      read_found        <= pick_found;
      read_moved        <= pick_found && pick_owner[pick_slice] != pick.rx_id[9:0];
      read_local        <= pick_local;
      read_window       <= {pick_slice, pick_local};
      for (int w = 0; w < WINS; w++)
        read_hot[w] <= pick_found && pick_slice == 2'(w / WINDOWS) && pick_local == WIN_W'(w % WINDOWS);
      read_touched      <= pick_touched | here_pick;
      read_local_hot    <= WINDOWS'(1) << pick_local;
      read_device_match <= device_match;
      read_ox_match     <= ox_match;
      read_device_ok    <= pick.device < 16'(DEVICES);
    end else begin
      read_touched <= read_touched | here_read;
    end
  end

  assign read_stale    = (read_touched & read_local_hot) != '0;

  // READ STAGE
  // The distance of the IU from the next expected CCW of its window is carried into the action stage
  // and kept up to date there from the drain, so the range check starts from a register. Each source of
  // the next expected CCW has its own subtraction, and only the result is selected.

  always_ff @(posedge clk)
    if (read_move) read_less_one <= pick.ccw_index - 1'b1;

  // The window's next expected CCW is read from its LUT RAM in the pick stage and kept current in the
  // read stage, as the RAM would show it, so that the subtraction starts from a register.
  always_ff @(posedge clk)
    if (read_move) read_ram_k <= done_valid && done_advance && done_window == {pick_slice, pick_local} ? done_k
                                                                                                   : next_k_ram[{pick_slice, pick_local}];
    else if (done_valid && done_advance && done_window == read_window) read_ram_k <= done_k;

  // The next-expected flags of the read slice's windows are copied every clock as they will stand in
  // the next one, so the read stage picks its own from 32 registers instead of 128 spread flip-flops.
  // Both slices' rows are selected ahead, which keeps read_move at the last gate.
  logic [WINS-1:0]    set_next, one_next;
  logic [WINDOWS-1:0] read_set_row, read_one_row;   // one_row only where the flag is set
  logic [WINDOWS-1:0] pick_set_next, pick_one_next, read_set_next, read_one_next;
  logic               read_done, read_sel_set, read_sel_one;
  logic [15:0]        read_done_ahead, read_ram_ahead;

  always_comb
    for (int w = 0; w < WINS; w++) begin
      set_next[w] = here[w] || (next_k_set[w] && !advance_k[w]);
      one_next[w] = here[w] ? !(win_event_assign[w / WINDOWS] && first_dh[w / WINDOWS]) : next_k_one[w];
    end

  always_comb
    for (int l = 0; l < WINDOWS; l++) begin
      pick_set_next[l] = set_next[{pick_slice, WIN_W'(l)}];
      pick_one_next[l] = set_next[{pick_slice, WIN_W'(l)}] && one_next[{pick_slice, WIN_W'(l)}];
      read_set_next[l]   = set_next[{read_slice, WIN_W'(l)}];
      read_one_next[l]   = set_next[{read_slice, WIN_W'(l)}] && one_next[{read_slice, WIN_W'(l)}];
    end

  always_ff @(posedge clk) begin
    read_set_row <= read_move ? pick_set_next : read_set_next;
    read_one_row <= read_move ? pick_one_next : read_one_next;
  end

  assign done_here = done_valid && read_found && done_window == read_window;

  // The window's entry bits are gathered in two halves and meet the forwarded writes and clears only
  // in the gate of act_rob_row. The kept nets stop synthesis from folding the selects into the wide
  // OR, whose inputs come from all over the die.
  (* keep *) logic [1:0][WIN_ENTRIES-1:0] read_rob_half;

  always_comb begin
    read_next_dh  = 1'b0;
    read_rob_half = '0;
    read_poison   = 1'b0;
    read_dh_row   = read_found ? read_flags : '0;
    for (int w = 0; w < WINS; w++)
      if (read_hot[w]) begin
        read_next_dh |= win_next_dh[w];
        read_poison  |= win_poison[w];
        read_rob_half[w / (WINS / 2)] |= rob_valid[w];
      end

    // The changes of this clock are applied as the window state applies them.
    read_write      = rob_write && exe_window == read_window;
    read_done       = done_here && done_advance;
    read_sel_set    = read_found && (read_local_hot & read_set_row) != '0;
    read_sel_one    = read_found && (read_local_hot & read_one_row) != '0;
    read_done_ahead = read_fields.ccw_index - done_k;
    read_ram_ahead  = read_found ? read_fields.ccw_index - read_ram_k : read_fields.ccw_index;
    if (done_here && done_toggle) read_next_dh = done_dh;
    if (read_write) read_dh_row = (read_dh_row & ~flag_mask) | (flag_mask & {WINDOW{dh_bit}});
  end

  always_ff @(posedge clk) begin
    if (act_move) act_stale <= read_stale || read_moved || event_on(win_event, win_event_window, read_window);
    else act_stale <= act_stale || event_on(win_event, win_event_window, act_window);
    if (act_move) begin
      act_context      <= read_context;
      act_poison       <= read_poison;
      act              <= read_fields;
      act_slice        <= read_slice;
      act_found        <= read_found;
      act_local        <= read_local;
      act_device_match <= read_device_match;
      act_ox_match     <= read_ox_match;
      act_device_ok    <= read_device_ok;
      act_next_dh      <= read_next_dh;
      act_entry_hot    <= WIN_ENTRIES'(1) << {read_fields.ccw_index[K_LOW_W-1:0], read_fields.is_dh};
      act_dh_row       <= read_dh_row;
      act_k_ahead      <= read_done ? read_done_ahead : read_ram_ahead;
      act_k_flag       <= read_sel_one ? read_less_one : read_fields.ccw_index;
      act_flag_set     <= read_sel_set && !read_done;
      if (read_done) begin
        act_next_zero <= done_zero;
        act_next_low  <= done_k[K_LOW_W-1:0];
      end else if (read_sel_one) begin
        act_next_zero <= 1'b0;
        act_next_low  <= K_LOW_W'(1);
      end else if (read_sel_set) begin
        act_next_zero <= 1'b1;
        act_next_low  <= '0;
      end else begin
        act_next_zero <= !read_found || read_ram_k == '0;
        act_next_low  <= read_found ? read_ram_k[K_LOW_W-1:0] : '0;
      end
    end else begin
      if (done_valid && done_window == act_window) begin
        if (done_advance) begin
          act_k_ahead   <= act.ccw_index - done_k;
          act_flag_set  <= 1'b0;
          act_next_zero <= done_zero;
          act_next_low  <= done_k[K_LOW_W-1:0];
        end
        if (done_toggle) act_next_dh <= done_dh;
      end
      if (act_write) act_dh_row <= (act_dh_row & ~flag_mask) | (flag_mask & {WINDOW{dh_bit}});
    end
  end

  (* keep *) logic [WIN_ENTRIES-1:0] act_rob_take, act_rob_other;

  always_comb begin
    logic [WIN_ENTRIES-1:0] read_clear, act_clear;
    read_clear    = done_here ? done_clear : '0;
    act_clear     = done_valid && done_window == act_window ? done_clear : '0;
    act_rob_take  = act_move ? ~read_clear : '0;
    act_rob_other = act_move ? (read_write ? set_mask : '0) & ~read_clear
                             : (act_rob_row | (act_write ? set_mask : '0)) & ~act_clear;
  end

  always_ff @(posedge clk)
    act_rob_row <= ((read_rob_half[0] | read_rob_half[1]) & act_rob_take) | act_rob_other;


  // ACTION STAGE
  // A window that had an event since the search counts as not found.
  // A data header carries k modulo 2048, so its distance from the next expected CCW is taken in 11 bits.
  // A data header whose slot has no window goes straight to the slice, which checks it. That is the
  // first CCW of a windowless exchange, or the chain-end CCW after the slice has released the window
  // on delivering its command.
  typedef enum logic [2:0] {CLS_DROP_HEADER, CLS_DROP_ORDER, CLS_FIRST, CLS_DIRECT, CLS_ROB} class_e;

  class_e     act_class;
  slice_op_t  act_op;
  logic [15:0] k_ahead;
  logic [DH_K_W-1:0] dh_ahead;
  logic [K_LOW_W-1:0] act_k_low;
  logic       next_dh, win_ok, in_range, window_ok, rob_taken, rxid_ok, table_match, act_held;
  logic              act_next_has_dh;
  logic [7:0]        act_context_code;

  // The rows of the action window are copied in the lookup stage and kept up to date here like the
  // window state, so the action stage reads registers. A window event is not followed, because it
  // makes the window stale for this IU anyway.
  assign act_next_has_dh = act_next_dh;
  assign act_write       = rob_write && exe_act_same;

  always_comb begin
    act_window  = {act_slice, act_local};
    win_ok      = act_found && !act_stale;
    next_dh     = act_next_dh;
    k_ahead     = act_flag_set ? act_k_flag : act_k_ahead;
    dh_ahead    = k_ahead[DH_K_W-1:0];
    rxid_ok     = act.rx_id[15:12] == 4'h0 && (!act.is_cmd || act.device[1:0] == act.rx_id[11:10]);
    table_match = act_device_match && act_ox_match;
    if (act.is_dh) begin
      in_range  = dh_ahead < DH_K_W'(WINDOW);
      window_ok = act.window == ((act_next_zero && dh_ahead == '0) ? WIN_W'(0) : act_local);
      act_held  = dh_ahead != '0 || !next_dh;
    end else begin
      in_range  = k_ahead < 16'(WINDOW) && !(k_ahead == '0 && next_dh);
      window_ok = act.window == act_local;
      act_held  = k_ahead != '0 || next_dh;
    end
    act_k_low   = act.ccw_index[K_LOW_W-1:0];
    rob_taken   = (act_rob_row & act_entry_hot) != '0;

    act_class = CLS_DROP_HEADER;
    if (act.is_first) begin
      if (!act.is_retry && act.rx_id == RXID_NONE && act.k_zero && act.window == '0 && act_device_ok)
        act_class = CLS_FIRST;
    end else if (act.is_retry) begin
      if (rxid_ok && act_device_ok && act.window == '0 && table_match) act_class = CLS_DIRECT;
    end else if (act.is_cmd) begin
      if (rxid_ok && act_device_ok && table_match)
        if (win_ok && window_ok && in_range && !rob_taken && act.ccw_index != '0) act_class = CLS_ROB;
        else act_class = CLS_DROP_ORDER;
    end else if (act.is_dh) begin
      if (!win_ok) act_class = CLS_DIRECT;
      else if (window_ok && in_range && !rob_taken) act_class = CLS_ROB;
      else act_class = CLS_DROP_ORDER;
    end else if (act.is_ctl) begin
      if (act.rx_id[15:12] == 4'h0 && act.is_abort && act_ox_match) act_class = CLS_DIRECT;
    end

    // An IU that read an uncorrectable word, or the first IU to reach a window assigned with an
    // uncorrectable DH bit, ends its exchange in its own place instead.
    act_context_code = act_context;
    if (act_context == '0 && act_poison && win_ok && (act.is_cmd || act.is_dh) && !act.is_first && !act.is_retry)
      act_context_code = CTX_FIRST_DH;
    if (act_context_code != '0) act_class = CLS_DIRECT;

    act_op           = '0;
    if (act_context_code != '0) act_op.kind = OP_CONTEXT;
    else if (act.is_ctl) act_op.kind = OP_ABORT;
    else if (act.is_dh) act_op.kind = OP_DATAHDR;
    else act_op.kind = OP_CMD;
    act_op.slot      = act.rx_id[9:0];
    act_op.first     = act.is_first;
    act_op.retry     = act.is_retry;
    act_op.credited  = act_class == CLS_ROB;
    act_op.ox_id     = act.ox_id;
    act_op.device    = act.device;
    act_op.ccw_index = act.ccw_index;
    act_op.buffer    = act_context_code != '0 ? {CONTEXT_SENSE, act_context_code} : act.buffer;
    if (act.is_cmd) begin
      act_op.command   = act.ccw_word[31:24];
      act_op.ccw_flags = act.ccw_word[23:16];
      act_op.count     = act.ccw_word[15:0];
    end
  end

  // EXECUTE STAGE
  class_e     exe_class;
  slice_op_t  exe_op, exe_out;
  logic [1:0] exe_slice;
  logic [3:0] exe_slice_hot;
  logic       exe_first, exe_uses_fifo, exe_uses_buffer;
  logic       exe_old;        // a first command with a count older than the park manager's
  logic       exe_first_new;  // exe_first && !exe_old, in one flop for the admission and the free-list pop
  logic       exe_held, exe_admit, exe_park, exe_rob_ok, exe_wants_fifo, exe_go, exe_pushes;
  logic [3:0] op_room, op_room_next, op_room2;
  logic       drain_out_valid;
  logic [WIN_ENTRIES-1:0] clear_mask;
  logic        stale_dh;

  always_ff @(posedge clk)
    if (exe_move) begin
      exe_class  <= act_class;
      exe_op     <= act_op;
      exe_slice  <= act_slice;
      exe_slice_hot <= 4'(1) << act_slice;
      exe_first  <= act_class == CLS_FIRST;
      exe_uses_fifo   <= act_class == CLS_FIRST || act_class == CLS_DIRECT;
      exe_uses_buffer <= act_class == CLS_ROB;
      exe_window <= act_window;
      exe_entry  <= {act_k_low, act.is_dh};
      exe_held   <= act_held;
    end

  // Whether the execute and action stages hold the same window is registered as the IUs move.
  always_ff @(posedge clk)
    if (exe_move) exe_act_same <= !act_move || act_window == read_window;
    else if (act_move) exe_act_same <= exe_window == read_window;

  // A credited IU is in order when every IU between the window's next expected one and itself is already
  // held. Only such an IU leaves a token, and the IUs held behind it are released with it.
  // The test is made in the action stage, with the write of the IU ahead forwarded, because nothing but a
  // write can change its outcome later. A drain only moves the next expected CCW over held IUs.
  logic token_full, fifo_full, exe_token;
  logic exe_is_next, act_is_next, act_forward;
  logic exe_wait_dh, act_wait_dh;   // a command with DH whose data header is not held yet
  logic exe_cmd_held, act_cmd_held; // a data header whose command is held and not delivered
  logic [K_LOW_W:0] act_entry;

  assign act_entry   = {act_k_low, act.is_dh};
  assign act_forward = exe_valid && exe_rob_ok && exe_act_same;

  always_comb begin
    logic [WIN_ENTRIES-1:0] present;
    logic [WINDOW-1:0]  with_dh;
    logic [K_LOW_W-1:0] ahead, offset;
    present = act_rob_row | (act_forward ? set_mask : '0);
    with_dh = act_dh_row;
    if (act_forward && !exe_entry[0]) with_dh[exe_entry[K_LOW_W:1]] = dh_bit;
    ahead       = act_entry[K_LOW_W:1] - act_next_low;
    act_is_next = 1'b1;
    for (int p = 0; p < WINDOW; p++) begin
      offset = K_LOW_W'(p) - act_next_low;
      if (offset < ahead) begin
        if (!((offset == '0 && act_next_has_dh) || present[2 * p])) act_is_next = 1'b0;
        if (((offset == '0 && act_next_has_dh) || with_dh[p]) && !present[2 * p + 1]) act_is_next = 1'b0;
      end
    end
    if (act_entry[0]) act_is_next &= (ahead == '0 && act_next_has_dh) || present[{act_entry[K_LOW_W:1], 1'b0}];

    // A credited command with DH is held until its data header is, so that it never heads its device
    // queue waiting for one while CCWs of other exchanges queue behind it.
    act_wait_dh  = !act_entry[0] && act.ccw_word[CCWF_DH] && !present[{act_entry[K_LOW_W:1], 1'b1}];
    act_cmd_held = act_entry[0] && present[{act_entry[K_LOW_W:1], 1'b0}];
    if (act_wait_dh) act_is_next = 1'b0;
  end

  always_ff @(posedge clk)
    if (exe_move) begin
      exe_is_next  <= act_is_next;
      exe_wait_dh  <= act_wait_dh;
      exe_cmd_held <= act_cmd_held;
    end

  // A first IU is parked while any exchange of its slice is parked. It waits while either the FIFOs or the
  // park's status FIFO are full, whichever way it will go, so that the stall is taken from registers alone
  // and stays off the admission decision. The status FIFO fills only during a front outage, when the park
  // holds its statuses, so the IUs behind a held first command then wait for the return.
  //
  // A reorder-buffer write is dropped if its window had an event after the action stage looked at it. The
  // flag is sticky for as long as the IU waits here, and looks one clock ahead so that an event in the
  // clock of the write counts too.
  logic exe_window_event;

  always_ff @(posedge clk)
    if (exe_move) exe_window_event <= event_on(win_event, win_event_window, act_window) ||
                                      event_on(win_delay, win_delay_window, act_window);
    else exe_window_event <= exe_window_event || event_on(win_delay, win_delay_window, exe_window);

  // A first command with an older count belongs to an exchange that the channel ended at a front loss.
  // It is neither admitted nor parked, and the park manager answers it with ST_LINK_ERROR. The count is
  // compared again in every clock that the command waits, so a fall meanwhile refuses it too.
  always_ff @(posedge clk) begin
    exe_old       <= (exe_move ? act.ccw_index : exe_op.ccw_index) != front_falls;
    exe_first_new <= (exe_move ? act_class == CLS_FIRST : exe_first)
                  && (exe_move ? act.ccw_index : exe_op.ccw_index) == front_falls;
  end

  always_comb begin
    exe_admit      = exe_first_new && !park_nonempty[exe_slice] && free_out_valid[exe_slice];
    exe_park       = exe_class == CLS_FIRST && !exe_admit;
    exe_rob_ok     = exe_class == CLS_ROB && !exe_window_event;
    exe_wants_fifo = exe_admit || exe_class == CLS_DIRECT;
    exe_stall      = exe_valid && ((exe_uses_fifo && fifo_full) || (exe_uses_buffer && token_full) ||
                                   (exe_first && !park_push_ready));
    exe_go         = exe_valid && !exe_stall;
    exe_pushes     = exe_go && exe_wants_fifo;
    rob_write      = exe_valid && exe_rob_ok && !token_full;
    exe_token      = exe_pushes || (rob_write && exe_is_next);
    exe_out        = exe_op;
    if (exe_admit) exe_out.slot = free_out[exe_slice];
  end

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

  // ORDERED DELIVERY
  // Ops leave in the order their IUs arrived. Every direct IU and every credited IU that arrives in order
  // leaves a token in one queue. A direct token releases the next direct op. A window token drains its
  // own entry and then the entries that were held waiting for it, and stops at an entry that has a token
  // of its own.
  // A window can be released and given to another exchange while one of its tokens waits in the queue
  // or in its drain. Each token therefore carries the slot that held the window when it was made, and
  // its drain delivers nothing once the window's slot differs, because the new owner's entries leave
  // tokens of their own. The old slot cannot take the window back meanwhile, because an exchange is
  // given one window at most and its slot is freed only after its IUs have passed.
  logic [WIN_ID_W:0]   token_in, token, queue_token, arriving_token;   // {window token, window}
  logic [SLOT_W-1:0]   token_slot, queue_slot, arriving_slot, drain_owner;  // slot that held the window when the token was made
  logic                queue_valid, queue_pop;
  logic        token_valid, token_pop, direct_valid, direct_pop;
  logic [1:0]  direct_slice;
  slice_op_t   direct_op;
  logic        active, drain_first, drain_entry_ok, pipe_busy, direct_go, direct_wait, drain_start;
  logic [WIN_ID_W-1:0] drain_window;
  logic [WINS-1:0]     drain_window_hot, token_hot;
  logic [15:0] drain_k;
  logic        drain_has_dh, drain_stale;
  logic [1:0]  drain_out_slice;
  logic [9:0]  drain_out_slot;
  logic [15:0] drain_out_k;
  logic        drain_out_dh, drain_go;
  rob_entry_t  drain_entry;
  slice_op_t   drain_out_op, drain_bus_op;
  logic        drain_bus_valid, drain_read_first, drain_out_first, drain_bus_first, drain_stop;
  logic [1:0]  drain_bus_slice;
  logic        rob_fix, rob_fail;
  logic        drain_read_valid;

  // Tokens and direct ops are registered once before their FIFOs, so the queues fill one clock late. The
  // full flags are registered too, so they are raised two entries early.
  logic [$clog2(64 + 3)-1:0] token_count;
  logic [$clog2(16 + 3)-1:0] direct_count;
  logic                      token_push, direct_push;
  logic [WIN_ID_W:0]         token_held;
  logic [SLOT_W-1:0]         token_slot_held;
  logic                      token_bypass, token_load, head_free;
  logic [1:0]                direct_slice_held;
  slice_op_t                 direct_held;

  assign token_in    = {exe_rob_ok, exe_window};
  always_ff @(posedge clk) begin
    token_full  <= token_count >= 7'(64 - 2);
    fifo_full   <= token_count >= 7'(64 - 2) || direct_count >= 5'(16 - 2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_push  <= 1'b0;
      direct_push <= 1'b0;
    end else begin
      token_push  <= exe_token;
      direct_push <= exe_pushes;
    end
    token_held        <= token_in;
    token_slot_held   <= exe_op.slot;
    direct_slice_held <= exe_slice;
    direct_held       <= exe_out;
  end

  eng_fifo #(.DEPTH(64), .WIDTH(SLOT_W + WIN_ID_W + 1), .ECC(1'b0)) u_tokens (
    .clk, .rst,
    .push (token_push && !token_bypass), .push_data({token_slot_held, token_held}), .full(),
    .pop (queue_pop), .valid(queue_valid), .data({queue_slot, queue_token}),
    .count (token_count), .corrected(), .uncorrectable()
  );

  eng_fifo #(.DEPTH(16), .WIDTH(2 + $bits(slice_op_t)), .ECC(1'b0)) u_direct (
    .clk, .rst,
    .push (direct_push), .push_data({direct_slice_held, direct_held}), .full(),
    .pop (direct_pop), .valid(direct_valid), .data({direct_slice, direct_op}),
    .count (direct_count), .corrected(), .uncorrectable()
  );

  // The active window's next expected CCW is kept in registers, and its entry bits are copied every
  // clock, so they are one clock old. An entry written in the last two clocks keeps the window active,
  // and a window event in the last two clocks, or a window now held by another slot, cancels the drain.
  // The hold and op room flags are registered for the window drained in the next clock, so the drain
  // check starts from registers only. The owner compares are registered once more, so a drain sees a
  // new owner of its window up to four clocks late. That is safe because the event that gives the
  // window to another slot also clears its entries, and the new owner writes none for six clocks.
  logic [WIN_ENTRIES-1:0]  cur_valid;
  wire  [WIN_ENTRIES-1:0]  cur_tokened;   // one LUT RAM drives each bit
  logic        written_before, drain_hold, drain_room, token_lost, drain_lost;
  logic [WIN_ID_W-1:0] next_drain_window;
  logic [WINS-1:0]     next_drain_hot;

  assign next_drain_window = active ? drain_window : token[WIN_ID_W-1:0];
  assign next_drain_hot    = active ? drain_window_hot : token_hot;

  // The head token waits in a register with its window decoded one-hot, so that the window rows are
  // read by and-or. A window token also waits one clock at the head for its next expected CCW and its
  // owner check to be registered. The queue's output is taken into a register of its own whenever that
  // is empty, so that no pop of the queue waits for the drain. A token that finds the queue, that
  // register and the head empty goes straight to the head, so that the push is decided from registers.
  // The head registers take the arriving token whenever the head is free, and hold no meaning while
  // token_valid is low, so that only token_valid waits for the bypass.
  logic              token_fresh, waiting_valid, queue_empty;
  logic [WIN_ID_W:0] waiting_token;
  logic [SLOT_W-1:0] waiting_slot;

  assign head_free      = !token_valid || token_pop;
  assign queue_pop      = queue_valid && !waiting_valid;
  assign token_bypass   = token_push && queue_empty && !waiting_valid && !token_valid;
  assign token_load     = (waiting_valid && head_free) || token_bypass;
  assign arriving_token = waiting_valid ? waiting_token : token_held;
  assign arriving_slot  = waiting_valid ? waiting_slot : token_slot_held;

  // The queue's emptiness is registered from its count, which changes by at most one word a clock.
  always_ff @(posedge clk)
    if (rst) queue_empty <= 1'b1;
    else queue_empty <= !(token_push && !token_bypass) && (token_count == '0 || (token_count == 7'd1 && queue_pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
      token_valid   <= 1'b0;
      token_fresh   <= 1'b0;
    end else begin
      if (queue_pop) waiting_valid <= 1'b1;
      else if (head_free) waiting_valid <= 1'b0;
      if (token_load) token_valid <= 1'b1;
      else if (token_pop) token_valid <= 1'b0;
      token_fresh <= token_load;
    end
    if (queue_pop) begin
      waiting_token <= queue_token;
      waiting_slot  <= queue_slot;
    end
    if (head_free) begin
      token       <= arriving_token;
      token_slot  <= arriving_slot;
      for (int w = 0; w < WINS; w++) token_hot[w] <= arriving_token[WIN_ID_W-1:0] == WIN_ID_W'(w);
    end
  end

  // The drain position is also kept one-hot, as an entry and as a CCW of the window, so that the row
  // bits are picked by and-or. A direct op waits until the drained entries ahead of it have left the
  // buffer RAM.
  logic [WIN_ENTRIES-1:0] drain_hot;
  logic [WINDOW-1:0]      drain_k_hot, cur_stale;
  logic                   dh_here, dh_after;   // DH flag at the held CCW and at the one after it

  always_comb begin
    for (int p = 0; p < WINDOW; p++) cur_stale[p] = cur_valid[2 * p + 1];
    drain_has_dh   = done_valid && done_advance ? dh_after : dh_here;
    drain_stale    = (cur_stale & drain_k_hot) != '0;
    drain_entry_ok = (cur_valid & drain_hot & (drain_first ? '1 : ~cur_tokened)) != '0 && !drain_hold &&
                     (drain_dh || !drain_has_dh || drain_stale);
    drain_go       = active && drain_entry_ok && drain_room;
    drain_stop     = active && !drain_entry_ok && !(rob_write && exe_window == drain_window) && !written_before &&
                     drain_room;
    pipe_busy      = drain_read_valid || drain_out_valid || drain_bus_valid;
    direct_wait    = !active && token_valid && !token[WIN_ID_W] && direct_valid;
    drain_start    = !active && token_valid && token[WIN_ID_W] && !token_fresh;
    token_pop      = drain_start || direct_go;
    direct_pop     = direct_go;
  end

  // A direct op is released from a register. The test is made a clock ahead, against the room flag the
  // op FIFO will show then, and never in the clock of a release, so nothing that it looked at can change
  // before the op goes. Direct ops therefore leave at most every other clock.
  always_ff @(posedge clk)
    if (rst) direct_go <= 1'b0;
    else direct_go <= direct_wait && !direct_go && !drain_read_valid && !drain_out_valid &&
                      op_room_next[direct_slice];

  assign drain_next_k = drain_k + 1'b1;

  // DRAIN WINDOW
  logic [WIN_ENTRIES-1:0] next_row_valid;
  logic [15:0]            token_next_k;
  logic                   token_next_dh;
  logic [9:0]             drain_slot;
  logic [3:0][9:0]        window_slot;
  logic [3:0]             token_moved;
  logic [WINDOWS-1:0]     token_local_hot, token_set_row, token_one_row;

  // The slot of every window is kept in LUT RAM for the drain, one RAM a slice, written at each event.
  // The pick stage reads it too. A map word that names a window whose last event was for another slot
  // was left by a release that never came, and the IU then finds no window.
  for (genvar s = 0; s < 4; s++) begin : g_win_slot
    logic [9:0] slot_ram [WINDOWS];

    always_ff @(posedge clk)
      if (win_event[s]) slot_ram[win_event_window[s]] <= win_event_slot[s];
    assign window_slot[s] = slot_ram[drain_window[WIN_W-1:0]];
    assign token_moved[s]  = slot_ram[token[WIN_W-1:0]] != token_slot;
    assign pick_owner[s]   = slot_ram[pick_map[WIN_W-1:0]];
  end

  always_comb begin
    next_row_valid   = '0;
    token_next_dh    = 1'b0;
    drain_slot       = window_slot[drain_window[WIN_ID_W-1 -: 2]];
    for (int w = 0; w < WINS; w++) begin
      if (next_drain_hot[w]) next_row_valid |= rob_valid[w];
      if (token_hot[w]) token_next_dh |= win_next_dh[w];
    end
    if ((token_local_hot & token_set_row) != '0) token_next_k = 16'((token_local_hot & token_one_row) != '0);
    else token_next_k = next_k_ram[token[WIN_ID_W-1:0]];
  end

  // The head token's flags are picked from copies of its slice's flags, like the read stage's. The rows
  // of the current and the arriving head are selected ahead and chosen last.
  logic [1:0] token_row_slice, arriving_row_slice;

  assign token_row_slice    = token[WIN_ID_W-1 -: 2];
  assign arriving_row_slice = arriving_token[WIN_ID_W-1 -: 2];

  always_ff @(posedge clk) begin
    if (head_free) token_local_hot <= WINDOWS'(1) << arriving_token[WIN_W-1:0];
    for (int l = 0; l < WINDOWS; l++) begin
      token_set_row[l] <= head_free ? set_next[{arriving_row_slice, WIN_W'(l)}] : set_next[{token_row_slice, WIN_W'(l)}];
      token_one_row[l] <= head_free ? set_next[{arriving_row_slice, WIN_W'(l)}] && one_next[{arriving_row_slice, WIN_W'(l)}]
                                     : set_next[{token_row_slice, WIN_W'(l)}] && one_next[{token_row_slice, WIN_W'(l)}];
    end
  end

  // The head token's next expected CCW is registered with the drain's update of this clock applied, so
  // that the drain starts from registers.
  logic [15:0] token_k;
  logic        token_dh, token_done;

  assign token_done = done_valid && done_window == token[WIN_ID_W-1:0];

  always_ff @(posedge clk) begin
    token_k  <= token_done && done_advance ? done_k : token_next_k;
    token_dh <= token_done && done_toggle ? done_dh : token_next_dh;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      if (drain_start) begin
        active       <= 1'b1;
        drain_first  <= 1'b1;
        drain_window     <= token[WIN_ID_W-1:0];
        drain_window_hot <= token_hot;
        drain_owner      <= token_slot;
      end else if (drain_stop) begin
        active <= 1'b0;
      end
      if (drain_go) drain_first <= 1'b0;
    end

    cur_valid      <= next_row_valid;
    written_before <= rob_write && exe_window == next_drain_window;
    drain_hold     <= ((here_next | here) & next_drain_hot) != '0 || (active ? drain_lost : token_lost);
    token_lost     <= token_moved[token[WIN_ID_W-1 -: 2]];
    drain_lost     <= active ? drain_slot != drain_owner : token_lost;
    drain_room     <= op_room2[next_drain_window[WIN_ID_W-1 -: 2]];
    if (!active) begin
      drain_hot <= WIN_ENTRIES'(1) << {token_k[K_LOW_W-1:0], token_dh};
    end else if (drain_go) begin
      for (int p = 0; p < WINDOW; p++) begin
        drain_hot[2 * p + 1] <= drain_hot[2 * p] && drain_has_dh;
        drain_hot[2 * p]     <= drain_hot[(2 * p + WIN_ENTRIES - 1) % WIN_ENTRIES] ||
                                (drain_hot[(2 * p + WIN_ENTRIES - 2) % WIN_ENTRIES] && !drain_has_dh);
      end
    end
  end

  // The CCW and kind of the drain position follow the drain one clock late, from the done registers,
  // and are forwarded until then. This keeps drain_go and the DH flag it selects off their enables.
  logic [15:0]       drain_k_held;
  logic [WINDOW-1:0] drain_k_hot_held;
  logic              drain_dh_held;

  always_comb begin
    drain_k     = drain_k_held;
    drain_k_hot = drain_k_hot_held;
    drain_dh    = drain_dh_held;
    if (done_valid && done_advance) begin
      drain_k     = done_k;
      drain_k_hot = {drain_k_hot_held[WINDOW-2:0], drain_k_hot_held[WINDOW-1]};
    end
    if (done_valid && done_toggle) drain_dh = done_dh;
  end

  // The DH flag of the drain's CCW is registered for the held position and for the next one, so that
  // the forwarded advance only picks between them.
  logic [WINDOW-1:0] k_hot_next;

  assign k_hot_next = active ? drain_k_hot : WINDOW'(1) << token_k[K_LOW_W-1:0];

  always_ff @(posedge clk) begin
    if (!active) begin
      drain_k_held  <= token_k;
      drain_dh_held <= token_dh;
    end else begin
      drain_k_held  <= drain_k;
      drain_dh_held <= drain_dh;
    end
    drain_k_hot_held <= k_hot_next;
    dh_here  <= (flags_next & k_hot_next) != '0;
    dh_after <= (flags_next & {k_hot_next[WINDOW-2:0], k_hot_next[WINDOW-1]}) != '0;
  end

  // Whether an entry left its own token is kept in LUT RAM, one bit of every window per RAM, so that a
  // write touches only its own entry. The drain reads the whole row one clock later, like cur_valid.
  // A data header that frees its held command leaves the token on the command, where its drain starts,
  // so that an earlier drain stops there and its own drain does not stop at the data header.
  for (genvar e = 0; e < WIN_ENTRIES; e++) begin : g_tokened
    logic token_write, token_data;

    if (e % 2 == 0) begin : g_command
      assign token_write = rob_write && (exe_entry == (K_LOW_W + 1)'(e) || (exe_cmd_held && exe_entry == (K_LOW_W + 1)'(e + 1)));
      assign token_data  = exe_is_next;
    end else begin : g_header
      assign token_write = rob_write && exe_entry == (K_LOW_W + 1)'(e);
      assign token_data  = exe_is_next && !exe_cmd_held;
    end

    eng_ram #(.DEPTH(WINS), .WIDTH(1), .ECC(1'b0)) u_tokened (
      .clk,
      .write (token_write), .write_address(exe_window), .write_data(token_data),
      .read (1'b1), .read_address(next_drain_window), .read_data(cur_tokened[e]),
      .corrected (), .uncorrectable()
    );
  end

  // Until a drain starts, the RAM reads the entry where the head token's drain will start.
  logic [WIN_ID_W+K_LOW_W:0] rob_read_address;
  logic                      drain_preread;   // the RAM has read the drain position since the clock before
  logic                      drain_engaged;   // a drain was active or starting in the clock before

  assign drain_preread    = drain_engaged && !done_valid;
  assign rob_read_address = active ? {drain_window, drain_k[K_LOW_W-1:0], drain_dh} : {token[WIN_ID_W-1:0], token_k[K_LOW_W-1:0], token_dh};

  eng_ram #(.DEPTH(ROB_ENTRIES), .WIDTH($bits(rob_entry_t)), .ECC(1'b1), .PIPELINED(1'b1)) u_rob (
    .clk,
    .write (rob_write), .write_address({exe_window, exe_entry}),
    .write_data ({exe_op.ox_id, exe_op.device, exe_op.command, exe_op.ccw_flags, exe_op.count, exe_op.buffer}),
    .read (1'b1), .read_address(rob_read_address), .read_data(drain_entry),
    .corrected (rob_fix), .uncorrectable(rob_fail)
  );

  // The entry leaves the pipelined buffer RAM two clocks after its read and is registered once more after
  // the check bits are decoded. An entry taken while the RAM has read its position since the clock
  // before skips the read stage, which is the case for the first entry of every drain and for an entry
  // that waited. The RAM reads the drain position in every clock, so only the ECC flags of
  // a drained entry count.
  logic        drain_read_dh;
  logic [1:0]  drain_read_slice;
  logic [9:0]  drain_read_slot;
  logic [15:0] drain_read_k;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_read_valid <= 1'b0;
      drain_out_valid  <= 1'b0;
      drain_engaged    <= 1'b0;
    end else begin
      drain_read_valid <= drain_go && !drain_preread;
      drain_out_valid  <= drain_read_valid || (drain_go && drain_preread);
      drain_engaged    <= active || drain_start;
    end
    drain_read_first <= drain_first;
    drain_read_slice <= drain_window[WIN_ID_W-1 -: 2];
    drain_read_slot  <= drain_slot;
    drain_read_k     <= drain_k;
    drain_read_dh    <= drain_dh;
    if (drain_read_valid) begin
      drain_out_first <= drain_read_first;
      drain_out_slice <= drain_read_slice;
      drain_out_slot  <= drain_read_slot;
      drain_out_k     <= drain_read_k;
      drain_out_dh    <= drain_read_dh;
    end else begin
      drain_out_first <= drain_first;
      drain_out_slice <= drain_window[WIN_ID_W-1 -: 2];
      drain_out_slot  <= drain_slot;
      drain_out_k     <= drain_k;
      drain_out_dh    <= drain_dh;
    end
  end

  always_comb begin
    drain_out_op           = '0;
    drain_out_op.kind      = OP_CMD;
    if (drain_out_dh) drain_out_op.kind = OP_DATAHDR;
    drain_out_op.slot      = drain_out_slot;
    drain_out_op.credited  = 1'b1;
    drain_out_op.ccw_index = drain_out_k;
    drain_out_op.ox_id     = drain_entry.ox_id;
    drain_out_op.device    = drain_entry.device;
    drain_out_op.command   = drain_entry.command;
    drain_out_op.ccw_flags = drain_entry.ccw_flags;
    drain_out_op.count     = drain_entry.count;
    drain_out_op.buffer    = drain_entry.buffer;
    if (rob_fail) begin
      drain_out_op.kind   = OP_CONTEXT;
      drain_out_op.buffer = {CONTEXT_SENSE, CTX_REORDER};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) drain_bus_valid <= 1'b0;
    else drain_bus_valid <= drain_out_valid;
    drain_bus_first <= drain_out_first;
    drain_bus_slice <= drain_out_slice;
    drain_bus_op    <= drain_out_op;
  end

  // The drain updates the window state one clock late, through registers, which keeps drain_go off the
  // enables of all 128 windows. Until then the window still shows the drained entry as held at its old
  // next expected CCW, which gives the same in-order result, and the lookup stage forwards the update.
  // The action stage checks against a next expected CCW that can lag by one, which only narrows the
  // accepted range for that clock, and no IU can be due that soon after the drain that frees its credit.
  always_ff @(posedge clk) begin
    if (rst) done_valid <= 1'b0;
    else done_valid <= drain_go;
    done_window  <= drain_window;
    done_hot     <= drain_window_hot;
    done_k       <= drain_next_k;
    done_zero    <= drain_next_k == '0;
    done_dh      <= !drain_dh;
    done_advance <= drain_dh || !drain_has_dh;
    done_toggle  <= drain_dh || drain_has_dh;
    done_clear   <= clear_mask;
  end

  // WINDOW EVENTS
  // Assignments wait two clocks for the slot's first-command DH bit, and releases wait with them to keep order.
  logic [3:0]      dh_fix, dh_fail;
  logic            admit_write, admit_dh;
  logic [1:0]      admit_slice;
  logic [9:0]      admit_slot;

  for (genvar s = 0; s < 4; s++) begin : g_first_dh
    eng_ram #(.DEPTH(SLOTS), .WIDTH(1), .ECC(1'b1), .PIPELINED(1'b1)) u_first_dh (
      .clk,
      .write (table_write && table_write_address[11:10] == 2'(s)), .write_address(table_write_address[9:0]),
      .write_data (table_write_dh),
      .read (win_valid[s] && win_assign[s]), .read_address(win_slot[s]), .read_data(first_dh[s]),
      .corrected (dh_fix[s]), .uncorrectable(dh_fail[s])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_delay   <= '0;
      win_event   <= '0;
    end else begin
      win_delay   <= win_valid;
      win_event   <= win_delay;
    end
    win_delay_assign <= win_assign;
    win_delay_window <= win_window;
    win_delay_slot   <= win_slot;
    win_event_assign <= win_delay_assign;
    win_event_window <= win_delay_window;
    win_event_slot   <= win_delay_slot;
  end

  // WINDOW AND REORDER STATE
  // Enables and one-hot masks are decoded once and shared, so each state bit needs only a gate or two.
  // A command without DH also clears the data-header entry of its k, which can only be stale.
  assign dh_bit     = exe_op.ccw_flags[CCWF_DH - 16];
  assign set_mask   = WIN_ENTRIES'(1) << exe_entry;
  assign flag_mask  = exe_entry[0] ? '0 : WINDOW'(1) << exe_entry[K_LOW_W:1];

  // The clear mask is taken from the one-hot drain position, with the DH flag as the last input.
  always_comb
    for (int p = 0; p < WINDOW; p++) begin
      clear_mask[2 * p]     = drain_hot[2 * p];
      clear_mask[2 * p + 1] = drain_hot[2 * p + 1] || (drain_hot[2 * p] && !drain_has_dh);
    end
  assign stale_dh   = drain_go && !drain_dh && !drain_has_dh && drain_stale;

  always_comb
    for (int w = 0; w < WINS; w++) begin
      drained[w]   = done_valid && done_hot[w];
      here[w]      = win_event[w / WINDOWS] && win_event_window[w / WINDOWS] == WIN_W'(w % WINDOWS);
      here_next[w] = win_delay[w / WINDOWS] && win_delay_window[w / WINDOWS] == WIN_W'(w % WINDOWS);
      written[w]   = rob_write && exe_window == WIN_ID_W'(w);
      advance_k[w] = drained[w] && done_advance;
      toggle_dh[w] = drained[w] && done_toggle;
    end

  always_ff @(posedge clk)
    for (int w = 0; w < WINS; w++) begin
      if (rst || here[w]) rob_valid[w] <= '0;
      else rob_valid[w] <= (rob_valid[w] | (written[w] ? set_mask : '0)) & ~(drained[w] ? done_clear : '0);

      if (here[w]) begin
        next_k_set[w] <= 1'b1;
        next_k_one[w] <= !(win_event_assign[w / WINDOWS] && first_dh[w / WINDOWS]);
      end else if (advance_k[w]) begin
        next_k_set[w] <= 1'b0;
      end

      if (here[w]) win_next_dh[w] <= win_event_assign[w / WINDOWS] && first_dh[w / WINDOWS];
      else if (toggle_dh[w]) win_next_dh[w] <= done_dh;

      if (rst) win_poison[w] <= 1'b0;
      else if (here[w]) win_poison[w] <= win_event_assign[w / WINDOWS] && dh_fail[w / WINDOWS];
    end

  // The DH bit of every stored command is kept in LUT RAM, one CCW position of every window per RAM. The
  // lookup stage reads it at once and the drain a clock later, like cur_valid.
  for (genvar p = 0; p < WINDOW; p++) begin : g_dh_flag
    logic flag_ram [WINS];

    always_ff @(posedge clk)
      if (rob_write && exe_entry == {K_LOW_W'(p), 1'b0}) flag_ram[exe_window] <= dh_bit;
    assign read_flags[p] = flag_ram[read_window];
    assign flags_next[p] = flag_ram[next_drain_window];
  end

  // The next expected CCW of every window is kept in LUT RAM, which only the drain writes. A window
  // event instead sets next_k_set, which stands for k = 0 or 1 (next_k_one) until the next advance.
  always_ff @(posedge clk)
    if (done_valid && done_advance) next_k_ram[done_window] <= done_k;

  // OP FIFO WRITE BUS
  // One op enters the FIFOs per clock: reorder-buffer output, then a direct IU or a parked exchange,
  // then link and acknowledgement ops. The bus is registered once before the FIFOs. A parked exchange
  // also waits while a first IU is in the execute stage, admitted or not, because both write the slot
  // table, and this keeps the admission decision off the bus.
  logic [3:0]      op_push, op_push_held, resume_go;
  slice_op_t       bus_op_held;
  logic            resume_any;
  logic [1:0]      resume_slice;
  slice_op_t       bus_op, resume_op;
  logic [3:0][OP_COUNT_W-1:0] op_count;

  // The parked exchange or side op to serve is chosen a clock ahead and only confirmed in the clock of
  // the transfer, so the data select comes from registers. A side op still never passes a parked exchange
  // that could go in the same clock. A parked exchange also waits while a direct op is next in line,
  // even if that op waits for room, which keeps the direct decision off the free-list pop.
  // A parked exchange of a slice waits while any direct op of that slice is queued, because a first IU
  // admitted ahead of it waits there for its token and must reach the slice first.
  logic [3:0] resume_want, side_want, resume_first, side_first, plan_resume, plan_side;
  logic       bus_free, resume_pick;
  logic [3:0][4:0] direct_queued;   // direct ops of each slice between the execute stage and the op bus

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      if (rst) direct_queued[s] <= '0;
      else direct_queued[s] <= direct_queued[s] + 5'(exe_pushes && exe_slice_hot[s]) -
                               5'(direct_go && direct_slice == 2'(s));

  always_comb begin
    for (int s = 0; s < 4; s++) resume_want[s] = park_head_valid[s] && free_out_valid[s] && op_room[s] &&
                                                 direct_queued[s] == '0;
    side_want    = side_valid & op_room;
    resume_first = resume_want & ~(resume_want - 4'd1);
    side_first   = side_want & ~(side_want - 4'd1);
    resume_pick  = resume_want != '0 && !(exe_valid && exe_first);
  end

  always_ff @(posedge clk)
    if (rst) begin
      plan_resume <= '0;
      plan_side   <= '0;
    end else begin
      plan_resume <= resume_pick ? resume_first : 4'h0;
      plan_side   <= resume_pick ? 4'h0 : side_first;
    end

  always_comb begin
    resume_slice = {plan_resume[3] | plan_resume[2], plan_resume[3] | plan_resume[1]};
    bus_free     = !drain_bus_valid && !direct_go;
    resume_go    = !drain_bus_valid && !direct_wait && resume_pick ? plan_resume & resume_want : 4'h0;
    side_ready   = bus_free && !resume_pick ? plan_side & side_want : 4'h0;
    resume_any   = resume_go != '0;

    resume_op       = park_head_op[resume_slice];
    resume_op.slot  = free_out[resume_slice];
    resume_op.first = 1'b1;

    // Data are selected by and-or with one-hot selects.
    bus_op = {$bits(slice_op_t){drain_bus_valid}} & drain_bus_op;
    bus_op |= {$bits(slice_op_t){!drain_bus_valid && direct_go}} & direct_op;
    for (int s = 0; s < 4; s++) begin
      slice_op_t parked;
      parked       = park_head_op[s];
      parked.slot  = free_out[s];
      parked.first = 1'b1;
      bus_op |= {$bits(slice_op_t){bus_free && plan_resume[s]}} & parked;
      bus_op |= {$bits(slice_op_t){bus_free && plan_side[s]}} & side_op[s];
    end

    for (int s = 0; s < 4; s++) begin
      op_push[s]  = (drain_bus_valid && drain_bus_slice == 2'(s)) || (direct_go && direct_slice == 2'(s)) ||
                    resume_go[s] || side_ready[s];
      free_pop[s] = resume_go[s] || (exe_valid && exe_first_new && exe_slice_hot[s] && !fifo_full && park_push_ready &&
                                     !park_nonempty[s] && free_out_valid[s]);
    end
    park_pop = resume_go;
  end

  // Admission writes the slot table and the first-command DH bit a clock later, through registers. The
  // next reads of either come from the exchange's later IUs and its window assignment, which follow the
  // delivery of its first command.
  logic [8:0]  admit_device;
  logic [15:0] admit_ox;

  always_comb begin
    // A resume never meets a first IU in the execute stage, so the data are chosen by that alone.
    admit_write  = (exe_go && exe_admit) || resume_any;
    admit_slice  = exe_slice;
    admit_slot   = free_out[exe_slice];
    admit_dh     = dh_bit;
    admit_device = exe_op.device[10:2];
    admit_ox     = exe_op.ox_id;
    if (!(exe_valid && exe_first)) begin
      admit_slice  = resume_slice;
      admit_slot   = resume_op.slot;
      admit_dh     = resume_op.ccw_flags[CCWF_DH - 16];
      admit_device = resume_op.device[10:2];
      admit_ox     = resume_op.ox_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) table_write <= 1'b0;
    else table_write <= admit_write;
    table_write_address <= {admit_slice, admit_slot};
    table_write_device  <= admit_device;
    table_write_ox      <= admit_ox;
    table_write_dh      <= admit_dh;
  end

  assign park_push         = exe_go && exe_park;
  assign park_push_refused = exe_old;
  assign park_push_slice   = exe_slice;
  assign park_push_op      = exe_op;

  always_ff @(posedge clk) begin
    if (rst) op_push_held <= '0;
    else op_push_held <= op_push;
    bus_op_held <= bus_op;
  end

  // OP FIFOS
  // Room counts one op more than the FIFO holds, for the one in the bus register, and one more because
  // the flag is registered. The drain samples its flag a clock late and has four ops in flight, so it
  // starts only with seven entries free. A FIFO gains at most one op a clock, so both margins hold.
  for (genvar s = 0; s < 4; s++) begin : g_op
    eng_fifo #(.DEPTH(OP_DEPTH), .WIDTH($bits(slice_op_t)), .ECC(1'b0)) u_op (
      .clk, .rst,
      .push (op_push_held[s]), .push_data(bus_op_held), .full(),
      .pop (op_valid[s] && op_ready[s]), .valid(op_valid[s]), .data(op[s]),
      .count (op_count[s]), .corrected(), .uncorrectable()
    );
    assign op_room2[s] = op_count[s] <= OP_COUNT_W'(OP_DEPTH - 7);
  end

  always_comb
    for (int s = 0; s < 4; s++) op_room_next[s] = op_count[s] <= OP_COUNT_W'(OP_DEPTH - 3);

  always_ff @(posedge clk) op_room <= op_room_next;

  assign quiet = !check_valid && !lookup_valid && !pick_valid && !read_valid && !act_valid && !exe_valid &&
                 !token_push && token_count == '0 && !waiting_valid && !token_valid && !active && !pipe_busy &&
                 op_push_held == '0;

  // PASSED IUS
  // An IU has passed once it is dropped, parked or held in the reorder buffer, or once its own op is on
  // the op bus. An IU that left its own token and was cleared by a window event before its drain
  // reached it passes when that drain stops.
  logic exe_passes;

  assign exe_passes = exe_go && (exe_class == CLS_DROP_HEADER || exe_class == CLS_DROP_ORDER || exe_park ||
                                 (exe_class == CLS_ROB && !(exe_rob_ok && exe_is_next)));

  // The IUs passing in a clock are registered before they are added, so the count follows them a clock
  // late.
  logic [3:0] passing;
  logic [2:0] passing_count;

  assign passing_count = 3'(passing[0]) + 3'(passing[1]) + 3'(passing[2]) + 3'(passing[3]);

  always_ff @(posedge clk)
    if (rst) begin
      passing <= '0;
      passed  <= '0;
    end else begin
      passing <= {exe_passes, direct_go, drain_bus_valid && drain_bus_first, drain_stop && drain_first};
      passed  <= passed + 16'(passing_count);
    end

  // EVENTS
  assign ev_admitted      = (exe_go && exe_admit) || resume_any;
  assign ev_header_drop   = exe_go && exe_class == CLS_DROP_HEADER;
  assign ev_order_drop    = (exe_go && (exe_class == CLS_DROP_ORDER || (exe_class == CLS_ROB && !exe_rob_ok))) || stale_dh;
  assign ev_held          = rob_write && (exe_held || exe_wait_dh);
  assign ev_corrected     = |{free_fix, dh_fix, table_counts && table_fix_now, map_counts && map_fix_now[lookup_slice],
                              rob_fix && drain_out_valid};
  assign ev_uncorrectable = |{free_fail, dh_fail, table_counts && table_fail_now, map_counts && map_fail_now[lookup_slice],
                              rob_fail && drain_out_valid};
endmodule
