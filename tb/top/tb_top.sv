// Self-checking top-level testbench of ficon_top at the pins.
`timescale 1ns/1ps
module tb_top;
  parameter int VARIANT = 0;

  import "DPI-C" function void tb_setup(input int image, input int seed, input string planted);
  import "DPI-C" function void tb_set(input string key, input real value);
  import "DPI-C" function void tb_traffic(input int exchanges);
  import "DPI-C" function void tb_traffic_stop();
  import "DPI-C" function int  tb_pending();
  import "DPI-C" function int  tb_open();
  import "DPI-C" function int  tb_backend_pending();
  import "DPI-C" function int  tb_link_up(input int link);
  import "DPI-C" function int  tb_unacked(input int link);
  import "DPI-C" function void tb_kill(input int link, input real ns, input int midframe);
  import "DPI-C" function int  tb_killing(input int link);
  import "DPI-C" function int  tb_stop_open(input int link, input string what);
  import "DPI-C" function void tb_release_held();
  import "DPI-C" function void tb_engine_reset();
  import "DPI-C" function void tb_declare_loss(input int link);
  import "DPI-C" function void tb_first_taken(input int ox);
  import "DPI-C" function real tb_stat(input string key);
  import "DPI-C" function void tb_fail(input string message);
  import "DPI-C" function void tb_note(input string message);
  import "DPI-C" function int  tb_errors();
  import "DPI-C" function int  tb_finish(input string test);
  import "DPI-C" function void tb_rate_report(input string path, input string mix);
  import "DPI-C" function void tb_rate_mark(input int last);
  import "DPI-C" function void tb_rate_counters_begin(input int trace_write);
  import "DPI-C" function int  tb_rate_register(input int index);
  import "DPI-C" function void tb_rate_register_value(input int index, input int value);
  import "DPI-C" function void tb_rate_trace_end(input int trace_write);
  import "DPI-C" function int  tb_rate_trace_index(input int index);
  import "DPI-C" function void tb_rate_trace_word(input int index, input int low, input int high);

  // The netlist build has no package, so the credit window's sizes are given here as well
`ifndef NETLIST_VARIANT
  localparam int CREDIT_WINDOW = ficon_pkg::WINDOW;
  localparam int CREDIT_WINDOWS = ficon_pkg::WINDOWS;
`else
  localparam int CREDIT_WINDOW = 4;
  localparam int CREDIT_WINDOWS = 32;
`endif

  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_VERSION   = 16'h0004;
  localparam logic [15:0] REG_CONTROL   = 16'h0008;
  localparam logic [15:0] REG_STATUS    = 16'h000C;
  localparam logic [15:0] REG_IRQ       = 16'h0010;
  localparam logic [15:0] REG_IRQ_EN    = 16'h0014;
  localparam logic [15:0] REG_LOSS      = 16'h0018;
  localparam logic [15:0] REG_COUNTERS  = 16'h0100;
  localparam logic [15:0] REG_TRACE_WR  = 16'h0200;
  localparam logic [15:0] REG_TRACE_ADDR = 16'h0204;
  localparam logic [15:0] REG_TRACE_LOW  = 16'h0208;
  localparam logic [15:0] REG_TRACE_HIGH = 16'h020C;

  // BOARD
  logic        ref_clk = 1'b0;
  logic        board_rst_n = 1'b0;
  wire         fr_rx_clk, fr_rx_frame, fr_tx_clk, fr_tx_frame;
  wire  [7:0]  fr_rx_data, fr_tx_data;
  wire         be_rx_clk, be_rx_frame, be_tx_clk, be_tx_frame;
  wire  [5:0]  be_rx_data, be_tx_data;
  wire         sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  wire  [20:0] sram_addr;
  wire  [35:0] sram_dq;
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n = 1'b1;
  logic [3:0]  qspi_out = '0;
  logic        qspi_oe = 1'b0;
  wire  [3:0]  qspi_io;
  wire         irq_n;

  assign qspi_io = qspi_oe ? qspi_out : 'z;
  pullup (irq_n);
  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);

  always #20.0 ref_clk = ~ref_clk;

  ficon_top #(.VARIANT(VARIANT)) u_dut (.*);

  link_agent #(.LINK(0), .LANES(8)) u_front (
    .to_clk(fr_rx_clk), .to_frame(fr_rx_frame), .to_data(fr_rx_data),
    .from_clk(fr_tx_clk), .from_frame(fr_tx_frame), .from_data(fr_tx_data));

  link_agent #(.LINK(1), .LANES(6)) u_back (
    .to_clk(be_rx_clk), .to_frame(be_rx_frame), .to_data(be_rx_data),
    .from_clk(be_tx_clk), .from_frame(be_tx_frame), .from_data(be_tx_data));

  // The netlist has no dq_oe net to follow, so its smoke run leaves the turnaround checks to the RTL runs
`ifdef NETLIST_VARIANT
  wire sram_controller_drives = 1'bz;
`else
  wire sram_controller_drives = u_dut.u_shell.dq_oe;
`endif

  sram_model u_sram (
    .clk(sram_clk), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld_n(sram_adv_ld_n),
    .oe_n(sram_oe_n), .addr(sram_addr), .dq(sram_dq), .controller_drives(sram_controller_drives));

  // A CONTROL write that resets a link endpoint takes effect before the far end can see it,
  // so the model is told of the loss as soon as the write has been sampled.
  task automatic qspi_after_write(input logic [15:0] address, input logic [31:0] data);
    if (address == REG_CONTROL && (data[8] || data[9])) tb_declare_loss(0);
    if (address == REG_CONTROL && (data[10] || data[11])) tb_declare_loss(1);
  endtask

  `include "qspi_master.svh"

  // ENGINE BOUNDARY MONITOR
  // No port may transfer while the engine is in reset or its tables are not yet initialized.
  longint eng_cycles = 0, release_cycle = -1, first_iu_after = -1;
  logic   eng_rst_seen = 1'b0;
  longint ready_after = -1;
  always @(posedge u_dut.eng_clk) begin
    eng_cycles <= eng_cycles + 1;
    if (u_dut.eng_rst || !u_dut.eng_ready) begin
      if (u_dut.fr_iu_valid && u_dut.fr_iu_ready) tb_fail("inbound IU transferred while the engine is in reset or not ready");
      if (u_dut.be_cpl_valid && u_dut.be_cpl_ready) tb_fail("completion transferred while the engine is in reset or not ready");
      if (u_dut.ft_iu_valid && u_dut.ft_iu_ready) tb_fail("outbound IU transferred while the engine is in reset or not ready");
      if (u_dut.bd_rec_valid && u_dut.bd_rec_ready) tb_fail("record transferred while the engine is in reset or not ready");
      if (board_rst_n && (u_dut.fr_iu_ready || u_dut.be_cpl_ready || u_dut.ft_iu_valid || u_dut.bd_rec_valid))
        tb_fail_once(0, $sformatf("engine in reset or not ready with fr_iu_ready %b be_cpl_ready %b ft_iu_valid %b bd_rec_valid %b",
                                  u_dut.fr_iu_ready, u_dut.be_cpl_ready, u_dut.ft_iu_valid, u_dut.bd_rec_valid));
    end
    if (u_dut.eng_rst) eng_rst_seen <= 1'b1;
    if (eng_rst_seen && !u_dut.eng_rst && release_cycle < 0) release_cycle <= eng_cycles;
    if (release_cycle >= 0 && ready_after < 0 && u_dut.eng_ready) ready_after <= eng_cycles - release_cycle;
    if (release_cycle >= 0 && first_iu_after < 0 && u_dut.fr_iu_valid && u_dut.fr_iu_ready)
      first_iu_after <= eng_cycles - release_cycle;
  end

  // Each message of a monitor that samples every clock is printed once.
  bit monitor_failed [12];
  function automatic void tb_fail_once(input int index, input string message);
    if (monitor_failed[index]) return;
    monitor_failed[index] = 1'b1;
    tb_fail(message);
  endfunction

`ifndef NETLIST_VARIANT
  // LINK ENDPOINT BOUNDARY MONITOR
  // While either domain of an endpoint, or the engine side of its crossings, is in reset, none of the
  // engine ports behind it may transfer.
  wire front_in_reset = u_dut.u_shell.front_rx_rst || u_dut.u_shell.front_tx_rst ||
                        u_dut.u_shell.front_link.eng_hold_rx || u_dut.u_shell.front_link.eng_hold_tx;
  wire back_in_reset  = u_dut.u_shell.back_rx_rst || u_dut.u_shell.back_tx_rst ||
                        u_dut.u_shell.back_link.eng_hold_rx || u_dut.u_shell.back_link.eng_hold_tx;

  always @(posedge u_dut.eng_clk)
    if (board_rst_n && !u_dut.eng_rst) begin
      if (front_in_reset && u_dut.fr_iu_valid && u_dut.fr_iu_ready)
        tb_fail_once(1, "inbound IU transferred while the front endpoint is in reset");
      if (front_in_reset && u_dut.ft_iu_valid && u_dut.ft_iu_ready)
        tb_fail_once(2, "outbound IU taken while the front endpoint is in reset");
      if (front_in_reset && u_dut.ft_ack_valid)
        tb_fail_once(3, "acknowledgement reported while the front endpoint is in reset");
      if (back_in_reset && u_dut.be_cpl_valid && u_dut.be_cpl_ready)
        tb_fail_once(4, "completion transferred while the back-end endpoint is in reset");
      if (back_in_reset && u_dut.bd_rec_valid && u_dut.bd_rec_ready)
        tb_fail_once(5, "record taken while the back-end endpoint is in reset");
    end
`endif

`ifndef NETLIST_VARIANT
  // CLASSIFIER PASSED COUNT
  // Acknowledgement tags are released by the classifier's passed count, so an IU that is never counted
  // would hold every later tag. Once the classifier has been quiet for two clocks with nothing taken,
  // every IU it accepted must have been counted exactly once.
  logic [15:0] classifier_accepted;
  logic        classifier_quiet_q, classifier_taken_q;

  always @(posedge u_dut.eng_clk)
    if (u_dut.eng_rst) begin
      classifier_accepted <= '0;
      classifier_quiet_q  <= 1'b0;
      classifier_taken_q  <= 1'b0;
    end else begin
      classifier_taken_q  <= u_dut.u_engine.u_classifier.fr_iu_valid && u_dut.u_engine.u_classifier.fr_iu_ready;
      classifier_accepted <= classifier_accepted + 16'(u_dut.u_engine.u_classifier.fr_iu_valid &&
                                                       u_dut.u_engine.u_classifier.fr_iu_ready);
      classifier_quiet_q  <= u_dut.u_engine.u_classifier.quiet;
      if (classifier_quiet_q && u_dut.u_engine.u_classifier.quiet && !classifier_taken_q &&
          u_dut.u_engine.u_classifier.passed != classifier_accepted)
        tb_fail_once(9, $sformatf("classifier quiet with %0d IUs accepted but %0d counted as passed",
                                  classifier_accepted, u_dut.u_engine.u_classifier.passed));
    end
`endif

`ifndef NETLIST_VARIANT
  // ONE POP PER DEVICE
  // A slice decides a pop on the assumption that no other pop of its device is between S0 and W.
`define TB_SLICE g_slice[s].u_slice
`define TB_SAME_POP(stage) (u_dut.u_engine.`TB_SLICE.stage.valid && \
    u_dut.u_engine.`TB_SLICE.stage.kind == u_dut.u_engine.`TB_SLICE.issue.kind && \
    u_dut.u_engine.`TB_SLICE.stage.dev_ix == u_dut.u_engine.`TB_SLICE.issue.dev_ix)
  for (genvar s = 0; s < 4; s++) begin : g_pop_check
    always @(posedge u_dut.eng_clk)
      if (!u_dut.eng_rst && u_dut.u_engine.`TB_SLICE.picked[2] &&
          (`TB_SAME_POP(s1) || `TB_SAME_POP(s2) || `TB_SAME_POP(s3) || `TB_SAME_POP(s4) ||
           `TB_SAME_POP(s5) || `TB_SAME_POP(m) || `TB_SAME_POP(x) || `TB_SAME_POP(w)))
        tb_fail_once(10, $sformatf("slice %0d: second dispatch pop of device index %0d entered S0 with one in flight",
                                   s, u_dut.u_engine.`TB_SLICE.issue.dev_ix));
  end
`undef TB_SAME_POP
`undef TB_SLICE
`endif

`ifndef NETLIST_VARIANT
  // PATH TRACE
  // Each point keeps the time of the last clock in which its valid rose, until the traced record crosses
  // into the back-end transmit clock. The framer's start of frame is the first one after that crossing.
  // Times are those of the clock edge that samples the valid, so a part's clocks are exact within one
  // clock domain and within one clock of the later domain across a crossing.
  localparam int PATH_POINTS = 46;
  typedef enum int {
    PT_EOF, PT_COMMIT, PT_XING, PT_FR_IU, PT_PORT,
    PT_CHECK, PT_LOOKUP, PT_READ, PT_ACT, PT_EXE, PT_BUS, PT_OP_OUT,
    PT_OP_LINK, PT_SLICE_IN, PT_OP_FIFO,
    PT_OP_P, PT_OP_S0, PT_OP_S1, PT_OP_S2, PT_OP_S3, PT_OP_S4, PT_OP_S5, PT_OP_M, PT_OP_X, PT_OP_W,
    PT_POP_P, PT_POP_S0, PT_POP_S1, PT_POP_S2, PT_POP_S3, PT_POP_S4, PT_POP_S5, PT_POP_M, PT_POP_X, PT_POP_W,
    PT_REC, PT_REC_LINK, PT_SCHED_IN, PT_HEAD, PT_CHOSEN, PT_BD_REC, PT_SHELL_SLICE, PT_RING,
    PT_WRITTEN, PT_SOF, PT_PINS
  } path_point_e;
  string path_name [PATH_POINTS] = '{
    "front receiver, deskew and gearing (last beat)", "frame complete, CRC checked", "receive FIFO crossing seen",
    "fr_iu valid at the engine boundary", "engine port register (classifier input)",
    "classifier check stage", "classifier lookup stage", "classifier read stage", "classifier action stage",
    "classifier execute stage", "classifier op bus register", "classifier op FIFO (op output)",
    "op link, first stage", "op link out (slice input)", "slice op FIFO",
    "slice P (op)", "slice S0 (op)", "slice S1 (op)", "slice S2 (op)", "slice S3 (op)", "slice S4 (op)",
    "slice S5 (op)", "slice M (op)", "slice X (op)", "slice W (op)",
    "slice P (pop)", "slice S0 (pop)", "slice S1 (pop)", "slice S2 (pop)", "slice S3 (pop)", "slice S4 (pop)",
    "slice S5 (pop)", "slice M (pop)", "slice X (pop)", "slice W (pop)",
    "slice record FIFO out", "record link, first stage", "record link out (scheduler input)",
    "scheduler head and estimate", "scheduler registered choice", "bd_rec valid at the engine boundary",
    "shell register slice", "transmit ring written", "crossing into the transmit clock",
    "framer start of frame", "first bit at the back-end pins"};
  realtime path_time [PATH_POINTS];
  bit      path_frozen = 1'b1, path_sof_seen;
  int      path_records, path_target, path_kind;
  realtime path_eof_latest;
  logic [PATH_POINTS-1:0] path_now, path_before;

  function automatic void path_seen(input int point, input logic now);
    if (now && !path_before[point] && !path_frozen) path_time[point] = $realtime;
    path_before[point] = now;
  endfunction

`define TB_SLICE g_slice[s].u_slice
`define TB_STAGE(stage, code) (u_dut.u_engine.`TB_SLICE.stage.valid && u_dut.u_engine.`TB_SLICE.stage.kind == code)
  logic [3:0][PATH_POINTS-1:0] path_slice;
  for (genvar s = 0; s < 4; s++) begin : g_path
    always_comb begin
      path_slice[s] = '0;
      path_slice[s][PT_OP_LINK]  = u_dut.u_engine.g_slice[s].u_op_link.g_stage[0].main_valid;
      path_slice[s][PT_SLICE_IN] = u_dut.u_engine.slice_op_valid[s];
      path_slice[s][PT_OP_FIFO]  = u_dut.u_engine.`TB_SLICE.op_in_valid;
      path_slice[s][PT_OP_P]     = u_dut.u_engine.`TB_SLICE.go_op;
      path_slice[s][PT_OP_S0]    = `TB_STAGE(issue, 4'(path_kind));
      path_slice[s][PT_OP_S1]    = `TB_STAGE(s1, 4'(path_kind));
      path_slice[s][PT_OP_S2]    = `TB_STAGE(s2, 4'(path_kind));
      path_slice[s][PT_OP_S3]    = `TB_STAGE(s3, 4'(path_kind));
      path_slice[s][PT_OP_S4]    = `TB_STAGE(s4, 4'(path_kind));
      path_slice[s][PT_OP_S5]    = `TB_STAGE(s5, 4'(path_kind));
      path_slice[s][PT_OP_M]     = `TB_STAGE(m, 4'(path_kind));
      path_slice[s][PT_OP_X]     = `TB_STAGE(x, 4'(path_kind));
      path_slice[s][PT_OP_W]     = `TB_STAGE(w, 4'(path_kind));
      path_slice[s][PT_POP_P]    = u_dut.u_engine.`TB_SLICE.go_pop;
      path_slice[s][PT_POP_S0]   = `TB_STAGE(issue, 4'd6);
      path_slice[s][PT_POP_S1]   = `TB_STAGE(s1, 4'd6);
      path_slice[s][PT_POP_S2]   = `TB_STAGE(s2, 4'd6);
      path_slice[s][PT_POP_S3]   = `TB_STAGE(s3, 4'd6);
      path_slice[s][PT_POP_S4]   = `TB_STAGE(s4, 4'd6);
      path_slice[s][PT_POP_S5]   = `TB_STAGE(s5, 4'd6);
      path_slice[s][PT_POP_M]    = `TB_STAGE(m, 4'd6);
      path_slice[s][PT_POP_X]    = `TB_STAGE(x, 4'd6);
      path_slice[s][PT_POP_W]    = `TB_STAGE(w, 4'd6);
      path_slice[s][PT_REC]      = u_dut.u_engine.`TB_SLICE.rec_valid;
      path_slice[s][PT_REC_LINK] = u_dut.u_engine.g_slice[s].u_rec_link.g_stage[0].main_valid;
      path_slice[s][PT_SCHED_IN] = u_dut.u_engine.rec_valid[s];
      path_slice[s][PT_HEAD]     = u_dut.u_engine.u_scheduler.head_valid[s];
    end
  end
`undef TB_STAGE
`undef TB_SLICE

  always_comb begin
    path_now = path_slice[0] | path_slice[1] | path_slice[2] | path_slice[3];
    path_now[PT_XING]        = u_dut.u_shell.front_link.u_rx_fifo.start;
    path_now[PT_FR_IU]       = u_dut.fr_iu_valid;
    path_now[PT_PORT]        = u_dut.u_engine.u_classifier.fr_iu_valid;
    path_now[PT_CHECK]       = u_dut.u_engine.u_classifier.check_valid;
    path_now[PT_LOOKUP]      = u_dut.u_engine.u_classifier.lookup_valid;
    path_now[PT_READ]        = u_dut.u_engine.u_classifier.read_valid;
    path_now[PT_ACT]         = u_dut.u_engine.u_classifier.act_valid;
    path_now[PT_EXE]         = u_dut.u_engine.u_classifier.exe_valid;
    path_now[PT_BUS]         = u_dut.u_engine.u_classifier.op_push_held != '0;
    path_now[PT_OP_OUT]      = u_dut.u_engine.u_classifier.op_valid != '0;
    path_now[PT_CHOSEN]      = u_dut.u_engine.u_scheduler.bd_rec_valid;
    path_now[PT_BD_REC]      = u_dut.bd_rec_valid;
    path_now[PT_SHELL_SLICE] = u_dut.u_shell.back_tx_valid;
    path_now[PT_RING]        = u_dut.u_shell.back_link.u_tx_ring.writing;
  end

  always @(posedge u_dut.eng_clk)
    for (int i = PT_XING; i <= PT_RING; i++) path_seen(i, path_now[i]);

  always @(posedge u_dut.u_shell.front_link.rx_sclk) begin
    if (u_dut.u_shell.front_link.rx_beat && u_dut.u_shell.front_link.rx_code == ficon_pkg::FL_EOF) path_eof_latest = $realtime;
    if (u_dut.u_shell.front_link.u_rx_frame.commit && !path_frozen) begin
      path_time[PT_EOF]    = path_eof_latest;
      path_time[PT_COMMIT] = $realtime;
    end
  end

  logic [7:0] path_written_q;
  always @(posedge u_dut.u_shell.back_link.tx_sclk) begin
    if (u_dut.u_shell.back_link.u_tx_ring.written != path_written_q && !path_frozen) begin
      path_records++;
      if (path_records == path_target) begin
        path_time[PT_WRITTEN] = $realtime;
        path_frozen = 1'b1;
        path_sof_seen = 1'b0;
      end
    end
    if (path_frozen && !path_sof_seen && path_time[PT_WRITTEN] > 0 && u_dut.u_shell.back_link.u_tx.code == ficon_pkg::FL_SOF) begin
      path_time[PT_SOF] = $realtime;
      path_sof_seen = 1'b1;
    end
    path_written_q = u_dut.u_shell.back_link.u_tx_ring.written;
  end

  // One exchange on an idle engine. The traced CCW is the last one dispatched, its IU op of kind
  // path_kind (0 command, 1 data header in the slice's encoding).
  task automatic path_run(input string label, input int chain, input real p_dh, input int kind,
                          input real engine_limit, input real total_limit);
    real dispatches = tb_stat("dispatches");
    real total, engine_clocks, previous;
    path_time = '{default: 0};
    path_records = 0;
    path_target = chain;
    path_kind = kind;
    path_sof_seen = 1'b0;
    tb_set("chain_min", chain);
    tb_set("chain_max", chain);
    tb_set("p_dh", p_dh);
    path_frozen = 1'b0;
    tb_traffic(1);
    while (tb_stat("dispatches") < dispatches + chain) #100;
    drain(100.0);
    path_time[PT_PINS] = tb_stat("path_dispatch");
    total = tb_stat("path_dispatch") - tb_stat("path_start");
    previous = tb_stat("path_start");
    tb_note($sformatf("path %s: last bit of the frame at the front pins at %0.1f ns", label, previous));
    for (int i = 0; i < PATH_POINTS; i++) begin
      real period = i inside {PT_EOF, PT_COMMIT} ? 1000.0 / 120.0 : i inside {PT_WRITTEN, PT_SOF} ? 1000.0 / 120.0
                  : i == PT_PINS ? 0.0 : 1000.0 / 75.0;
      if (path_time[i] == 0) tb_fail($sformatf("path %s: point %s never seen", label, path_name[i]));
      tb_note($sformatf("path %s: %-46s %9.1f ns  +%6.1f ns%s", label, path_name[i], path_time[i], path_time[i] - previous,
                        period > 0 ? $sformatf("  %5.2f clocks", (path_time[i] - previous) / period) : ""));
      previous = path_time[i];
    end
    engine_clocks = (path_time[PT_BD_REC] - path_time[PT_FR_IU]) * 75.0 / 1000.0;
    tb_note($sformatf("path %s: %0.0f engine clocks from fr_iu to bd_rec, %0.1f ns pins to pins (limits %0.0f and %0.1f)",
                      label, engine_clocks, total, engine_limit, total_limit));
    if (engine_clocks > engine_limit + 0.01)
      tb_fail($sformatf("path %s: %0.0f engine clocks from fr_iu to bd_rec, limit %0.0f", label, engine_clocks, engine_limit));
    if (total > total_limit)
      tb_fail($sformatf("path %s: %0.1f ns from the front pins to the back-end pins, limit %0.1f", label, total, total_limit));
  endtask

  // Limits of each trace: engine clocks from fr_iu to bd_rec, which do not vary, and nanoseconds from
  // pins to pins, which vary with the phases of the link clocks by about 13 ns over seeds 1 to 3 and are
  // given 10 ns above the most seen.
  localparam real PATH_FIRST_CLOCKS = 40, PATH_FIRST_NS = 820;
  localparam real PATH_CREDITED_CLOCKS = 42, PATH_CREDITED_NS = 836;
  localparam real PATH_HEADER_CLOCKS = 44, PATH_HEADER_NS = 869;

  task automatic test_path_trace();
    base_mix();
    tb_set("max_open", 1);
    tb_set("round_trip", 3000.0);
    path_run("first", 1, 0.0, 0, PATH_FIRST_CLOCKS, PATH_FIRST_NS);
    path_run("credited", 2, 0.0, 0, PATH_CREDITED_CLOCKS, PATH_CREDITED_NS);
    path_run("data header", 2, 1.0, 1, PATH_HEADER_CLOCKS, PATH_HEADER_NS);
  endtask
`else
  task automatic test_path_trace();
    tb_fail("path_trace needs the RTL hierarchy");
  endtask
`endif

  // SHELL LATENCY PROBES
  // Each step of the one command frame and the one record of the shell_latency test keeps the clock
  // edge at which it was first seen, after the step before it.
  bit      probe_armed = 1'b0;
  realtime in_time [6], out_time [6];
  int      in_step = 0, out_step = 0;

`ifndef NETLIST_VARIANT
`define TB_FRONT u_dut.u_shell.front_link
`define TB_BACK u_dut.u_shell.back_link
  realtime eof_last = 0;
  logic [7:0] written_last = '0, ring_ptr_last = '0;

  always @(posedge `TB_FRONT.rx_sclk) if (probe_armed) begin
    if (`TB_FRONT.rx_beat && `TB_FRONT.rx_code == ficon_pkg::FL_EOF) eof_last = $realtime;
    if (in_step == 0 && `TB_FRONT.u_rx_frame.done && `TB_FRONT.u_rx_frame.done_header[3:0] == ficon_pkg::LH_IU) begin
      in_time[0] = eof_last;
      in_time[1] = $realtime;
      in_step = 2;
    end else if (in_step == 2 && `TB_FRONT.u_rx_frame.check) begin
      in_time[2] = $realtime;
      in_step = 3;
    end
    // The FIFO may commit in the clock of the check
    if (in_step == 3 && `TB_FRONT.commit) begin
      in_time[3] = $realtime;
      in_step = 4;
    end
  end

  always @(posedge u_dut.eng_clk) if (probe_armed) begin
    if (in_step == 4 && `TB_FRONT.u_rx_fifo.start) begin
      in_time[4] = $realtime;
      in_step = 5;
    end else if (in_step == 5 && u_dut.fr_iu_valid) begin
      in_time[5] = $realtime;
      in_step = 6;
    end
    if (out_step == 0 && u_dut.bd_rec_valid && u_dut.bd_rec_ready) begin
      out_time[0] = $realtime;
      out_step = 1;
    end else if (out_step == 1 && `TB_BACK.u_tx_ring.writing) begin
      out_time[1] = $realtime;
      out_step = 2;
    end else if (out_step == 2 && `TB_BACK.u_tx_ring.write_ptr != ring_ptr_last) begin
      out_time[2] = $realtime;
      out_step = 3;
    end
    ring_ptr_last = `TB_BACK.u_tx_ring.write_ptr;
  end

  always @(posedge `TB_BACK.tx_sclk) if (probe_armed) begin
    if (out_step == 3 && `TB_BACK.written != written_last) begin
      out_time[3] = $realtime;
      out_step = 4;
    end else if (out_step == 4 && `TB_BACK.u_tx.active && `TB_BACK.u_tx.first_word &&
                 `TB_BACK.u_tx.header[3:0] == ficon_pkg::LH_IU) begin
      out_time[4] = $realtime;
      out_step = 5;
    end else if (out_step == 5 && `TB_BACK.tx_code == ficon_pkg::FL_SOF) begin
      out_time[5] = $realtime;
      out_step = 6;
    end
    written_last = `TB_BACK.written;
  end
`undef TB_FRONT
`undef TB_BACK
`endif

  // FORWARDED CLOCKS
  // Our transmitters send their clocks through every reset but the board's.
  realtime front_clock_edge = 0, back_clock_edge = 0;
  bit      clock_watch = 1'b0;
  always @(posedge fr_tx_clk) front_clock_edge = $realtime;
  always @(posedge be_tx_clk) back_clock_edge = $realtime;
  always #50 if (clock_watch) begin
    if ($realtime - front_clock_edge > 10.0) tb_fail_once(6, $sformatf("front forwarded clock stopped at %0.1f ns", front_clock_edge));
    if ($realtime - back_clock_edge > 10.0) tb_fail_once(7, $sformatf("back-end forwarded clock stopped at %0.1f ns", back_clock_edge));
  end

  // HELPERS
  string  test_name;
  int     seed;
  bit     verbose = 1'b0;
  string  planted;
  real    timeout_us;

  task automatic wait_links(input real limit_us);
    real start = $realtime;
    while (!(tb_link_up(0) && tb_link_up(1))) begin
      #200;
      if ($realtime - start > limit_us * 1000.0) begin
        tb_fail($sformatf("links not up after %0.0f us (front %0d, back %0d)", limit_us, tb_link_up(0), tb_link_up(1)));
        return;
      end
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input real limit_us);
    logic [31:0] value;
    real start = $realtime;
    forever begin
      qspi_read(REG_STATUS, value);
      if (verbose) tb_note($sformatf("STATUS %08h", value));
      if ((value & mask) == mask) return;
      if ($realtime - start > limit_us * 1000.0) begin
        tb_fail($sformatf("STATUS %08h lacks bits %08h after %0.0f us", value, mask, limit_us));
        return;
      end
      #2000;
    end
  endtask

  task automatic wait_unacked(input int link, input real limit_us);
    real start = $realtime;
    while (tb_unacked(link) != 0) begin
      #100;
      if ($realtime - start > limit_us * 1000.0) begin
        tb_fail($sformatf("link %0d: %0d frames still unacknowledged after %0.0f us", link, tb_unacked(link), limit_us));
        return;
      end
    end
  endtask

  task automatic drain(input real limit_us);
    real start = $realtime;
    while (tb_pending() != 0 || tb_backend_pending() != 0 || tb_unacked(0) != 0 || tb_unacked(1) != 0) begin
      #500;
      if ($realtime - start > limit_us * 1000.0) begin
        tb_fail($sformatf("traffic did not drain in %0.0f us: %0d exchanges pending, %0d at the back-end",
                          limit_us, tb_pending(), tb_backend_pending()));
        return;
      end
    end
    #3000;
  endtask

  task automatic boot();
    logic [31:0] value;
    board_rst_n = 1'b0;
    #1000;
    board_rst_n = 1'b1;
    #2000;
    wait_status(32'h1, 200.0);
    qspi_read(REG_ID, value);
    if (value !== 32'h4649_4330) tb_fail($sformatf("ID reads %08h", value));
    qspi_read(REG_VERSION, value);
    if (value[31:24] != VARIANT[7:0] || value[23:16] != 8'd2 || value[15:0] != (VARIANT ? 16'd512 : 16'd2048))
      tb_fail($sformatf("VERSION reads %08h", value));
    qspi_read(REG_LOSS, value);
    if (value != 32'd100) tb_fail($sformatf("LINK_LOSS_LIMIT reads %0d, default is 100", value));
    qspi_write(REG_IRQ_EN, 32'h3);
    qspi_write(REG_CONTROL, 32'h1);
    wait_status(32'h3, 100.0);
    wait_links(400.0);
    wait_status(32'hF, 20.0);
    clock_watch = 1'b1;
    // A rate run zeroes the counters itself and never uses this snapshot
    if (test_name.substr(0, 3) != "rate") snapshot_counters(counter_base);
    base_front_downs = tb_stat("front_downs");
    base_back_downs = tb_stat("back_downs");
    tb_note($sformatf("boot done, links up at %0.1f us", $realtime / 1000.0));
  endtask

  task automatic read_counters();
    logic [31:0] value;
    string line = "counters:";
    for (int i = 0; i < 8; i++) begin
      qspi_read(REG_COUNTERS + 16'(4 * i), value);
      line = {line, $sformatf(" %0d", value)};
    end
    qspi_read(REG_TRACE_WR, value);
    line = {line, $sformatf(", trace write pointer %0d, SRAM writes %0d reads %0d", value, u_sram.writes, u_sram.reads)};
    tb_note(line);
  endtask

  // COUNTER CROSS-CHECKS
  // A snapshot after boot and one after the drain; each check is on the difference.
  localparam int COUNTERS = 19;
  logic [15:0] counter_address [COUNTERS] = '{
    16'h010C, 16'h0114, 16'h0118, 16'h0120, 16'h0124, 16'h0130, 16'h0134, 16'h0138, 16'h0148,
    16'h0180, 16'h0184, 16'h018C, 16'h0190, 16'h0194, 16'h019C, 16'h01A0, 16'h01A4, 16'h01AC,
    16'h0128};
  string counter_name [COUNTERS] = '{
    "busy status", "IU dropped by a header check", "IU dropped as out of order or range",
    "dispatch record", "abort record", "status IU sent", "credit IU sent", "retry IU sent",
    "ECC error uncorrectable", "front CRC error", "front framing error", "front NAK sent",
    "back CRC error", "back framing error", "back NAK sent", "FRONT_LOSSES", "BACK_LOSSES",
    "TRACE_FAILED", "completion taken"};
  logic [31:0] counter_base [COUNTERS];
  real         base_front_downs, base_back_downs;

  task automatic snapshot_counters(output logic [31:0] values [COUNTERS]);
    for (int i = 0; i < COUNTERS; i++) qspi_read(counter_address[i], values[i]);
  endtask

  task automatic expect_counter(input int index, input string relation, input real expected, input real value);
    bit ok = relation == "==" ? value == expected : value >= expected;
    if (!ok) tb_fail($sformatf("counter %s: %0.0f, expected %s %0.0f", counter_name[index], value, relation, expected));
  endtask

  task automatic check_counters();
    logic [31:0] now [COUNTERS];
    real delta [COUNTERS];
    bit front_lost = tb_stat("front_downs") != base_front_downs;
    bit back_lost = tb_stat("back_downs") != base_back_downs;
    snapshot_counters(now);
    for (int i = 0; i < COUNTERS; i++) delta[i] = real'(now[i] - counter_base[i]);
    begin
      string line = "counter changes:";
      for (int i = 0; i < COUNTERS; i++) line = {line, $sformatf(" %s %0.0f,", counter_name[i], delta[i])};
      tb_note(line);
    end
    expect_counter(0, "==", tb_stat("busy") + (planted == "counter" ? 1 : 0), delta[0]);
    // IUs the channel sent before it saw an early ending are dropped legally.
    if (tb_stat("unit_check") + tb_stat("aborted") + tb_stat("link_error") + tb_stat("context") == 0) begin
      expect_counter(1, "==", 0, delta[1]);
      expect_counter(2, "==", tb_stat("over_sent"), delta[2]);
    end
    expect_counter(8, "==", 0, delta[8]);
    expect_counter(17, "==", 0, delta[17]);
    if (!back_lost && test_name != "reset_engine") begin
      expect_counter(3, "==", tb_stat("dispatches"), delta[3]);
      expect_counter(4, "==", tb_stat("abort_records"), delta[4]);
      expect_counter(18, "==", tb_stat("completions"), delta[18]);
    end
    if (!front_lost && test_name != "reset_engine") begin
      expect_counter(5, "==", tb_stat("statuses"), delta[5]);
      expect_counter(6, "==", tb_stat("credits"), delta[6]);
      expect_counter(7, "==", tb_stat("retries"), delta[7]);
    end
    expect_counter(9, ">=", tb_stat("front_crc_only"), delta[9]);
    expect_counter(12, ">=", tb_stat("back_crc_only"), delta[12]);
    if (tb_stat("front_injected") == 0 && !front_lost) begin
      expect_counter(9, "==", 0, delta[9]);
      expect_counter(10, "==", 0, delta[10]);
    end
    if (tb_stat("back_injected") == 0 && !back_lost) begin
      expect_counter(12, "==", 0, delta[12]);
      expect_counter(13, "==", 0, delta[13]);
    end
    if (!front_lost) expect_counter(11, "==", tb_stat("front_naks"), delta[11]);
    if (!back_lost) expect_counter(14, "==", tb_stat("back_naks"), delta[14]);
    // A loss is required in the counters only where the far end caused it.
    if (!front_lost) expect_counter(15, "==", 0, delta[15]);
    else if (test_name.substr(0, 4) != "reset") expect_counter(15, ">=", 1, delta[15]);
    if (!back_lost) expect_counter(16, "==", 0, delta[16]);
    else if (test_name.substr(0, 4) != "reset") expect_counter(16, ">=", 1, delta[16]);
  endtask

  task automatic expect_stat(input string key, input real minimum);
    real value = tb_stat(key);
    if (value < minimum) tb_fail($sformatf("scenario not reached: %s is %0.0f, needs at least %0.0f", key, value, minimum));
  endtask

  task automatic base_mix();
    tb_set("chain_min", 1);
    tb_set("chain_max", 8);
    tb_set("p_dh", 0.25);
    tb_set("service_min", 100);
    tb_set("service_max", 600);
  endtask

  // Reset one domain through CONTROL in mid-traffic. Only the links the reset takes down are quieted,
  // so IUs and completions keep arriving on the other link through the reset and in its first cycles
  // after. Registers are read and written while the domain is held, and again in the first transaction
  // after the releasing write.
  task automatic domain_reset_cycle(input int bit_index);
    logic [31:0] value, accepted_before, accepted_held, losses_before [2], losses_after [2];
    bit  front = bit_index inside {8, 9}, back = bit_index inside {10, 11}, engine = bit_index == 12;
    real front_downs = tb_stat("front_downs");
    real back_downs = tb_stat("back_downs");
    real epoch = tb_stat("engine_epoch");
    real start;
    qspi_read(16'h01A0, losses_before[0]);
    qspi_read(16'h01A4, losses_before[1]);
    qspi_read(REG_COUNTERS, accepted_before);
    if (front || engine) begin
      tb_set("front_quiesce", 1);
      wait_unacked(0, 20.0);
    end
    if (back || engine) begin
      tb_set("back_quiesce", 1);
      wait_unacked(1, 20.0);
    end
    if (engine) tb_engine_reset();
    qspi_write(REG_CONTROL, 32'h1 | (32'h1 << bit_index));

    // REGISTERS WHILE THE DOMAIN IS HELD
    qspi_read(REG_CONTROL, value);
    if (value != (32'h1 | (32'h1 << bit_index))) tb_fail($sformatf("CONTROL reads %08h during the reset", value));
    qspi_write(REG_IRQ_EN, 32'hF);
    qspi_read(REG_IRQ_EN, value);
    if (value != 32'hF) tb_fail($sformatf("IRQ_ENABLE reads %08h after writing 0000000F during the reset", value));
    qspi_write(REG_IRQ_EN, 32'h3);
    qspi_read(REG_STATUS, value);
    if (front && !(value[4] && !value[2])) tb_fail($sformatf("STATUS %08h during the front reset, front lost expected and front up not", value));
    if (back && !(value[5] && !value[3])) tb_fail($sformatf("STATUS %08h during the back-end reset, back lost expected and back up not", value));
    if (engine && value[1]) tb_fail($sformatf("STATUS %08h reports the engine ready during its reset", value));
    if (engine) begin
      qspi_read(REG_COUNTERS, accepted_held);
      if (accepted_held < accepted_before) tb_fail($sformatf("engine counter 0 fell from %0d to %0d in the engine reset", accepted_before, accepted_held));
    end

    // FIRST TRANSACTION AFTER THE RELEASE
    qspi_write(REG_CONTROL, 32'h1);
    qspi_read(REG_CONTROL, value);
    if (value != 32'h1) tb_fail($sformatf("CONTROL reads %08h in the first transaction after the release", value));
    tb_set("front_quiesce", 0);
    tb_set("back_quiesce", 0);

    start = $realtime;
    while (((front || engine) && tb_stat("front_downs") == front_downs) ||
           ((back || engine) && tb_stat("back_downs") == back_downs)) begin
      #200;
      if ($realtime - start > 50000.0) begin
        tb_fail($sformatf("no link dropped within 50 us of the reset of CONTROL bit %0d", bit_index));
        break;
      end
    end
    if (engine) begin
      wait_status(32'h3, 100.0);
      if (tb_stat("engine_epoch") == epoch) tb_fail("links did not both drop after the engine reset");
    end
    wait_links(400.0);
    wait_status(32'hF, 20.0);
    qspi_read(REG_STATUS, value);
    if (value[5:4] != 2'b00) tb_fail($sformatf("STATUS %08h still reports a lost link after the link is back", value));

    // A link domain reset of a link that was up is a declared loss
    if (front || back) begin
      int link = back ? 1 : 0;
      qspi_read(16'h01A0, losses_after[0]);
      qspi_read(16'h01A4, losses_after[1]);
      if (losses_after[link] - losses_before[link] != 1 || losses_after[1 - link] != losses_before[1 - link])
        tb_fail($sformatf("loss counters moved by %0d (front) and %0d (back-end), expected 1 on the reset link only",
                          losses_after[0] - losses_before[0], losses_after[1] - losses_before[1]));
      qspi_read(REG_IRQ, value);
      if (!value[link] || irq_n !== 1'b0) tb_fail($sformatf("IRQ_STATUS %08h and irq_n %b after the declared loss", value, irq_n));
      qspi_write(REG_IRQ, value);
      qspi_read(REG_IRQ, value);
      if (value[1:0] != 2'b00 || irq_n === 1'b0) tb_fail($sformatf("IRQ_STATUS %08h and irq_n %b after the clear", value, irq_n));
    end
  endtask

  // The engine and SRAM domains run on through a register domain reset
  bit register_reset_watch = 1'b0;
`ifndef NETLIST_VARIANT
  always @(posedge u_dut.eng_clk)
    if (register_reset_watch && (u_dut.eng_rst || u_dut.u_shell.sram_rst))
      tb_fail_once(8, "engine or SRAM domain reset during the register domain reset");
`endif

  // The register domain alone, in mid-traffic, written as CONTROL bit 14. The host port clears its
  // interrupt, trace-address and counter registers while every other domain runs on. The first reset
  // is met by a transaction whose CS# falls while it is held, the second by one whose CS# falls in the
  // first register clock after it.
  task automatic test_reset_register();
    logic [31:0] value, accepted;
    real front_downs, back_downs;
    base_mix();
    tb_set("max_open", 32);
    tb_set("service_min", 1000);
    tb_set("service_max", 2000);
    tb_traffic(250);
    #25000;

    // An SRAM reset sets IRQ_STATUS bit 3, so irq_n is low going in
    qspi_write(REG_IRQ_EN, 32'hB);
    qspi_write(REG_CONTROL, 32'h1 | (32'h1 << 13));
    #3000;
    qspi_write(REG_CONTROL, 32'h1);
    qspi_write(REG_LOSS, 32'd150);
    qspi_write(REG_TRACE_ADDR, 32'd5);
    qspi_read(REG_TRACE_LOW, value);
    if (irq_n !== 1'b0) tb_fail("irq_n not low after the SRAM reset with IRQ_ENABLE bit 3 set");

    // The inbound side is held quiet, so counter 0 must read zero after the reset
    tb_set("front_quiesce", 1);
    wait_unacked(0, 20.0);
    #2000;
    qspi_read(REG_COUNTERS, accepted);
    front_downs = tb_stat("front_downs");
    back_downs = tb_stat("back_downs");
    register_reset_watch = 1'b1;

    // Transaction started while the reset is held
    qspi_write(REG_CONTROL, 32'h1 | (32'h1 << 14));
    if (irq_n !== 1'b1) tb_fail("irq_n still low once the register reset has started");
    qspi_read(REG_ID, value);
    if (value != 32'hFFFF_FFFF) tb_fail($sformatf("ID reads %08h in a transaction started during the register reset, all ones expected", value));

    // Registers after it
    qspi_read(REG_ID, value);
    if (value != 32'h4649_4330) tb_fail($sformatf("ID reads %08h in the transaction after the ignored one", value));
    qspi_read(REG_CONTROL, value);
    if (value != 32'h1) tb_fail($sformatf("CONTROL reads %08h after the register reset, 00000001 kept", value));
    qspi_read(REG_LOSS, value);
    if (value != 32'd150) tb_fail($sformatf("LINK_LOSS_LIMIT reads %0d after the register reset, 150 kept", value));
    qspi_read(REG_IRQ_EN, value);
    if (value != 32'h0) tb_fail($sformatf("IRQ_ENABLE reads %08h after the register reset, zero expected", value));
    qspi_read(REG_IRQ, value);
    if (value != 32'h0) tb_fail($sformatf("IRQ_STATUS reads %08h after the register reset, zero expected", value));
    qspi_read(REG_TRACE_ADDR, value);
    if (value != 32'h0) tb_fail($sformatf("TRACE_ADDRESS reads %0d after the register reset, zero expected", value));
    qspi_read(REG_TRACE_HIGH, value);
    if (value != 32'h0) tb_fail($sformatf("TRACE_DATA_HIGH reads %08h after the register reset, zero expected", value));
    qspi_read(REG_COUNTERS, value);
    if (accepted == 0 || value != 32'h0)
      tb_fail($sformatf("engine counter 0 reads %0d after the register reset, %0d before it, zero expected", value, accepted));
    qspi_read(REG_STATUS, value);
    if (value[3:0] != 4'hF) tb_fail($sformatf("STATUS reads %08h after the register reset, every domain runs on", value));

    // Transaction started in the first register clock after the release
    qspi_write(REG_CONTROL, 32'h1 | (32'h1 << 14));
`ifndef NETLIST_VARIANT
    if (u_dut.u_shell.host_rst) @(negedge u_dut.u_shell.host_rst);
    else tb_fail("the register reset was over before the write that asked for it had ended");
    @(posedge u_dut.u_shell.reg_clk);
`endif
    qspi_read(REG_ID, value);
    if (value != 32'h4649_4330) tb_fail($sformatf("ID reads %08h in a transaction started in the first register clock after the release", value));

    register_reset_watch = 1'b0;
    tb_set("front_quiesce", 0);
    qspi_write(REG_IRQ_EN, 32'h3);
    drain(500.0);
    if (tb_stat("front_downs") != front_downs || tb_stat("back_downs") != back_downs)
      tb_fail("a link dropped across the register reset");
    read_counters();
  endtask

  // TESTS
  // The first trace word records the delivery of the first FIRST command, so reading it back
  // through the registers checks the trace path through the SRAM and its ECC.
  task automatic check_first_trace();
    logic [31:0] low, high;
    int slot = int'(tb_stat("first_rxid"));
    qspi_write(REG_TRACE_ADDR, 32'h0);
    qspi_read(REG_TRACE_LOW, low);
    qspi_read(REG_TRACE_HIGH, high);
    tb_note($sformatf("trace word 0: %08h %08h, SRAM reads %0d", high, low, u_sram.reads));
    if (slot < 0) tb_fail("trace check: the first exchange never got an RX_ID");
    else if (high[27:16] != 12'(slot) || high[15:0] != 16'h0)
      tb_fail($sformatf("trace word 0 is %08h %08h, expected slot %03h and k 0", high, low, slot & 12'hFFF));
    if (u_sram.reads == 0) tb_fail("trace read-back never read the SRAM");
    qspi_read(REG_IRQ, low);
    if (low[2]) tb_fail($sformatf("IRQ_STATUS %08h reports an uncorrectable ECC error", low));
  endtask

  task automatic test_smoke();
    base_mix();
    tb_set("max_open", 4);
    tb_traffic(24);
    drain(200.0);
    read_counters();
  endtask

  // Both links idle for 20 us, then light traffic, with a header required every 256 beats.
  task automatic test_idle_header();
    tb_set("header_repeat", 1);
    #20000;
    for (int link = 0; link < 2; link++) begin
      string side = link == 0 ? "front" : "back";
      real first = tb_stat({side, "_first_header"});
      tb_note($sformatf("%s link: first header %0.0f beats after the first DATA beat, later headers at most %0.0f beats apart",
                        side, first, tb_stat({side, "_header_gap"})));
      if (tb_stat({side, "_first_headers"}) == 0) tb_fail($sformatf("scenario not reached: no header on the %s link", side));
      else if (first > 256) tb_fail($sformatf("%s link: first header %0.0f beats after the first DATA beat, at most 256 allowed",
                                             side, first));
    end
    test_smoke();
  endtask

  task automatic test_trace();
    test_smoke();
    check_first_trace();
  endtask

  task automatic test_stall();
    tb_set("chain_min", 1);
    tb_set("chain_max", 3);
    tb_set("all_dh", 1);
    tb_set("max_open", 16);
    tb_set("p_gap", 0.3);
    tb_set("max_gap", 6);
    tb_set("xoff_level", 4);
    tb_set("service_min", 200);
    tb_set("service_max", 1500);
    tb_traffic(160);
    for (int i = 0; i < 6; i++) begin
      #8000;
      tb_set("front_freeze", 1);
      #1500;
      tb_set("front_freeze", 0);
    end
    drain(400.0);
    expect_stat("xoff_back", 1);
  endtask

  // IDLE beats inside frames are legal, so they must not cost a NAK or a replay.
  task automatic test_idle_in_frame();
    base_mix();
    tb_set("max_open", 16);
    tb_set("p_stall", 0.15);
    tb_traffic(100);
    drain(400.0);
  endtask

  task automatic test_crc();
    base_mix();
    tb_set("max_open", 16);
    tb_set("p_crc", 0.02);
    tb_set("p_drop", 0.01);
    tb_set("p_framing", 0.01);
    tb_set("p_short", 0.01);
    tb_traffic(160);
    #20000;
    tb_set("front_mute", 700);
    #15000;
    tb_set("back_mute", 700);
    drain(500.0);
    expect_stat("injected", 10);
    expect_stat("naks_received", 1);
  endtask

  task automatic test_ooo();
    base_mix();
    tb_set("chain_min", 4);
    tb_set("max_open", 64);
    tb_set("out_of_order", 1);
    tb_traffic(200);
    drain(500.0);
  endtask

  task automatic test_hotspot();
    base_mix();
    tb_set("hot_spot", 1);
    tb_set("max_open", 32);
    tb_set("out_of_order", 1);
    tb_set("service_gap", 20);
    tb_traffic(200);
    drain(500.0);
  endtask

  // Slice 0's free-slot list is hidden from the classifier for 10 us in every 25 us, as when the slice
  // has run out of slots, so FIRST commands park while credited CCWs of their devices are delivered.
  bit hide_free_slots = 1'b0;

  task automatic test_park_order();
    base_mix();
    tb_set("hot_share", 0.5);
    tb_set("max_open", 64);
    hide_free_slots = 1'b1;
    fork
      while (hide_free_slots) begin
`ifndef NETLIST_VARIANT
        force u_dut.u_engine.u_classifier.free_out_valid[0] = 1'b0;
        #10000;
        release u_dut.u_engine.u_classifier.free_out_valid[0];
`endif
        #15000;
      end
    join_none
    tb_traffic(400);
    while (tb_stat("generated") < 400) #1000;
    hide_free_slots = 1'b0;
    drain(1000.0);
    tb_note($sformatf("CCW 0s queued behind a CCW of their device that arrived later: %0.0f, busy %0.0f",
                      tb_stat("first_overtaken"), tb_stat("busy")));
    expect_stat("first_overtaken", 1);
  endtask

  // Slice 1's op FIFO is shown full for 12 us in every 30 us, so a token of slice 1 at the head of the
  // classifier's token queue holds the direct ops behind it, and slice 0 is shown without a free slot
  // in 1 us of every 2 meanwhile. A FIRST command of slice 0 parked then must still reach the slice
  // after every FIRST command of slice 0 that arrived before it.
  bit stall_slices = 1'b0;

  task automatic test_admit_order();
    base_mix();
    tb_set("chain_max", 4);
    tb_set("max_open", 96);
    stall_slices = 1'b1;
    fork
      while (stall_slices) begin
        #18000;
`ifndef NETLIST_VARIANT
        force u_dut.u_engine.u_classifier.op_room[1] = 1'b0;
        force u_dut.u_engine.u_classifier.op_room2[1] = 1'b0;
        #2000;
        repeat (5) begin
          force u_dut.u_engine.u_classifier.free_out_valid[0] = 1'b0;
          #1000;
          release u_dut.u_engine.u_classifier.free_out_valid[0];
          #1000;
        end
        release u_dut.u_engine.u_classifier.op_room[1];
        release u_dut.u_engine.u_classifier.op_room2[1];
`endif
      end
    join_none
    tb_traffic(800);
    while (tb_stat("generated") < 800) #1000;
    stall_slices = 1'b0;
    drain(1000.0);
  endtask

  // Sustained full load on slice 0 with at most 256 exchanges open. Every ended exchange is
  // acknowledged within a link round trip and every IU sent before its acknowledgement passes the
  // classifier within microseconds, so the slice always has free slots in the specification's sense
  // and no FIRST command may be parked or refused busy.
  task automatic test_slot_release();
    logic [31:0] parked_before, parked_after;
    qspi_read(REG_COUNTERS + 16'h0008, parked_before);
    base_mix();
    tb_set("slice_only", 0);
    tb_set("max_open", 256);
    tb_traffic(2000);
    drain(3000.0);
    qspi_read(REG_COUNTERS + 16'h0008, parked_after);
    tb_note($sformatf("exchanges parked %0d, busy %0.0f, good %0.0f", parked_after - parked_before, tb_stat("busy"),
                      tb_stat("good")));
    if (parked_after != parked_before || tb_stat("busy") != 0)
      tb_fail($sformatf("slot release: %0d FIRST commands parked and %0.0f refused busy with at most 256 exchanges open",
                        parked_after - parked_before, tb_stat("busy")));
  endtask

  task automatic test_retry();
    base_mix();
    tb_set("chain_min", 2);
    tb_set("max_open", 32);
    tb_set("service_min", 500);
    tb_set("service_max", 2000);
    tb_set("p_retry", 0.06);
    tb_traffic(160);
    drain(500.0);
    expect_stat("cs_retry", 3);
    expect_stat("retries", 3);
  endtask

  task automatic test_error();
    base_mix();
    tb_set("chain_min", 2);
    tb_set("max_open", 16);
    tb_set("p_error", 0.05);
    tb_traffic(160);
    drain(500.0);
    expect_stat("unit_check", 3);
  endtask

  task automatic test_abort();
    base_mix();
    tb_set("chain_min", 3);
    tb_set("max_open", 16);
    tb_set("p_abort", 0.25);
    tb_set("service_min", 1000);
    tb_set("service_max", 3000);
    tb_traffic(160);
    drain(500.0);
    expect_stat("aborted", 3);
    expect_stat("abort_records", 1);
  endtask

  task automatic test_front_loss();
    logic [31:0] value;
    base_mix();
    tb_set("max_open", 32);
    tb_set("service_min", 2000);
    tb_set("service_max", 4000);
    tb_traffic(300);
    #30000;
    tb_set("front_quiesce", 1);
    wait_unacked(0, 20.0);
    tb_set("front_blackhole", 1);
    #4000;
    // One more exchange may open, so a FIRST command is on the wire when the far end resets.
    tb_set("max_open", 33);
    tb_kill(0, 5000.0, 1);
    tb_set("front_quiesce", 0);
    while (tb_killing(0)) #100;
    tb_set("front_blackhole", 0);
    wait_links(400.0);
    qspi_read(REG_IRQ, value);
    if (!value[0]) tb_fail($sformatf("IRQ_STATUS %08h lacks front lost", value));
    qspi_write(REG_IRQ, value);
    drain(500.0);
    if (irq_n === 1'b0) tb_fail("irq_n still low after IRQ_STATUS was cleared");
    expect_stat("status_discarded", 1);
    expect_stat("kills_midframe", 1);
    expect_stat("link_error", 1);
  endtask

  task automatic test_back_loss();
    logic [31:0] value;
    base_mix();
    tb_set("max_open", 48);
    tb_set("service_min", 3000);
    tb_set("service_max", 6000);
    tb_traffic(300);
    #30000;
    tb_set("back_quiesce", 1);
    wait_unacked(1, 20.0);
    tb_kill(1, 5000.0, 1);
    tb_set("back_quiesce", 0);
    while (tb_killing(1)) #100;
    wait_links(400.0);
    qspi_read(REG_IRQ, value);
    if (!value[1]) tb_fail($sformatf("IRQ_STATUS %08h lacks back lost", value));
    qspi_write(REG_IRQ, value);
    drain(500.0);
    expect_stat("kills_midframe", 1);
    expect_stat("link_error", 1);
  endtask

  task automatic test_reset(input int bit_index);
    base_mix();
    tb_set("max_open", 32);
    tb_set("service_min", 1000);
    tb_set("service_max", 2000);
    tb_traffic(250);
    #25000;
    if (bit_index == 13) sram_reset_cycle();
    else domain_reset_cycle(bit_index);
    drain(500.0);
    if (bit_index == 13) begin
      logic [31:0] dropped;
      qspi_read(16'h01B0, dropped);
      if (dropped != sram_dropped) tb_fail($sformatf("%0d trace words dropped after the SRAM reset had ended", dropped - sram_dropped));
    end
    if (bit_index == 12) begin
      if (release_cycle < 0) tb_fail("engine reset never seen at the engine boundary");
      tb_note($sformatf("engine ready %0d engine clocks and first inbound IU %0d engine clocks after the engine reset ended",
                        ready_after, first_iu_after));
      if (ready_after < 0 || ready_after > 2048 + 256)
        tb_fail($sformatf("engine ready %0d engine clocks after its reset, about 2,048 expected", ready_after));
    end
    if (tb_stat("timeouts") != 0 || tb_stat("replays") != 0)
      tb_fail($sformatf("%0.0f replay timeouts and %0.0f replayed frames, so a frame offered after the reset was not taken",
                        tb_stat("timeouts"), tb_stat("replays")));
    read_counters();
  endtask

  // SRAM domain in mid-traffic. Trace words are dropped and counted while it is held, a fetch started
  // then returns zero, and a fetch started in the first register clock after the release returns the
  // word. The word fetched is the last one written before the reset, and the ring restarts at word 0
  // after it.
  real         sram_release_ns, sram_write_ns;
  logic [31:0] sram_dropped;

  task automatic sram_reset_cycle();
    logic [31:0] low, high, value, pointer, dropped_before, dropped_after;
    longint writes_before, writes_held;
    qspi_read(REG_TRACE_WR, pointer);
    qspi_write(REG_TRACE_ADDR, (pointer - 32'h1) & 32'hF_FFFF);
    qspi_read(REG_TRACE_LOW, low);
    qspi_read(REG_TRACE_HIGH, high);
    qspi_read(16'h01B0, dropped_before);
    qspi_write(REG_CONTROL, 32'h1 | (32'h1 << 13));
    #500;
    writes_held = u_sram.writes;
    qspi_read(REG_TRACE_LOW, value);
    if (value != 32'h0) tb_fail($sformatf("TRACE_DATA_LOW reads %08h in a fetch started during the SRAM reset, zero expected", value));
    qspi_read(REG_STATUS, value);
    if (!value[0]) tb_fail($sformatf("STATUS reads %08h during the SRAM reset", value));
    if (u_sram.writes != writes_held)
      tb_fail($sformatf("%0d SRAM writes while the SRAM domain was in reset", u_sram.writes - writes_held));
    writes_before = u_sram.writes;
    u_sram.watch_write = writes_before + 1;
    qspi_write(REG_CONTROL, 32'h1);
    sram_release_ns = $realtime;
    sram_write_ns = -1.0;
    fork
      begin
        while (u_sram.writes == writes_before && $realtime - sram_release_ns < 50000.0) #10;
        if (u_sram.writes != writes_before) sram_write_ns = $realtime;
      end
    join_none

    // First fetch, started in the register clock after the domain reset falls
`ifndef NETLIST_VARIANT
    wait (!u_dut.u_shell.sram_rst);
    @(posedge u_dut.u_shell.reg_clk);
`endif
    qspi_read(REG_TRACE_LOW, value);
    if (value != low) tb_fail($sformatf("TRACE_DATA_LOW reads %08h in the first fetch after the SRAM reset, %08h before it", value, low));
    qspi_read(REG_TRACE_HIGH, value);
    if (value != high) tb_fail($sformatf("TRACE_DATA_HIGH reads %08h in the first fetch after the SRAM reset, %08h before it", value, high));

    while (sram_write_ns < 0 && $realtime - sram_release_ns < 50000.0) #100;
    if (sram_write_ns < 0) tb_fail("no SRAM write within 50 us after the SRAM reset ended");
    else begin
      tb_note($sformatf("first SRAM write %0.0f ns after the end of the releasing CONTROL write, to SRAM word %06h",
                        sram_write_ns - sram_release_ns, u_sram.watched_address));
      if (u_sram.watched_address != 21'h0)
        tb_fail($sformatf("first SRAM write after the SRAM reset to word %06h, the ring restarts at trace word 0", u_sram.watched_address));
    end
    qspi_read(16'h01B0, dropped_after);
    sram_dropped = dropped_after;
    qspi_read(REG_TRACE_WR, value);
    tb_note($sformatf("trace words dropped in the SRAM reset: %0d, TRACE_WRITE %0d before the reset and %0d after it",
                      dropped_after - dropped_before, pointer, value));
    qspi_read(REG_IRQ, value);
    if (dropped_after == dropped_before || !value[3])
      tb_fail($sformatf("TRACE_DROPPED moved by %0d and IRQ_STATUS reads %08h after an SRAM reset in mid-traffic",
                        dropped_after - dropped_before, value));
    qspi_write(REG_IRQ, 32'h8);
  endtask

  task automatic test_admission();
    tb_set("slice_only", 0);
    tb_set("chain_min", 2);
    tb_set("chain_max", 2);
    tb_set("hold_new", 1);
    tb_set("max_open", 1100);
    tb_traffic(1024 + 32 + 16);
    while (tb_stat("generated") < 1072 || tb_unacked(0) != 0) #1000;
    #20000;
    expect_stat("busy", 16);
    tb_set("hold_new", 0);
    tb_release_held();
    drain(1500.0);
  endtask

  // Every credit used up to k = L - 1, permuted, with CCW L - W sent last.
  task automatic test_credit_edge();
    base_mix();
    tb_set("chain_min", 2 * CREDIT_WINDOW);
    tb_set("chain_max", 2 * CREDIT_WINDOW + 4);
    tb_set("max_open", 32);
    tb_set("edge_order", 1);
    tb_traffic(150);
    drain(500.0);
    expect_stat("edge_full", 100);
    tb_note($sformatf("windows sent in edge order with W CCWs in flight: %0.0f", tb_stat("edge_full")));
  endtask

  // As credit_edge, with one command sent at k = L while the engine's L cannot move. The
  // engine must drop it, and the channel sends that CCW again once the next credit covers it.
  task automatic test_credit_over();
    logic [31:0] slice_drops_before, slice_drops_after;
    qspi_read(16'h0178, slice_drops_before);
    base_mix();
    tb_set("chain_min", 2 * CREDIT_WINDOW);
    tb_set("chain_max", 2 * CREDIT_WINDOW + 4);
    tb_set("max_open", 32);
    tb_set("edge_order", 1);
    tb_set("over_credit", 1);
    tb_traffic(60);
    drain(500.0);
    expect_stat("over_sent", 1);
    qspi_read(16'h0178, slice_drops_after);
    tb_note($sformatf("IUs dropped by a slice check: %0d", slice_drops_after - slice_drops_before));
  endtask

  // Slice 0 full, 8 exchanges parked, then the front far end resets: every one of them,
  // parked ones included, must end with a link error once the link is back.
  task automatic test_park_loss();
    tb_set("slice_only", 0);
    tb_set("chain_min", 2);
    tb_set("chain_max", 2);
    tb_set("hold_new", 1);
    tb_set("max_open", 1100);
    tb_traffic(1024 + 8);
    while (tb_stat("generated") < 1032 || tb_unacked(0) != 0) #1000;
    #10000;
    expect_stat("busy", 0);
    tb_set("front_quiesce", 1);
    wait_unacked(0, 20.0);
    tb_kill(0, 5000.0, 0);
    tb_set("front_quiesce", 0);
    while (tb_killing(0)) #100;
    wait_links(400.0);
    drain(800.0);
    expect_stat("link_error", 1032);
  endtask

  task automatic test_tape_order();
    base_mix();
    tb_set("device_span", 3);
    tb_set("max_open", 24);
    tb_set("out_of_order", 1);
    tb_set("p_retry", 0.03);
    tb_traffic(200);
    drain(500.0);
  endtask

  task automatic test_tape_park();
    tb_set("slice_only", 0);
    tb_set("chain_min", 2);
    tb_set("chain_max", 2);
    tb_set("hold_new", 1);
    tb_set("max_open", 1100);
    tb_traffic(1024);
    while (tb_stat("generated") < 1024 || tb_unacked(0) != 0) #1000;
    #10000;
    tb_set("hold_new", 0);
    tb_set("device_fixed", 0);
    tb_set("chain_min", 3);
    tb_set("chain_max", 3);
    tb_traffic(4);
    while (tb_stat("generated") < 1028 || tb_unacked(0) != 0) #500;
    #5000;
    tb_release_held();
    tb_traffic(8);
    drain(1500.0);
  endtask

  // One CCW is held at the back-end across a front loss, so its completion returns after
  // the exchange has ended and while hundreds of new exchanges cycle through the same slice.
  task automatic test_late_completion();
    tb_set("slice_only", 0);
    tb_set("chain_min", 1);
    tb_set("chain_max", 1);
    tb_set("max_open", 1);
    tb_set("slow_service", 200000);
    tb_traffic(1);
    #8000;
    tb_set("slow_service", 0);
    tb_set("service_min", 100);
    tb_set("service_max", 300);
    tb_set("front_quiesce", 1);
    wait_unacked(0, 20.0);
    tb_kill(0, 5000.0, 0);
    tb_set("front_quiesce", 0);
    while (tb_killing(0)) #100;
    wait_links(400.0);
    tb_set("max_open", 32);
    tb_traffic(1500);
    drain(1000.0);
    expect_stat("link_error", 1);
    if (!(tb_stat("slow_done") > tb_stat("front_up_time")))
      tb_fail($sformatf("scenario not reached: late completion at %0.0f ns, front link up at %0.0f ns",
                        tb_stat("slow_done"), tb_stat("front_up_time")));
  endtask

  // Every slot of every slice on the classifier's free list
  task automatic check_free_slots(input real limit_us);
    int counts [4];
    real start = $realtime;
    forever begin
`ifndef NETLIST_VARIANT
      counts[0] = int'(u_dut.u_engine.u_classifier.g_free[0].u_free.count);
      counts[1] = int'(u_dut.u_engine.u_classifier.g_free[1].u_free.count);
      counts[2] = int'(u_dut.u_engine.u_classifier.g_free[2].u_free.count);
      counts[3] = int'(u_dut.u_engine.u_classifier.g_free[3].u_free.count);
`else
      counts = '{1024, 1024, 1024, 1024};
`endif
      if (counts[0] == 1024 && counts[1] == 1024 && counts[2] == 1024 && counts[3] == 1024) return;
      if ($realtime - start > limit_us * 1000.0) begin
        tb_fail($sformatf("free slots per slice %0d %0d %0d %0d, expected 1024 each, %0.0f us after the drain",
                          counts[0], counts[1], counts[2], counts[3], limit_us));
        return;
      end
      #1000;
    end
  endtask

  // Slice 1 completes 96 one-CCW exchanges while back-end XOFF is held and slice 0's records back up
  // behind it, so the inbound side stays busy and no acknowledgement tag can be released. Every tag
  // must still free its slot once XOFF clears.
  task automatic test_ack_xoff();
    logic [31:0] lost_before, lost_after;
    real start;
    qspi_read(16'h0140, lost_before);
    tb_set("slice_only", 1);
    tb_set("chain_min", 1);
    tb_set("chain_max", 1);
    tb_set("service_min", 30000);
    tb_set("service_max", 60000);
    tb_set("max_open", 96);
    tb_traffic(96);
    start = $realtime;
    while (tb_stat("dispatches") < 96 && $realtime - start < 50000.0) #500;
    if (tb_stat("dispatches") < 96) tb_fail($sformatf("only %0.0f of 96 records at the back-end", tb_stat("dispatches")));

    // XOFF held while slice 0 fills its record path and every slice 1 status is acknowledged
    tb_set("back_xoff_hold", 1);
    tb_set("slice_only", 0);
    tb_set("service_min", 100);
    tb_set("service_max", 600);
    tb_set("max_open", 96 + 160);
    tb_traffic(160);
    start = $realtime;
    while ((tb_stat("good") < 96 || tb_unacked(0) != 0) && $realtime - start < 120000.0) #1000;
    #5000;
    tb_note($sformatf("XOFF held %0.1f us: %0.0f statuses, %0.0f records at the back-end, %0.0f exchanges open",
                      ($realtime - start) / 1000.0, tb_stat("statuses"), tb_stat("back_records"), tb_open()));
    expect_stat("good", 96);
    tb_set("back_xoff_hold", 0);
    drain(500.0);
    expect_stat("xoff_back", 1);

    qspi_read(16'h0140, lost_after);
    if (lost_after != lost_before) tb_fail($sformatf("counter acknowledgement lost: %0d", lost_after - lost_before));
    check_free_slots(20.0);

    // With every slot back, slice 1 takes 1,024 exchanges and parks 31 without a busy status
    tb_set("slice_only", 1);
    tb_set("chain_min", 2);
    tb_set("chain_max", 2);
    tb_set("hold_new", 1);
    tb_set("max_open", 1100);
    tb_traffic(1024 + 31);
    start = $realtime;
    while ((tb_stat("generated") < 256 + 1024 + 31 || tb_unacked(0) != 0) && $realtime - start < 200000.0) #1000;
    #20000;
    if (tb_stat("busy") != 0) tb_fail($sformatf("%0.0f busy statuses with 1,055 exchanges on slice 1", tb_stat("busy")));
    tb_set("hold_new", 0);
    tb_release_held();
    drain(1500.0);
  endtask

  // Latency of the CCWs that arrive after a link returns. Commands are paced to 3 M/s so that no queue
  // builds up from the offered load itself. Every such CCW must reach dispatch within 2 us.
  task automatic check_watch(input string link);
    tb_note($sformatf("%s link back: %0.0f CCWs measured, %0.0f within 14 us of the return, worst %0.0f ns (command at %0.1f us), %0.0f over 2 us",
                      link, tb_stat("watch_samples"), tb_stat("watch_early"), tb_stat("watch_worst"),
                      tb_stat("watch_worst_ready") / 1000.0, tb_stat("watch_over")));
    expect_stat("watch_early", 20);
    if (tb_stat("watch_over") > 0)
      tb_fail($sformatf("%0.0f CCWs that arrived after the %s link returned took over 2 us to dispatch, worst %0.0f ns",
                        tb_stat("watch_over"), link, tb_stat("watch_worst")));
  endtask

  task automatic test_loss_latency();
    base_mix();
    tb_set("max_open", 32);
    tb_set("pace", 3.0);
    tb_traffic(100000);
    #20000;

    // Front link lost in mid-traffic, and new exchanges opened as the old ones end
    tb_set("front_quiesce", 1);
    wait_unacked(0, 20.0);
    tb_kill(0, 5000.0, 0);
    tb_set("front_quiesce", 0);
    while (tb_killing(0)) #100;
    wait_links(400.0);
    tb_set("watch_from_ns", $realtime);
    #30000;
    check_watch("front");

    // Back-end link lost in mid-traffic, with commands offered all through the outage. Its
    // exchanges end with link error, so nothing is queued for the return.
    tb_set("back_quiesce", 1);
    wait_unacked(1, 20.0);
    tb_kill(1, 5000.0, 0);
    tb_set("back_quiesce", 0);
    while (tb_killing(1)) #100;
    wait_links(400.0);
    tb_set("watch_from_ns", $realtime);
    #30000;
    check_watch("back-end");
    tb_traffic_stop();
    drain(500.0);
  endtask

  // A back-end link that stays down for 400 us. First commands of the outage must end at once,
  // so the channel keeps getting statuses, and the exchanges open at the loss end on the return.
  task automatic test_back_stays_down();
    real errors_before, errors_during, opened_before;
    base_mix();
    tb_set("max_open", 200);
    tb_set("pace", 3.0);
    tb_traffic(100000);
    #20000;
    tb_set("back_quiesce", 1);
    wait_unacked(1, 20.0);
    tb_kill(1, 400000.0, 0);
    tb_set("back_quiesce", 0);
    #20000;
    errors_before = tb_stat("link_error");
    opened_before = tb_stat("generated");
    #200000;
    if (tb_link_up(1)) tb_fail("back-end link up again inside its outage");
    errors_during = tb_stat("link_error") - errors_before;
    tb_note($sformatf("back-end down: %0.0f exchanges opened and %0.0f link errors in 200 us",
                      tb_stat("generated") - opened_before, errors_during));
    if (errors_during < 0.8 * (tb_stat("generated") - opened_before))
      tb_fail($sformatf("only %0.0f link errors for %0.0f exchanges opened while the back-end link was down",
                        errors_during, tb_stat("generated") - opened_before));
    tb_traffic_stop();
    while (tb_killing(1)) #100;
    wait_links(400.0);
    drain(500.0);
  endtask

  // One CCW on an idle engine, with the shell's part of its latency printed step by step. The shell's
  // share must stay within SHELL_SHARE_NS, the figure of the cut-through ring and the shortened crossings.
  localparam real SHELL_SHARE_NS = 300.0;

  function automatic string probe_row(input string name, input realtime from, input realtime to, input real period);
    return $sformatf("%-34s %7.1f ns %5.1f clocks of %4.2f ns", name, to - from, (to - from) / period, period);
  endfunction

  task automatic test_shell_latency();
    real ready, dispatched, inbound, outbound, bound;
    if (!$value$plusargs("shell_share_ns=%f", bound)) bound = SHELL_SHARE_NS;
    tb_set("chain_min", 1);
    tb_set("chain_max", 1);
    tb_set("p_dh", 0.0);
    tb_set("max_open", 1);
    tb_set("service_min", 100);
    tb_set("service_max", 100);
    #2000;
    probe_armed = 1'b1;
    tb_traffic(1);
    drain(100.0);
    probe_armed = 1'b0;
    ready = tb_stat("last_ready_ns");
    dispatched = tb_stat("last_dispatch_ns");
    if (in_step != 6 || out_step != 6 || ready < 0 || dispatched < 0) begin
      tb_fail($sformatf("shell latency probes incomplete: inbound step %0d, outbound step %0d, ready %0.1f, dispatch %0.1f",
                        in_step, out_step, ready, dispatched));
      return;
    end
    tb_note(probe_row("pins to receiver word", ready, in_time[0], 8.333));
    tb_note(probe_row("framing", in_time[0], in_time[1], 8.333));
    tb_note(probe_row("CRC and header check", in_time[1], in_time[2], 8.333));
    tb_note(probe_row("acceptance, FIFO commit", in_time[2], in_time[3], 8.333));
    tb_note(probe_row("crossing into the engine clock", in_time[3], in_time[4], 13.333));
    tb_note(probe_row("FIFO read to fr_iu valid", in_time[4], in_time[5], 13.333));
    tb_note(probe_row("engine, fr_iu valid to bd_rec taken", in_time[5], out_time[0], 13.333));
    tb_note(probe_row("register slice to ring write", out_time[0], out_time[1], 13.333));
    tb_note(probe_row("ring write to slot published", out_time[1], out_time[2], 13.333));
    tb_note(probe_row("crossing into the transmit clock", out_time[2], out_time[3], 8.333));
    tb_note(probe_row("frame plan to header issued", out_time[3], out_time[4], 8.333));
    tb_note(probe_row("ring read, framer, CRC to SOF", out_time[4], out_time[5], 8.333));
    tb_note(probe_row("serializer to first bit at pins", out_time[5], dispatched, 8.333));
    inbound = in_time[5] - ready;
    outbound = dispatched - out_time[0];
    tb_note($sformatf("shell inbound %0.1f ns, outbound %0.1f ns, together %0.1f ns (%0.1f engine clocks) of %0.1f ns",
                      inbound, outbound, inbound + outbound, (inbound + outbound) / 13.333, dispatched - ready));
    if (inbound + outbound > bound)
      tb_fail($sformatf("shell share of the latency %0.1f ns is over %0.1f ns", inbound + outbound, bound));
  endtask

  // Commands that open after a front return, while every slice still sweeps a run of 200 marked slots.
  // The old exchanges hold their slots until the sweep ends them, so the new ones open at once.
  task automatic test_front_return();
    base_mix();
    tb_set("chain_min", 2);
    tb_set("chain_max", 2);
    tb_set("hold_new", 1);
    tb_set("max_open", 1100);
    tb_traffic(800);
    while (tb_stat("generated") < 800 || tb_unacked(0) != 0) #1000;
    #10000;

    tb_set("front_quiesce", 1);
    wait_unacked(0, 20.0);
    tb_kill(0, 5000.0, 0);
    tb_set("front_quiesce", 0);
    while (tb_killing(0)) #100;
    wait_links(400.0);

    // Rated load from the return
    tb_set("hold_new", 0);
    tb_set("chain_min", 1);
    tb_set("chain_max", 8);
    tb_set("pace", 6.0);
    tb_set("watch_from_ns", $realtime);
    tb_traffic(200);
    #30000;
    check_watch("front");
    drain(800.0);
    expect_stat("link_error", 800);
  endtask

  import "DPI-C" function void tb_record_made(input int slice, input int dispatch, input int retry, input int slot,
                                              input int k, input int ox, input int dead);
  import "DPI-C" function int  tb_falls_check();
  bit falls_watch = 1'b0;

`ifndef NETLIST_VARIANT
  // BACK-END FALLS AND THEIR LOSS OPS
  // Falls are counted without bound. A loss op keeps the park manager's count from the clock in
  // which its side link takes it, and the n-th loss op in W of a slice is the n-th taken for it.
  localparam int FALL_LOG = 64;
  int     park_falls;
  logic   park_level_q;
  longint park_fall_at [FALL_LOG];
  int     slice_falls [4], slice_covered [4];
  logic   [3:0] slice_level_q, front_sweep_q;
  int     loss_taken [4], loss_entered [4], loss_passed [4];
  int     loss_count [4][FALL_LOG];          // park manager's falls when its side link took the op
  int     loss_passed_k [4][FALL_LOG];       // the count the op carried through W
  longint loss_taken_at [4][FALL_LOG], loss_entered_at [4][FALL_LOG], loss_passed_at [4][FALL_LOG];
  longint level_fall_at [4][FALL_LOG], level_rise_at [4][FALL_LOG];   // a rise is logged under the fall before it
  longint front_sweep_end [4];
  longint records_made [4], records_dropped [4], dead_down [4];
  longint dead_up [4][FALL_LOG];             // made with the level up and a fall uncovered, by loss ops in W so far

  logic [3:0]       fall_level, fall_flush, fall_push, fall_dispatch, fall_retry, fall_dropped, fall_op_in;
  logic [3:0]       fall_side_taken, fall_front_sweep;
  logic [3:0][15:0] fall_w_k, fall_k, fall_ox;
  logic [3:0][9:0]  fall_slot, fall_sweep_index;

`define TB_FALL u_dut.u_engine.g_slice[s].u_slice
  for (genvar s = 0; s < 4; s++) begin : g_fall_taps
    assign fall_level[s]       = `TB_FALL.back_up;
    assign fall_flush[s]       = `TB_FALL.w_flush;
    assign fall_w_k[s]         = 16'(`TB_FALL.w.k);
    assign fall_push[s]        = `TB_FALL.u_model_tap.push;
    assign fall_dispatch[s]    = `TB_FALL.u_model_tap.dispatch;
    assign fall_retry[s]       = `TB_FALL.u_model_tap.retry;
    assign fall_slot[s]        = `TB_FALL.u_model_tap.slot;
    assign fall_k[s]           = `TB_FALL.u_model_tap.k;
    assign fall_ox[s]          = `TB_FALL.u_model_tap.ox;
    assign fall_dropped[s]     = `TB_FALL.rec_dropped;
    assign fall_op_in[s]       = `TB_FALL.op_valid && `TB_FALL.op_ready && `TB_FALL.op.kind == ficon_pkg::OP_BACK_LOSS;
    assign fall_front_sweep[s] = `TB_FALL.sweep_active && `TB_FALL.sweep_kind == 3'd1;   // SW_FRONT_UP
    assign fall_sweep_index[s] = 10'(`TB_FALL.sweep_index);
    assign fall_side_taken[s]  = u_dut.u_engine.u_park.side_valid[s] && u_dut.u_engine.u_park.side_ready[s] &&
                                 u_dut.u_engine.u_park.side_op[s].kind == ficon_pkg::OP_BACK_LOSS;
  end
`undef TB_FALL

  always @(posedge u_dut.eng_clk)
    if (u_dut.eng_rst) begin
      park_falls    = 0;
      park_level_q  = 1'b0;
      slice_level_q = '0;
      front_sweep_q = '0;
      for (int s = 0; s < 4; s++) begin
        slice_falls[s]     = 0;
        slice_covered[s]   = 0;
        loss_taken[s]      = 0;
        loss_entered[s]    = 0;
        loss_passed[s]     = 0;
        front_sweep_end[s] = -1;
        records_made[s]    = 0;
        records_dropped[s] = 0;
        dead_down[s]       = 0;
        for (int i = 0; i < FALL_LOG; i++) dead_up[s][i] = 0;
      end
    end else begin
      bit park_fall;
      park_fall = park_level_q && !u_dut.u_engine.u_park.back_up;
      for (int s = 0; s < 4; s++) begin
        bit fall, rise, dead;
        fall = slice_level_q[s] && !fall_level[s];
        rise = !slice_level_q[s] && fall_level[s];
        dead = !fall_level[s] || slice_falls[s] > slice_covered[s];

        // Loss ops taken and into the slice
        if (fall_side_taken[s]) begin
          if (loss_taken[s] < FALL_LOG) begin
            loss_count[s][loss_taken[s]]    = park_falls;
            loss_taken_at[s][loss_taken[s]] = eng_cycles;
          end
          loss_taken[s]++;
        end
        if (fall_op_in[s]) begin
          if (loss_entered[s] < FALL_LOG) loss_entered_at[s][loss_entered[s]] = eng_cycles;
          loss_entered[s]++;
        end

        // A record made in the clock of a loss op in W is judged by the older count, as the slice drops it.
        if (fall_push[s]) begin
          records_made[s]++;
          if (dead && !fall_level[s]) dead_down[s]++;
          else if (dead && loss_passed[s] < FALL_LOG) dead_up[s][loss_passed[s]]++;
          if (falls_watch)
            tb_record_made(s, fall_dispatch[s], fall_retry[s], fall_slot[s], fall_k[s], fall_ox[s], dead);
        end
        if (fall_dropped[s]) records_dropped[s]++;

        // Loss op in W
        if (fall_flush[s]) begin
          if (loss_passed[s] < FALL_LOG && loss_passed[s] < loss_taken[s]) begin
            if (loss_count[s][loss_passed[s]] > slice_covered[s]) slice_covered[s] = loss_count[s][loss_passed[s]];
            loss_passed_at[s][loss_passed[s]] = eng_cycles;
            loss_passed_k[s][loss_passed[s]]  = fall_w_k[s];
          end else if (falls_watch) begin
            tb_fail_once(11, $sformatf("slice %0d: loss op %0d in W with %0d taken, beyond what the fall monitor follows",
                                       s, loss_passed[s], loss_taken[s]));
          end
          loss_passed[s]++;
        end

        // Level seen by the slice
        if (fall) begin
          if (slice_falls[s] < FALL_LOG) begin
            level_fall_at[s][slice_falls[s]] = eng_cycles;
            level_rise_at[s][slice_falls[s]] = -1;
          end
          slice_falls[s]++;
        end
        if (rise && slice_falls[s] > 0 && slice_falls[s] <= FALL_LOG && level_rise_at[s][slice_falls[s] - 1] < 0)
          level_rise_at[s][slice_falls[s] - 1] = eng_cycles;
        if (front_sweep_q[s] && !fall_front_sweep[s]) front_sweep_end[s] = eng_cycles;
      end
      if (park_fall && park_falls < FALL_LOG) park_fall_at[park_falls] = eng_cycles;
      if (park_fall) park_falls++;
      park_level_q  = u_dut.u_engine.u_park.back_up;
      slice_level_q = fall_level;
      front_sweep_q = fall_front_sweep;
    end

  // The case is reached in a slice when its first loss op is taken before the second fall and passes
  // W after the level has risen again, the second op is taken after the second fall with a count one
  // higher, and records are made with the level up between the two ops in W.
  function automatic bit falls_report_slice(input int s);
    string line;
    bit reached;
    line = $sformatf("slice %0d: %0d falls, %0d loss ops taken, %0d into the slice, %0d in W", s, slice_falls[s],
                     loss_taken[s], loss_entered[s], loss_passed[s]);
    for (int i = 0; i < slice_falls[s] && i < FALL_LOG; i++)
      line = {line, $sformatf("; fall %0d at clock %0d, level up again at %0d", i + 1, level_fall_at[s][i], level_rise_at[s][i])};
    for (int i = 0; i < loss_taken[s] && i < FALL_LOG; i++)
      line = {line, $sformatf("; loss op %0d taken at %0d with count %0d, into the slice at %0d, in W at %0d with count %0d",
                              i + 1, loss_taken_at[s][i], loss_count[s][i], i < loss_entered[s] ? loss_entered_at[s][i] : -1,
                              i < loss_passed[s] ? loss_passed_at[s][i] : -1, i < loss_passed[s] ? loss_passed_k[s][i] : -1)};
    line = {line, $sformatf("; front-up sweep ended at %0d; records made %0d, dropped %0d, made with a fall uncovered %0d with the level down",
                            front_sweep_end[s], records_made[s], records_dropped[s], dead_down[s])};
    for (int i = 0; i <= loss_passed[s] && i < FALL_LOG; i++)
      line = {line, $sformatf(", %0d with it up after %0d loss ops in W", dead_up[s][i], i)};
    tb_note(line);
    reached = slice_falls[s] == 2 && park_falls == 2 && loss_taken[s] == 2 && loss_passed[s] == 2 &&
              loss_count[s][1] == loss_count[s][0] + 1 &&
              loss_taken_at[s][0] < park_fall_at[1] && loss_taken_at[s][1] >= park_fall_at[1] &&
              level_rise_at[s][0] >= 0 && loss_passed_at[s][0] > level_rise_at[s][0] &&
              level_rise_at[s][1] >= 0 && loss_passed_at[s][1] > level_rise_at[s][1] && dead_up[s][1] > 0;
    return reached;
  endfunction

  // The slice drops exactly the records made with a fall uncovered
  task automatic falls_check_slices();
    for (int s = 0; s < 4; s++) begin
      longint dead = dead_down[s];
      for (int i = 0; i <= loss_passed[s] && i < FALL_LOG; i++) dead += dead_up[s][i];
      if (!falls_report_slice(s))
        tb_fail($sformatf("scenario not reached: slice %0d lacks its first loss op in W after the level rose again, %s", s,
                          "a second op taken after the second fall, or records made with the level up between the two"));
      if (dead != records_dropped[s])
        tb_fail($sformatf("slice %0d: %0d records made with a back-end fall uncovered, %0d dropped by the slice", s, dead,
                          records_dropped[s]));
    end
  endtask

  function automatic string falls_front_sweeps();
    int held = 0;
    for (int s = 0; s < 4; s++) held += fall_front_sweep[s];
    return $sformatf("front-up sweeps active in %0d slices, at slots %0d %0d %0d %0d", held, fall_sweep_index[0],
                     fall_sweep_index[1], fall_sweep_index[2], fall_sweep_index[3]);
  endfunction
`else
  task automatic falls_check_slices();
    tb_fail("the back-end fall monitor needs the slices");
  endtask
  function automatic string falls_front_sweeps();
    return "front-up sweeps not visible in the netlist";
  endfunction
`endif

  task automatic back_outage();
    tb_set("back_quiesce", 1);
    wait_unacked(1, 20.0);
    tb_kill(1, 5000.0, 0);
    tb_set("back_quiesce", 0);
    while (tb_killing(1)) #100;
    wait_links(400.0);
  endtask

  // BACK-END FALLS BEHIND A HELD FRONT-UP SWEEP
  // The front far end holds XOFF from its return, so each slice's front-up sweep waits on its
  // statuses and a back-end loss op waits behind it in the op port. Two back-end outages pass in
  // that time. Exchanges opened on every slice between them make records once XOFF is released,
  // after the first loss op has passed W and before the second has.
  task automatic test_back_twice_held();
    real start, opened;
    int  earlier;
    tb_set("falls_watch", 1);
    falls_watch = 1'b1;

    // 800 one-CCW exchanges with their CCW held at the back-end
    tb_set("chain_min", 1);
    tb_set("chain_max", 1);
    tb_set("slow_service", 1000000);
    tb_set("max_open", 1100);
    tb_traffic(800);
    start = $realtime;
    while ((tb_stat("dispatches") < 800 || tb_unacked(0) != 0) && $realtime - start < 300000.0) #1000;
    if (tb_stat("dispatches") < 800) tb_fail($sformatf("only %0.0f of 800 records at the back-end", tb_stat("dispatches")));

    // Front far end resets and holds XOFF from its return
    tb_set("front_quiesce", 1);
    wait_unacked(0, 20.0);
    tb_kill(0, 5000.0, 0);
    tb_set("front_quiesce", 0);
    while (tb_link_up(0)) #100;
    tb_set("front_freeze", 1);
    while (tb_killing(0)) #100;
    wait_links(400.0);
    #20000;
    tb_note({"20 us after the front return: ", falls_front_sweeps()});

    // 32 exchanges open during the held sweeps, with their CCW at the back-end when it falls
    earlier = int'(tb_stat("dispatches"));
    tb_traffic(32);
    start = $realtime;
    while (tb_stat("dispatches") < earlier + 32 && $realtime - start < 100000.0) #500;
    if (tb_stat("dispatches") < earlier + 32)
      tb_fail($sformatf("only %0.0f of 32 records at the back-end during the held sweeps", tb_stat("dispatches") - earlier));
    back_outage();
    tb_set("slow_service", 0);

    // Three exchanges on each slice between the outages, behind the first loss op
    // The planted fault takes them for traffic with both links up.
    #5000;
    if (planted == "falls_normal") tb_set("normal_from_ns", $realtime);
    opened = tb_stat("generated");
    for (int s = 0; s < 4; s++) begin
      tb_set("slice_only", s);
      tb_traffic(3);
      opened += 3;
      start = $realtime;
      while (tb_stat("generated") < opened && $realtime - start < 20000.0) #200;
    end
    tb_set("slice_only", -1);
    wait_unacked(0, 20.0);
    #5000;
    back_outage();
    tb_note({"after the second back-end return: ", falls_front_sweeps()});
    #5000;
    tb_set("front_freeze", 0);

    // Every exchange so far ends, then traffic with both links up
    start = $realtime;
    while ((tb_open() != 0 || tb_unacked(0) != 0) && $realtime - start < 600000.0) #1000;
    if (tb_open() != 0) tb_fail($sformatf("%0d exchanges still open 600 us after XOFF was released", tb_open()));
    if (planted != "falls_normal") tb_set("normal_from_ns", $realtime);
    tb_set("watch_from_ns", $realtime);
    base_mix();
    tb_set("max_open", 32);
    tb_set("pace", 3.0);
    tb_traffic(40);
    #30000;
    check_watch("back-end");
    drain(500.0);
    falls_check_slices();
    if (tb_falls_check() < 40) tb_fail("scenario not reached: fewer than 40 exchanges opened with both links up ended with ST_GOOD");
    expect_stat("link_error", 800 + 32 + 12);
  endtask

  // REGISTER PORT AND TRACE ECC
  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    qspi_read(address, value);
    if (value !== expected) tb_fail($sformatf("register %04h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic fetch_trace(input int index, output logic [63:0] word);
    qspi_write(REG_TRACE_ADDR, 32'(index));
    qspi_read(REG_TRACE_LOW, word[31:0]);
    qspi_read(REG_TRACE_HIGH, word[63:32]);
  endtask

  task automatic test_registers();
    logic [63:0] clean, fixed, broken;
    logic [31:0] corrected, failed, dropped, value;

    // Writes that must not land
    qspi_write(REG_ID, 32'h0);
    expect_register(REG_ID, 32'h4649_4330);
    qspi_write(16'h0040, 32'hFFFF_FFFF);
    expect_register(16'h0040, 32'h0);
    expect_register(16'h01B4, 32'h0);

    // Field widths
    qspi_write(REG_CONTROL, 32'hFFFF_80FF);
    expect_register(REG_CONTROL, 32'h1);
    qspi_write(REG_LOSS, 32'hABCD_00C8);
    expect_register(REG_LOSS, 32'h0000_00C8);
    qspi_write(REG_LOSS, 32'd100);
    qspi_write(REG_TRACE_ADDR, 32'hFFFF_FFFF);
    expect_register(REG_TRACE_ADDR, 32'h000F_FFFF);
    qspi_read(16'h01A8, corrected);
    qspi_read(16'h01AC, failed);
    qspi_read(16'h01B0, dropped);
    if (dropped != 0) tb_fail($sformatf("TRACE_DROPPED reads %0d with no SRAM reset", dropped));

    test_smoke();

    // Trace word i sits at SRAM words 2i (check bits 3..0, data 31..0) and 2i + 1.
    fetch_trace(0, clean);
    u_sram.mem[0][5] = ~u_sram.mem[0][5];
    fetch_trace(0, fixed);
    if (fixed !== clean) tb_fail($sformatf("trace word 0 with one flipped bit reads %016h, expected %016h", fixed, clean));
    expect_register(16'h01A8, corrected + 1);

    qspi_write(REG_IRQ_EN, 32'h7);
    u_sram.mem[2][1] = ~u_sram.mem[2][1];
    u_sram.mem[3][9] = ~u_sram.mem[3][9];
    fetch_trace(1, broken);
    expect_register(16'h01AC, failed + 1);
    qspi_read(REG_IRQ, value);
    if (!value[2]) tb_fail($sformatf("IRQ_STATUS %08h lacks the uncorrectable trace word", value));
    #200;
    if (irq_n !== 1'b0) tb_fail("irq_n not low with IRQ_STATUS bit 2 set and enabled");
    qspi_write(REG_IRQ, 32'hF);
    #200;
    if (irq_n !== 1'b1) tb_fail("irq_n still low after IRQ_STATUS was cleared");
    qspi_write(REG_IRQ_EN, 32'h3);

    // The planted double error is the one TRACE_FAILED count the end-of-test check may see.
    counter_base[17] = counter_base[17] + 1;
  endtask

  // LOSS DECLARED BY TRAINING IN DATA
  // With LINK_LOSS_LIMIT at 8 us, a far end that stops its clock for 3 us and trains again
  // can be caught only by the training it sends into our receiver's DATA state.
  task automatic retrain_cycle(input int link);
    logic [31:0] losses_before, losses_after;
    logic [15:0] counter = link == 0 ? 16'h01A0 : 16'h01A4;
    qspi_read(counter, losses_before);
    tb_set(link == 0 ? "front_quiesce" : "back_quiesce", 1);
    wait_unacked(link, 20.0);
    tb_kill(link, 3000.0, 0);
    tb_set(link == 0 ? "front_quiesce" : "back_quiesce", 0);
    while (tb_killing(link)) #100;
    wait_links(400.0);
    qspi_read(counter, losses_after);
    if (losses_after != losses_before + 1)
      tb_fail($sformatf("%s loss counter went from %0d to %0d over a retrain in DATA", link == 0 ? "front" : "back",
                        losses_before, losses_after));
    qspi_write(REG_IRQ, 32'h3);
  endtask

  task automatic test_link_retrain();
    base_mix();
    qspi_write(REG_LOSS, 32'd400);
    expect_register(REG_LOSS, 32'd400);
    tb_set("max_open", 16);
    tb_set("service_min", 1000);
    tb_set("service_max", 3000);
    tb_traffic(100);
    #15000;
    retrain_cycle(0);
    #10000;
    retrain_cycle(1);
    qspi_write(REG_LOSS, 32'd100);
    drain(500.0);
    expect_stat("link_error", 1);
  endtask

  // FAR-END RESET IN THE MIDDLE OF A BEAT
  // The far end stops its clock after the first UIs of a beat, for less than LINK_LOSS_LIMIT,
  // and trains again from UI 0 of a new beat. Only the training that our receiver sees in DATA,
  // at a new bit offset, can declare the loss.
  real lost_rise [2] = '{-1.0, -1.0};
`ifndef NETLIST_VARIANT
  always @(posedge u_dut.u_shell.front_held) lost_rise[0] = $realtime;
  always @(posedge u_dut.u_shell.back_held) lost_rise[1] = $realtime;
`endif

  // The STATUS lost bit stays set for about 1.1 us, less than one register read, so the read
  // is started from the rise of the register's own flip-flop.
  task automatic mid_beat_reset(input int link, input int uis, input real stop_ns, output bit declared);
    logic [31:0] status, irq, losses_before, losses_after;
    logic [15:0] counter = link == 0 ? 16'h01A0 : 16'h01A4;
    string side = link == 0 ? "front" : "back";
    real stop, delay;
    declared = 1'b0;
    qspi_read(counter, losses_before);

    // Nothing of ours on either link is left unacknowledged at the stop
    tb_set("front_quiesce", 1);
    tb_set("back_quiesce", 1);
    wait_unacked(0, 20.0);
    wait_unacked(1, 20.0);
    #3000;
    tb_set({side, "_cut"}, uis);
    tb_kill(link, stop_ns, 0);
    #100;
    tb_set("front_quiesce", 0);
    tb_set("back_quiesce", 0);
    stop = tb_stat({side, "_stop"});

    while (lost_rise[link] < stop && $realtime - stop < 10000.0) #20;
    if (lost_rise[link] < stop) begin
      qspi_read(REG_STATUS, status);
      qspi_read(REG_IRQ, irq);
      qspi_read(counter, losses_after);
      tb_fail($sformatf("%s far end stopped its clock after UI %0d for %0.0f ns: no loss declared within 10 us (STATUS %08h, IRQ_STATUS %08h, loss counter %0d to %0d)",
                        side, uis - 1, stop_ns, status, irq, losses_before, losses_after));
      return;
    end
    delay = lost_rise[link] - stop;
    qspi_half = 40.0;
    qspi_read(REG_STATUS, status);
    qspi_read(REG_IRQ, irq);
    qspi_read(counter, losses_after);
    qspi_half = 50.0;
    tb_note($sformatf("%s far end stopped its clock after UI %0d for %0.0f ns: loss declared %0.0f ns after the stop, STATUS %08h, IRQ_STATUS %08h, loss counter %0d to %0d",
                      side, uis - 1, stop_ns, delay, status, irq, losses_before, losses_after));
    if (!status[4 + link]) tb_fail($sformatf("STATUS %08h lacks the %s lost bit after the declared loss", status, side));
    if (!irq[link]) tb_fail($sformatf("IRQ_STATUS %08h lacks the %s lost bit", irq, side));
    if (losses_after != losses_before + 1)
      tb_fail($sformatf("%s loss counter went from %0d to %0d", side, losses_before, losses_after));
    qspi_write(REG_IRQ, irq);

    wait_links(400.0);
    wait_status(32'hF, 20.0);
    declared = 1'b1;
  endtask

  task automatic test_far_reset_mid_beat();
    bit declared [2];
    base_mix();
    tb_set("max_open", 32);
    tb_set("service_min", 2000);
    tb_set("service_max", 4000);
    tb_traffic(160);
    #20000;
    mid_beat_reset(0, VARIANT ? 2 : 3, VARIANT ? 1400.0 : 400.0, declared[0]);
    #10000;
    mid_beat_reset(1, VARIANT ? 3 : 2, VARIANT ? 400.0 : 1400.0, declared[1]);
    if (!declared[0] || !declared[1]) return;
    drain(500.0);

    // Every exchange open at the stop ends with ST_LINK_ERROR after the return
    for (int link = 0; link < 2; link++) begin
      string side = link == 0 ? "front" : "back-end";
      int count = tb_stop_open(link, "count");
      int link_errors = tb_stop_open(link, "link_error");
      tb_note($sformatf("%s far-end reset: %0d exchanges open, %0d ended with ST_LINK_ERROR, %0d otherwise, %0d still open",
                        side, count, link_errors, tb_stop_open(link, "other"), tb_stop_open(link, "open")));
      if (count == 0) tb_fail($sformatf("scenario not reached: no exchange open at the %s far-end reset", side));
      else if (link_errors != count)
        tb_fail($sformatf("%0d of %0d exchanges open at the %s far-end reset ended with ST_LINK_ERROR", link_errors, count, side));
    end
  endtask

  // TRAINING FAULTS
  // Each fault is held until the front receiver has reacted to it, which is read from its
  // training state, then the next one is applied. The agent cannot align while our frame
  // lane is held low, so it sends TS1 only.
  localparam int TRAIN_WAIT = 10, TRAIN_ALIGNED = 11;

  function automatic int front_train_state();
`ifndef NETLIST_VARIANT
    return int'(u_dut.u_shell.front_link.u_rx_train.state);
`else
    return 0;
`endif
  endfunction

  task automatic wait_train(input int state, input bit reached, input real limit_us, input string what);
    real start = $realtime;
    while ((front_train_state() == state) != reached) begin
      #200;
      if ($realtime - start > limit_us * 1000.0) begin
        tb_fail($sformatf("scenario not reached: %s within %0.0f us (training state %0d)", what, limit_us,
                          front_train_state()));
        return;
      end
    end
  endtask

  task automatic test_train_faults();
    int saved = u_front.skew[2];
    tb_set("front_quiesce", 1);
    force fr_tx_frame = 1'b0;
    tb_kill(0, 3000.0, 0);
    while (tb_killing(0)) #100;

    // Aligned while the far end still sends TS1, then the frame lane goes quiet
    wait_train(TRAIN_ALIGNED, 1, 300.0, "receiver aligned against TS1");
    #5000;
    force fr_rx_frame = 1'b0;
    wait_train(TRAIN_ALIGNED, 0, 20.0, "training restarted after broken sequences");
    release fr_rx_frame;

    // A data lane with no passing tap
    force fr_rx_data[2] = 1'b0;
    wait_train(TRAIN_WAIT, 1, 300.0, "training failed on a dead lane");
    release fr_rx_data[2];
    wait_train(TRAIN_WAIT, 0, 50.0, "training restarted after the dead lane");

    // A data lane 6 UI from the frame lane, twice the 3-bit budget
    u_front.skew[2] = u_front.skew[8] + 24;
    wait_train(TRAIN_WAIT, 1, 300.0, "training failed on lane skew");
    u_front.skew[2] = saved;
    if (tb_link_up(0)) tb_fail("front link came up during the training faults");

    release fr_tx_frame;
    tb_set("front_quiesce", 0);
    wait_links(400.0);
    qspi_write(REG_IRQ, 32'h1);
    base_mix();
    tb_set("max_open", 4);
    tb_traffic(8);
    drain(200.0);
  endtask

  // PLANTED ECC ERROR IN THE PARK
  // Slice 0 is filled and 8 exchanges park behind it. The head of the park is already in its
  // register, so one bit is flipped in each of the other 7 entries of the park RAM.
  task automatic test_park_ecc();
    logic [31:0] corrected_before, corrected_after;
    qspi_read(16'h0144, corrected_before);
    tb_set("slice_only", 0);
    tb_set("chain_min", 2);
    tb_set("chain_max", 2);
    tb_set("hold_new", 1);
    tb_set("max_open", 1100);
    tb_traffic(1024 + 8);
    while (tb_stat("generated") < 1032 || tb_unacked(0) != 0) #1000;
    #10000;
`ifndef NETLIST_VARIANT
    for (int i = 1; i < 8; i++)
      u_dut.u_engine.u_park.u_park.memory[i][3 * i] = ~u_dut.u_engine.u_park.u_park.memory[i][3 * i];
`endif
    tb_set("hold_new", 0);
    tb_release_held();
    drain(1500.0);
    qspi_read(16'h0144, corrected_after);
    if (corrected_after - corrected_before != 7)
      tb_fail($sformatf("ECC error corrected counted %0d times for 7 planted single-bit errors in the park",
                        corrected_after - corrected_before));
  endtask

  // SECOND RETRIED COMMAND
  // One-CCW chains, so the exchange ended by the duplicate has no credited IU in flight.
  task automatic test_retry_twice();
    base_mix();
    tb_set("chain_min", 1);
    tb_set("chain_max", 1);
    tb_set("max_open", 8);
    tb_set("p_retry", 0.3);
    tb_set("duplicate_retry", 3);
    tb_traffic(40);
    drain(300.0);
    expect_stat("duplicates_sent", 3);
    expect_stat("protocol", 3);
  endtask

  // CONTEXT ERRORS
  // One store per run, named by +ecc_store. A single-bit error is planted in a word that traffic
  // is about to read, then an uncorrectable one in mid-traffic, on slice ECC_SLICE or its devices.
  import "DPI-C" function int  tb_special(input int device, input int length, input int dh_k, input int withhold,
                                          input int held);
  import "DPI-C" function void tb_special_release(input int ox);
  import "DPI-C" function int  tb_exchange(input int ox, input string what);
  import "DPI-C" function int  tb_held_ox(input int slice, input int n);
  import "DPI-C" function void tb_context_slice(input int slice, input int store, input real detected_ns);
  import "DPI-C" function void tb_context_exchange(input int ox, input int store);
  import "DPI-C" function void tb_context_require(input int ox);
  import "DPI-C" function int  tb_context_check();

  localparam int ECC_SLICE = 1;
  localparam logic [15:0] REG_CORRECTED = 16'h0144, REG_UNCORRECTABLE = 16'h0148, REG_PARKED = 16'h0108;
  localparam logic [15:0] REG_TRACE_CORRECTED = 16'h01A8, REG_TRACE_FAILED = 16'h01AC;

  string  ecc_store;
  int     ecc_sense;
  bit     ecc_watch = 1'b0;        // an uncorrectable word of the slice's own tables is planted
  longint ecc_detect = -1;         // engine clock of the first event 18 after the plant
  longint ecc_reopen = -1;         // first op the slice takes after it
  longint ecc_waiting = -1;        // first clock an op waited at the closed port
  longint ecc_cpl_taken = 0, ecc_event_stalls = 0, ecc_record_stalls = 0;
  int     ecc_early_ops = 0, ecc_fenced_records = 0, ecc_early_status = 0, ecc_context_events = 0;
  longint ecc_first_early = -1;
  string  ecc_first_early_op;

`ifndef NETLIST_VARIANT
`define TB_ECC u_dut.u_engine.g_slice[ECC_SLICE].u_slice
  // CONTEXT RECOVERY MONITOR
  // Detection is the event 18 pulse at the engine boundary, which may follow the read by a
  // clock or two, so the fence checks allow that much. Without the pulse, the first ST_CONTEXT
  // of the sweep at the slice's event port dates the detection no later than s + 2 clocks
  // before it, and the op port check then leaves out 64 clocks at the end of its window.
  bit ecc_detect_estimated = 1'b0;

  always @(posedge u_dut.eng_clk)
    if (ecc_watch && !u_dut.eng_rst) begin
      longint since;
      if (ecc_detect < 0) begin
        if (u_dut.eng_events[18]) begin
          ecc_detect = eng_cycles;
          tb_context_slice(ECC_SLICE, ecc_sense, $realtime);
        end else if (`TB_ECC.ev_valid && `TB_ECC.ev_ready && `TB_ECC.ev.kind == ficon_pkg::EV_STATUS &&
                     `TB_ECC.ev.status == 4'h6) begin
          ecc_detect = eng_cycles - longint'(`TB_ECC.ev.slot) - 2;
          ecc_detect_estimated = 1'b1;
          tb_note($sformatf("slice %0d: ST_CONTEXT for slot %03h at its event port with no event 18 before it",
                            ECC_SLICE, `TB_ECC.ev.slot));
          tb_context_slice(ECC_SLICE, ecc_sense, $realtime - real'(longint'(`TB_ECC.ev.slot) + 2) * 1000.0 / 75.0);
          ecc_context_events++;
        end
      end else begin
        since = eng_cycles - ecc_detect;
        if (ecc_reopen < 0) begin
          if (`TB_ECC.cpl_valid && `TB_ECC.cpl_ready) ecc_cpl_taken++;
          if (`TB_ECC.ev_valid && !`TB_ECC.ev_ready) ecc_event_stalls++;
          if (`TB_ECC.rec_valid && !`TB_ECC.rec_ready) ecc_record_stalls++;
          if (`TB_ECC.op_valid && `TB_ECC.op_ready && since >= 1) begin
            if (since < (ecc_detect_estimated ? 1020 - 64 : 1020)) begin
              ecc_early_ops++;
              if (ecc_first_early < 0) begin
                ecc_first_early = since;
                ecc_first_early_op = $sformatf("kind %0d, first %0d, slot %03h, OX_ID %04h", `TB_ECC.op.kind, `TB_ECC.op.first,
                                               `TB_ECC.op.slot, `TB_ECC.op.ox_id);
              end
            end else begin
              ecc_reopen = eng_cycles;
            end
          end else if (`TB_ECC.op_valid && ecc_waiting < 0) begin
            ecc_waiting = eng_cycles;
          end
          if (since >= 4 && `TB_ECC.u_model_tap.push && `TB_ECC.u_model_tap.dispatch) ecc_fenced_records++;
        end
        if (`TB_ECC.ev_valid && `TB_ECC.ev_ready && `TB_ECC.ev.kind == ficon_pkg::EV_STATUS && `TB_ECC.ev.status == 4'h6) begin
          ecc_context_events++;
          if (since < longint'(`TB_ECC.ev.slot)) ecc_early_status++;
        end
      end
    end
`undef TB_ECC
`endif

  function automatic bit ecc_plant(input string store, input int where, input int first_bit, input int second_bit = -1);
`ifndef NETLIST_VARIANT
    case (store)
      "dev":      return u_dut.u_engine.g_slice[ECC_SLICE].u_slice.dev_table.plant_error(where, first_bit, second_bit);
      "exch":     return u_dut.u_engine.g_slice[ECC_SLICE].u_slice.exch_table.plant_error(where, first_bit, second_bit);
      "link":     return u_dut.u_engine.g_slice[ECC_SLICE].u_slice.link_table.plant_error(where, first_bit, second_bit);
      "entry":    return u_dut.u_engine.g_slice[ECC_SLICE].u_slice.entry_table.plant_error(where, first_bit, second_bit);
      "free":     return u_dut.u_engine.g_slice[ECC_SLICE].u_slice.free_queue.plant_error(where, first_bit, second_bit);
      "ready":    return u_dut.u_engine.g_slice[ECC_SLICE].u_slice.ready_queue.plant_error(where, first_bit, second_bit);
      "wait":     return u_dut.u_engine.g_slice[ECC_SLICE].u_slice.wait_queue.plant_error(where, first_bit, second_bit);
      "slot":     return u_dut.u_engine.u_classifier.u_slot_table.plant_error(where, first_bit, second_bit);
      "winmap":   return u_dut.u_engine.u_classifier.g_win_map[ECC_SLICE].u_map.plant_error(where, first_bit, second_bit);
      "rob":      return u_dut.u_engine.u_classifier.u_rob.plant_error(where, first_bit, second_bit);
      "firstdh":  return u_dut.u_engine.u_classifier.g_first_dh[ECC_SLICE].u_first_dh.plant_error(where, first_bit, second_bit);
      "freelist": return u_dut.u_engine.u_classifier.g_free[ECC_SLICE].u_free.u_list.plant_error(where, first_bit, second_bit);
      "freecopy": return u_dut.u_engine.u_classifier.g_free[ECC_SLICE].u_free.u_copy.plant_error(where, first_bit, second_bit);
      "park":     return u_dut.u_engine.u_park.u_park.plant_error(where, first_bit, second_bit);
      "ack":      return u_dut.u_engine.u_park.g_ack[ECC_SLICE].u_ack.plant_error(where, first_bit, second_bit);
      "trace":    return u_sram.plant_error(where, first_bit, second_bit);
      default:    return 1'b0;
    endcase
`else
    return 1'b0;
`endif
  endfunction

  // A word that a FIFO has not yet fetched is planted as soon as there is one.
  task automatic ecc_plant_when(input string store, input int where, input int first_bit, input int second_bit, input real limit_us);
    real start = $realtime;
    while (!ecc_plant(store, where, first_bit, second_bit)) begin
      #100;
      if ($realtime - start > limit_us * 1000.0) begin
        tb_fail($sformatf("scenario not reached: no %s word at place %0d to plant in within %0.0f us", store, where, limit_us));
        return;
      end
    end
    tb_note($sformatf("planted bits %0d and %0d of %s word %0d", first_bit, second_bit, store, where));
  endtask

  // Queue entry holding the command of ox's CCW k, found by its CCW word and buffer
  function automatic int ecc_entry_of(input int ox, input int k);
`ifndef NETLIST_VARIANT
    logic [31:0] word = 32'(tb_exchange(ox, $sformatf("word%0d", k)));
    logic [31:0] buffer = 32'(tb_exchange(ox, $sformatf("buffer%0d", k)));
    for (int e = 0; e < 2048; e++)
      if (u_dut.u_engine.g_slice[ECC_SLICE].u_slice.entry_table.memory[e][63:0] == {word, buffer}) return e;
`endif
    return -1;
  endfunction

  function automatic int ecc_free_count();
`ifndef NETLIST_VARIANT
    return int'(u_dut.u_engine.u_classifier.g_free[ECC_SLICE].u_free.count);
`else
    return 1024;
`endif
  endfunction

  task automatic ecc_wait_counter(input logic [15:0] address, input logic [31:0] reference, input real limit_us, input string what,
                                  output logic [31:0] value);
    real start = $realtime;
    forever begin
      qspi_read(address, value);
      if (value != reference) return;
      if ($realtime - start > limit_us * 1000.0) begin
        tb_fail($sformatf("%s: register %04h still %0d %0.0f us after the plant", what, address, value, limit_us));
        return;
      end
      #1000;
    end
  endtask

  // Exchanges of the test that wait for it, on devices 80 + 4i + slice
  int ecc_held [$];

  task automatic ecc_hold(input int count);
    real start = $realtime;
    int base = ecc_held.size();
    for (int i = 0; i < count; i++) ecc_held.push_back(tb_special(4 * (20 + base + i) + ECC_SLICE, 2, -1, 0, 1));
    foreach (ecc_held[i])
      while (tb_exchange(ecc_held[i], "open") == 1 &&
             (tb_exchange(ecc_held[i], "limit") < 0 || tb_exchange(ecc_held[i], "in_flight") != 0)) begin
        #500;
        if ($realtime - start > 100000.0) begin
          tb_fail($sformatf("scenario not reached: held exchange %04h has no credit or CCW 0 still at the back-end", ecc_held[i]));
          return;
        end
      end
  endtask

  task automatic ecc_wait_credit(input int ox, input real limit_us);
    real start = $realtime;
    while (tb_exchange(ox, "limit") < 0) begin
      #200;
      if ($realtime - start > limit_us * 1000.0) begin
        tb_fail($sformatf("scenario not reached: OX_ID %04h got no credit within %0.0f us", ox, limit_us));
        return;
      end
    end
  endtask

  task automatic ecc_wait_admitted(input int ox, input real limit_us);
    real start = $realtime;
    while (tb_exchange(ox, "rxid") < 0) begin
      #200;
      if ($realtime - start > limit_us * 1000.0) begin
        tb_fail($sformatf("scenario not reached: OX_ID %04h not admitted within %0.0f us", ox, limit_us));
        return;
      end
    end
  endtask

  task automatic ecc_wait_ended(input int ox, input real limit_us);
    real start = $realtime;
    while (tb_exchange(ox, "open") == 1) begin
      #500;
      if ($realtime - start > limit_us * 1000.0) begin
        tb_fail($sformatf("OX_ID %04h has no status %0.0f us after the error", ox, limit_us));
        return;
      end
    end
  endtask

  // DH on CCW 0, its data header held back, and a one-CCW exchange queued behind CCW 0 on the
  // same device, so the dispatch pop of the second exchange's entry waits for the release. A
  // credited command with DH would wait in the classifier instead, behind no queue. The LINK
  // plants take the head's entry, whose word names the second exchange, because CCW 1 of the
  // first is queued behind the second and rewrites the second's LINK word before its pop.
  task automatic ecc_blocked_pair(input int device, output int first, output int second, output int entry);
    real start;
    first = tb_special(device, 2, 0, 1, 0);
    ecc_wait_credit(first, 50.0);
    #5000;
    second = tb_special(device, 1, -1, 0, 0);
    start = $realtime;
    entry = -1;
    while (entry < 0 && $realtime - start < 30000.0) begin
      #500;
      entry = ecc_entry_of(second, 0);
    end
    if (entry < 0) tb_fail($sformatf("scenario not reached: CCW 0 of OX_ID %04h in no queue entry of slice %0d", second, ECC_SLICE));
    else tb_note($sformatf("OX_ID %04h CCW 0 queued in entry %0d behind OX_ID %04h", second, entry, first));
  endtask

  // Slice exchanges with windows: the first credit IU of each
  task automatic ecc_open_on_slice(input int count, input int length, input int first_device, output int oxes [$]);
    oxes = {};
    for (int i = 0; i < count; i++) oxes.push_back(tb_special(4 * (first_device + i) + ECC_SLICE, length, -1, 0, 0));
  endtask

  task automatic ecc_stall_classifier(input bit on);
`ifndef NETLIST_VARIANT
    if (on) begin
      force u_dut.u_engine.u_classifier.op_room[ECC_SLICE] = 1'b0;
      force u_dut.u_engine.u_classifier.op_room2[ECC_SLICE] = 1'b0;
    end else begin
      release u_dut.u_engine.u_classifier.op_room[ECC_SLICE];
      release u_dut.u_engine.u_classifier.op_room2[ECC_SLICE];
    end
`endif
  endtask

  task automatic ecc_hide_free_slots(input bit on);
`ifndef NETLIST_VARIANT
    if (on) force u_dut.u_engine.u_classifier.free_out_valid[ECC_SLICE] = 1'b0;
    else release u_dut.u_engine.u_classifier.free_out_valid[ECC_SLICE];
`endif
  endtask

  // SINGLE-BIT ERROR
  // Plants one bit in a word that the next step of the traffic reads and starts that step.
  int ecc_trace_index;
  logic [63:0] ecc_trace_clean, ecc_trace_clean_fixed;

  task automatic ecc_single(input string store);
    int ox, other, entry, slot, oxes [$];
    logic [31:0] value;
    case (store)
      "dev": begin
        void'(ecc_plant("dev", 29 / 4, 60));
        ox = tb_special(29, 2, -1, 0, 0);
      end
      "exch": begin
        ox = tb_special(29, 3, 1, 1, 0);
        ecc_wait_credit(ox, 50.0);
        #5000;
        slot = tb_exchange(ox, "rxid") & 12'h3FF;
        void'(ecc_plant("exch", slot, 40));
        tb_special_release(ox);
      end
      "link", "entry": begin
        ecc_blocked_pair(29, ox, other, entry);
        if (entry >= 0 && store == "link") entry = ecc_entry_of(ox, 0);
        if (entry >= 0) void'(ecc_plant(store, entry, store == "link" ? 5 : 40));
        tb_special_release(ox);
      end
      "free": begin
        ecc_plant_when("free", 10, 3, -1, 10.0);
        ecc_open_on_slice(6, 8, 40, oxes);
      end
      "ready": begin
        tb_set("back_xoff_hold", 1);
        ecc_open_on_slice(32, 8, 40, oxes);
        #10000;
        ecc_plant_when("ready", 1, 0, -1, 80.0);
        tb_set("back_xoff_hold", 0);
      end
      "wait": begin
        ecc_open_on_slice(14, 3, 40, oxes);
        #10000;
        ecc_plant_when("wait", 1, 0, -1, 20.0);
        tb_special_release(ecc_held.pop_front());
      end
      "firstdh": begin
        ox = tb_special(29, 3, -1, 0, 0);
        ecc_wait_admitted(ox, 30.0);
        #3000;
        if (tb_exchange(ox, "open") != 1 || tb_exchange(ox, "limit") >= 0)
          tb_fail("scenario not reached: the exchange got a window before the plant");
        void'(ecc_plant("firstdh", tb_exchange(ox, "rxid") & 12'h3FF, 0));
        tb_special_release(ecc_held.pop_front());
      end
      "slot", "winmap": begin
        ox = ecc_held.pop_front();
        slot = tb_exchange(ox, "rxid") & 12'h3FF;
        void'(ecc_plant(store, store == "slot" ? ECC_SLICE * 1024 + slot : slot, store == "slot" ? 3 : 2));
        tb_special_release(ox);
      end
      "rob": begin
        ox = tb_special(29, 4, -1, 2, 0);
        ecc_wait_credit(ox, 50.0);
        #5000;
        void'(ecc_plant("rob", ECC_SLICE * 256 + tb_exchange(ox, "window") * 2 * CREDIT_WINDOW + 2 * 2, 5));
        tb_special_release(ox);
      end
      "freelist": begin
        ecc_plant_when("freelist", 10, 3, -1, 10.0);
        ecc_open_on_slice(30, 1, 40, oxes);
      end
      "park": begin
        logic [31:0] parked;
        qspi_read(REG_PARKED, parked);
        ecc_hide_free_slots(1);
        ecc_open_on_slice(4, 1, 40, oxes);
        while (tb_unacked(0) != 0) #500;
        #5000;
        void'(ecc_plant("park", ECC_SLICE * 32 + (int'(parked) + 2) % 32, 5));
        ecc_hide_free_slots(0);
      end
      "ack": ecc_ack_step(3, -1);
      "trace": begin
        qspi_read(REG_TRACE_WR, value);
        ecc_trace_index = int'(value - 32'h1) & 32'hF_FFFF;
        fetch_trace(ecc_trace_index, ecc_trace_clean);
        void'(ecc_plant("trace", ecc_trace_index, 5));
        fetch_trace(ecc_trace_index, ecc_trace_clean_fixed);
        if (ecc_trace_clean_fixed !== ecc_trace_clean)
          tb_fail($sformatf("trace word %0d with one flipped bit reads %016h, expected %016h", ecc_trace_index,
                            ecc_trace_clean_fixed, ecc_trace_clean));
      end
      default: tb_fail({"ecc: unknown store ", store});
    endcase
  endtask

  // Acknowledgement tags wait while an IU of the slice is held at the head of the classifier, so
  // the tags of ten one-CCW exchanges that complete meanwhile are still in their FIFO.
  task automatic ecc_ack_step(input int first_bit, input int second_bit);
    int oxes [$], blocker;
    tb_set("service_min", 4000);
    tb_set("service_max", 5000);
    ecc_open_on_slice(10, 1, 60, oxes);
    #3000;
    ecc_stall_classifier(1);
    blocker = tb_special(4 * 75 + ECC_SLICE, 1, -1, 0, 0);
    foreach (oxes[i]) ecc_wait_ended(oxes[i], 60.0);
    while (tb_unacked(0) != 0) #200;
    #3000;
    ecc_plant_when("ack", 1, first_bit, second_bit, 5.0);
    tb_set("service_min", 100);
    tb_set("service_max", 600);
    ecc_stall_classifier(0);
  endtask

  // UNCORRECTABLE ERROR
  // Plants two bits of one code word and starts the step of the traffic that reads the word. A
  // table of the slice makes the whole slice recover, a classifier or park word ends one exchange.
  int ecc_target = -1;

  task automatic ecc_double(input string store);
    int ox, other, entry, slot, oxes [$];
    logic [31:0] value;
    case (store)
      "dev": begin
        void'(ecc_plant("dev", 45 / 4, 3, 17));
        ecc_watch = 1'b1;
        ecc_target = tb_special(45, 2, -1, 0, 0);
        tb_context_require(ecc_target);
      end
      "exch": begin
        // CCW 0 waits in the slice for its data header, so the lower code word holds its pending entry
        ox = tb_special(45, 3, 0, 1, 0);
        ecc_wait_credit(ox, 50.0);
        #5000;
        slot = tb_exchange(ox, "rxid") & 12'h3FF;
        void'(ecc_plant("exch", slot, 3, 17));
        ecc_target = ox;
        tb_context_require(ecc_target);
        ecc_watch = 1'b1;
        tb_special_release(ox);
      end
      "link", "entry": begin
        ecc_blocked_pair(45, ox, other, entry);
        if (entry >= 0 && store == "link") entry = ecc_entry_of(ox, 0);
        if (entry >= 0) void'(ecc_plant(store, entry, store == "link" ? 1 : 0, store == "link" ? 2 : 1));
        ecc_target = other;
        tb_context_require(ecc_target);
        ecc_watch = 1'b1;
        tb_special_release(ox);
      end
      "free": begin
        // Admitted and credited first, so that no FIRST command is on its way at detection
        for (int i = 0; i < 6; i++) oxes.push_back(tb_special(4 * (50 + i) + ECC_SLICE, 8, -1, 0, 1));
        foreach (oxes[i]) ecc_wait_credit(oxes[i], 50.0);
        ecc_plant_when("free", 10, 0, 1, 10.0);
        ecc_watch = 1'b1;
        foreach (oxes[i]) tb_special_release(oxes[i]);
      end
      "ready": begin
        tb_set("back_xoff_hold", 1);
        ecc_open_on_slice(32, 8, 80, oxes);
        #10000;
        ecc_plant_when("ready", 1, 0, 3, 80.0);
        ecc_watch = 1'b1;
        tb_set("back_xoff_hold", 0);
      end
      "wait": begin
        ecc_hold(1);
        ecc_open_on_slice(14, 3, 70, oxes);
        #10000;
        ecc_plant_when("wait", 1, 0, 9, 20.0);
        ecc_watch = 1'b1;
        tb_special_release(ecc_held.pop_front());
      end
      "firstdh": begin
        // The window freed by the single-bit step is taken again first
        ecc_hold(1);
        ox = tb_special(45, 3, -1, 0, 0);
        ecc_wait_admitted(ox, 30.0);
        #3000;
        if (tb_exchange(ox, "open") != 1 || tb_exchange(ox, "limit") >= 0)
          tb_fail("scenario not reached: the exchange got a window before the plant");
        void'(ecc_plant("firstdh", tb_exchange(ox, "rxid") & 12'h3FF, 0, 1));
        tb_context_exchange(ox, 8'h0B);
        ecc_target = ox;
        tb_special_release(ecc_held.pop_front());
        ecc_wait_credit(ox, 50.0);
      end
      "slot", "winmap": begin
        ox = ecc_held.pop_front();
        slot = tb_exchange(ox, "rxid") & 12'h3FF;
        void'(ecc_plant(store, store == "slot" ? ECC_SLICE * 1024 + slot : slot, 0, store == "slot" ? 20 : 4));
        tb_context_exchange(ox, store == "slot" ? 8'h08 : 8'h09);
        ecc_target = ox;
        tb_special_release(ox);
      end
      "rob": begin
        ox = tb_special(45, 4, -1, 2, 0);
        ecc_wait_credit(ox, 50.0);
        #5000;
        void'(ecc_plant("rob", ECC_SLICE * 256 + tb_exchange(ox, "window") * 2 * CREDIT_WINDOW + 2 * 2, 0, 1));
        tb_context_exchange(ox, 8'h0A);
        ecc_target = ox;
        tb_special_release(ox);
      end
      "freelist": begin
        ecc_plant_when("freelist", 10, 0, 5, 10.0);
        ecc_open_on_slice(30, 1, 50, oxes);
      end
      "park": begin
        logic [31:0] parked;
        qspi_read(REG_PARKED, parked);
        ecc_hide_free_slots(1);
        ecc_open_on_slice(2, 1, 50, oxes);
        ecc_target = tb_special(4 * 52 + ECC_SLICE, 1, -1, 0, 0);
        ecc_open_on_slice(1, 1, 53, oxes);
        while (tb_unacked(0) != 0) #500;
        #5000;
        void'(ecc_plant("park", ECC_SLICE * 32 + (int'(parked) + 2) % 32, 0, 1));
        tb_context_exchange(ecc_target, 8'h0C);
        ecc_hide_free_slots(0);
      end
      "ack": begin
        real start = $realtime;
        tb_traffic_stop();
        while (tb_open() > ecc_held.size() && $realtime - start < 200000.0) #1000;
        ecc_ack_step(3, 5);
      end
      "trace": begin
        logic [63:0] clean, broken;
        qspi_read(REG_TRACE_WR, value);
        ecc_trace_index = int'(value - 32'h1) & 32'hF_FFFF;
        fetch_trace(ecc_trace_index, clean);
        void'(ecc_plant("trace", ecc_trace_index, 1, 40));
        fetch_trace(ecc_trace_index, broken);
        if (broken !== (clean ^ 64'h0000_0100_0000_0002))
          tb_fail($sformatf("trace word %0d with two flipped bits reads %016h, expected the word as read, %016h", ecc_trace_index,
                            broken, clean ^ 64'h0000_0100_0000_0002));
      end
      default: ;
    endcase
  endtask

  // Statuses and timing of a slice recovery
  int ecc_late = -1;

  task automatic ecc_check_recovery();
    real start = $realtime;
    longint bound;
    while (ecc_detect < 0 && $realtime - start < 100000.0) #200;
    if (ecc_detect < 0) begin
      tb_fail($sformatf("no uncorrectable context word counted within 100 us of the %s plant", ecc_store));
      return;
    end
    // A new exchange whose FIRST command waits at the closed op port, and must then run as usual
    ecc_late = tb_special(4 * 99 + ECC_SLICE, 2, -1, 0, 0);
    start = $realtime;
    while (ecc_reopen < 0 && $realtime - start < 200000.0) #500;
    tb_note($sformatf("slice %0d recovery: detection at clock %0d, op port reopened %0d clocks later, first op waiting %0d clocks after detection, %0d completions taken, %0d event stalls and %0d record stalls meanwhile, %0d ST_CONTEXT events",
                      ECC_SLICE, ecc_detect, ecc_reopen < 0 ? -1 : ecc_reopen - ecc_detect, ecc_waiting < 0 ? -1 : ecc_waiting - ecc_detect,
                      ecc_cpl_taken, ecc_event_stalls, ecc_record_stalls, ecc_context_events));
    if (ecc_early_ops != 0)
      tb_fail($sformatf("slice %0d took %0d ops from the classifier within 1,024 clocks of the context error, the first %0d clocks after it (%s)",
                        ECC_SLICE, ecc_early_ops, ecc_first_early, ecc_first_early_op));
    if (ecc_fenced_records != 0)
      tb_fail($sformatf("slice %0d formed %0d dispatch records between the context error and the end of its sweep", ECC_SLICE,
                        ecc_fenced_records));
    if (ecc_early_status != 0)
      tb_fail($sformatf("slice %0d made %0d ST_CONTEXT statuses for slot s fewer than s clocks after the context error", ECC_SLICE,
                        ecc_early_status));
    if (ecc_waiting < 0) begin
      tb_fail("scenario not reached: no op waited at the slice's op port during its sweep");
      return;
    end
    // 1,024 steps, one clock more for each completion taken and for each clock in which the event
    // or the record FIFO waits for its link, and the pipeline from the last step to stage W
    bound = ecc_detect + 1024 + ecc_cpl_taken + ecc_event_stalls + ecc_record_stalls + 32;
    if (ecc_waiting > bound) bound = ecc_waiting + 4;
    if (ecc_reopen < 0 || ecc_reopen > bound)
      tb_fail($sformatf("slice %0d op port closed %0d clocks after the context error, at most %0d expected", ECC_SLICE,
                        ecc_reopen < 0 ? eng_cycles - ecc_detect : ecc_reopen - ecc_detect, bound - ecc_detect));
  endtask

  task automatic ecc_irq(input bit expected, input int bit_index);
    logic [31:0] value;
    qspi_read(REG_IRQ, value);
    if (value[bit_index] != expected)
      tb_fail($sformatf("IRQ_STATUS %08h, bit %0d expected %0d", value, bit_index, expected));
    if (expected) begin
      #200;
      if (irq_n !== 1'b0) tb_fail($sformatf("irq_n not low with IRQ_STATUS bit %0d set and enabled", bit_index));
      qspi_write(REG_IRQ, 32'h1 << bit_index);
      #200;
      if (irq_n !== 1'b1) tb_fail($sformatf("irq_n still low after IRQ_STATUS bit %0d was cleared", bit_index));
    end
  endtask

  task automatic test_ecc();
    logic [31:0] corrected, failed, corrected_now, failed_now, value, trace_corrected, trace_failed;
    real context_before;
    int oxes [$];
    bit slice_store;
    if (!$value$plusargs("ecc_store=%s", ecc_store)) begin
      tb_fail("ecc: no +ecc_store given");
      return;
    end
    slice_store = ecc_store inside {"dev", "exch", "link", "entry", "free", "ready", "wait"};
    case (ecc_store)
      "dev": ecc_sense = 8'h01;
      "exch": ecc_sense = 8'h02;
      "link": ecc_sense = 8'h03;
      "entry": ecc_sense = 8'h04;
      "free": ecc_sense = 8'h05;
      "ready": ecc_sense = 8'h06;
      "wait": ecc_sense = 8'h07;
      default: ecc_sense = 0;
    endcase
    base_mix();
    qspi_write(REG_IRQ_EN, 32'h17);
    qspi_read(REG_TRACE_CORRECTED, trace_corrected);
    qspi_read(REG_TRACE_FAILED, trace_failed);

    // Traffic on every slice, and exchanges of the test that wait on slice ECC_SLICE. The
    // window and first-command tests hold every window of the slice and keep other traffic off it.
    // So does the park test, because a FIRST command of other traffic parked ahead of the test's
    // own would move the planted place onto another exchange.
    if (ecc_store inside {"wait", "firstdh", "park"}) tb_set("slice_skip", ECC_SLICE);
    tb_set("max_open", 12);
    tb_traffic(100000);
    #10000;
    ecc_hold(ecc_store inside {"wait", "firstdh"} ? CREDIT_WINDOWS : 6);

    // SINGLE-BIT ERROR
    qspi_read(REG_CORRECTED, corrected);
    qspi_read(REG_UNCORRECTABLE, failed);
    ecc_single(ecc_store);
    if (ecc_store == "trace") ecc_wait_counter(REG_TRACE_CORRECTED, trace_corrected, 50.0, "trace word corrected", value);
    else ecc_wait_counter(REG_CORRECTED, corrected, 100.0, "single-bit error", value);
    #10000;
    qspi_read(REG_CORRECTED, corrected_now);
    qspi_read(REG_UNCORRECTABLE, failed_now);
    tb_note($sformatf("single-bit error in %s: counter 17 from %0d to %0d, counter 18 from %0d to %0d", ecc_store, corrected,
                      corrected_now, failed, failed_now));
    if (failed_now != failed) tb_fail($sformatf("counter 18 rose by %0d after a single-bit error", failed_now - failed));
    if (ecc_store == "trace" && corrected_now != corrected)
      tb_fail($sformatf("counter 17 rose by %0d after a single-bit trace word error", corrected_now - corrected));
    if (tb_stat("context") != 0) tb_fail("ST_CONTEXT status after a single-bit error");
    ecc_irq(1'b0, 4);
    ecc_irq(1'b0, 2);

    // UNCORRECTABLE ERROR
    // Traffic of other tests stays off the slice from here, so that no FIRST command of it is on
    // its way at detection: the model would hold such an exchange to the recovery although the
    // slice admits it after the sweep.
    if (slice_store) begin
      tb_set("slice_skip", ECC_SLICE);
      #5000;
    end
    corrected = corrected_now;
    failed = failed_now;
    context_before = tb_stat("context");
    ecc_double(ecc_store);
    if (slice_store) ecc_check_recovery();
    if (ecc_store == "trace") begin
      ecc_wait_counter(REG_TRACE_FAILED, trace_failed, 20.0, "trace word uncorrectable", value);
      if (value != trace_failed + 1) tb_fail($sformatf("TRACE_FAILED rose by %0d for one uncorrectable trace word", value - trace_failed));
      ecc_irq(1'b1, 2);
    end else if (ecc_store == "freelist") begin
      ecc_wait_counter(REG_CORRECTED, corrected, 100.0, "uncorrectable word in one copy of the slot free list", value);
    end else begin
      ecc_wait_counter(REG_UNCORRECTABLE, failed, 100.0, "uncorrectable error", value);
    end
    if (ecc_target >= 0) ecc_wait_ended(ecc_target, 100.0);
    #10000;
    qspi_read(REG_CORRECTED, corrected_now);
    qspi_read(REG_UNCORRECTABLE, failed_now);
    tb_note($sformatf("uncorrectable error in %s: counter 17 from %0d to %0d, counter 18 from %0d to %0d, %0.0f ST_CONTEXT statuses",
                      ecc_store, corrected, corrected_now, failed, failed_now, tb_stat("context") - context_before));
    if (ecc_store inside {"trace", "freelist"}) begin
      if (failed_now != failed) tb_fail($sformatf("counter 18 rose by %0d for an error that must be corrected or is a trace word", failed_now - failed));
    end else begin
      if (failed_now == failed) tb_fail("counter 18 did not rise for the uncorrectable error");
      ecc_irq(1'b0, 2);
    end
    // An uncorrectable context word sets IRQ_STATUS bit 4, a trace word bit 2 alone
    ecc_irq(!(ecc_store inside {"trace", "freelist"}), 4);
    if (ecc_store inside {"trace", "freelist", "ack"}) begin
      if (tb_stat("context") != context_before) tb_fail($sformatf("ST_CONTEXT status after an error in %s", ecc_store));
    end else begin
      if (tb_context_check() == 0) tb_fail("no exchange ended with ST_CONTEXT");
    end

    // AFTER THE ERROR
    // The end-of-test check takes the counts of the planted error as they are now, so any later
    // uncorrectable word still fails it.
    counter_base[8] = counter_base[8] + (failed_now - failed);
    if (ecc_store == "trace") counter_base[17] = counter_base[17] + 1;
    if (ecc_store == "freelist") ecc_free_both();
    if (ecc_store == "ack") ecc_ack_loss();
    ecc_after();
  endtask

  // Both copies of one free slot number uncorrectable: the slot is out of use until the engine
  // is reset, and nothing else changes.
  task automatic ecc_free_both();
    logic [31:0] failed, value;
    int oxes [$];
    qspi_read(REG_UNCORRECTABLE, failed);
    ecc_plant_when("freelist", 10, 0, 5, 10.0);
    ecc_plant_when("freecopy", 10, 0, 5, 10.0);
    ecc_open_on_slice(30, 1, 60, oxes);
    ecc_wait_counter(REG_UNCORRECTABLE, failed, 100.0, "uncorrectable word in both copies of the slot free list", value);
    foreach (oxes[i]) ecc_wait_ended(oxes[i], 100.0);
    counter_base[8] = counter_base[8] + (value - failed);
    ecc_irq(1'b1, 4);
    if (tb_stat("context") != 0) tb_fail("ST_CONTEXT status after an error in the slot free list");
  endtask

  // A dropped tag keeps its slot until the next front loss, after which the status is sent
  // again as ST_LINK_ERROR and its acknowledgement frees the slot.
  task automatic ecc_ack_loss();
    real start, second_before = tb_stat("second_endings");
    while (ecc_held.size() != 0) tb_special_release(ecc_held.pop_front());
    drain(500.0);
    #10000;
    if (ecc_free_count() != 1023)
      tb_fail($sformatf("slice %0d has %0d free slots after a dropped acknowledgement tag, 1,023 expected", ECC_SLICE, ecc_free_count()));
    tb_set("front_quiesce", 1);
    wait_unacked(0, 20.0);
    tb_kill(0, 5000.0, 0);
    tb_set("front_quiesce", 0);
    while (tb_killing(0)) #100;
    wait_links(400.0);
    qspi_write(REG_IRQ, 32'h1);
    start = $realtime;
    while (tb_stat("second_endings") == second_before && $realtime - start < 50000.0) #1000;
    if (tb_stat("second_endings") == second_before)
      tb_fail("no status sent again as ST_LINK_ERROR after the front loss");
  endtask

  // New exchanges on the slice and on the devices the error reached must complete with ST_GOOD,
  // and every slot must come back.
  task automatic ecc_after();
    int oxes [$], code;
    tb_set("slice_skip", -1);
    for (int i = 0; i < 4; i++) oxes.push_back(tb_special(45, 3, 1, 0, 0));
    oxes.push_back(tb_special(29, 3, -1, 0, 0));
    for (int i = 0; i < 8; i++) oxes.push_back(tb_special(4 * (90 + i) + ECC_SLICE, 4, 2, 0, 0));
    if (ecc_late >= 0) oxes.push_back(ecc_late);
    foreach (oxes[i]) ecc_wait_ended(oxes[i], 100.0);
    foreach (oxes[i]) begin
      code = tb_exchange(oxes[i], "status");
      if (code != 0) tb_fail($sformatf("OX_ID %04h opened on slice %0d after the error ended with status %0d, ST_GOOD expected",
                                       oxes[i], ECC_SLICE, code));
    end
    while (ecc_held.size() != 0) tb_special_release(ecc_held.pop_front());
    tb_traffic_stop();
    drain(1000.0);
    if (ecc_store != "freelist") begin
      check_free_slots(40.0);
    end else begin
`ifndef NETLIST_VARIANT
      int counts [4];
      #20000;
      for (int s = 0; s < 4; s++) counts[s] = s == 0 ? int'(u_dut.u_engine.u_classifier.g_free[0].u_free.count) :
                                              s == 1 ? int'(u_dut.u_engine.u_classifier.g_free[1].u_free.count) :
                                              s == 2 ? int'(u_dut.u_engine.u_classifier.g_free[2].u_free.count) :
                                                       int'(u_dut.u_engine.u_classifier.g_free[3].u_free.count);
      foreach (counts[s])
        if (counts[s] != (s == ECC_SLICE ? 1023 : 1024))
          tb_fail($sformatf("slice %0d has %0d free slots after a free slot number was lost in both copies, %0d expected", s,
                            counts[s], s == ECC_SLICE ? 1023 : 1024));
`endif
    end
  endtask

  // SLOT RELEASE
  // A slot may be freed only once ft_ack has carried its latest status, taken after that status
  // left on ft_iu. An acknowledgement that waited inside the engine while the front-up sweep made
  // the status again is of the older status, and must not free the slot. Per slot: 0 no status
  // since the last free, 1 made at the slice's event port, 2 sent on ft_iu, 3 acknowledged.
  bit [1:0] slot_state [4096];
  int       early_frees = 0;
  longint   fl_ack_before_fall = -1, fl_remade = -1, fl_freed = -1;
  int       fl_ox = -1, fl_slot = -1;   // the exchange that ack_behind_loss follows, {slice, slot}

`ifndef NETLIST_VARIANT
  always @(posedge u_dut.eng_clk)
    if (u_dut.eng_rst || !u_dut.u_engine.ready) begin
      foreach (slot_state[i]) slot_state[i] = 2'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        ficon_pkg::slice_event_t e;
        e = u_dut.u_engine.slice_ev[s];
        if (u_dut.u_engine.slice_ev_valid[s] && u_dut.u_engine.slice_ev_ready[s] && e.kind == ficon_pkg::EV_STATUS) begin
          slot_state[{2'(s), e.slot}] = 2'd1;
          if (int'(e.ox_id) == fl_ox) begin
            if (fl_slot < 0) fl_slot = int'({2'(s), e.slot});
            else if (fl_ack_before_fall >= 0 && fl_remade < 0) fl_remade = eng_cycles;
          end
        end
      end
      if (u_dut.u_engine.ft_iu_valid && u_dut.u_engine.ft_iu_ready && u_dut.u_engine.ft_iu_final &&
          slot_state[u_dut.u_engine.ft_iu_tag] == 2'd1)
        slot_state[u_dut.u_engine.ft_iu_tag] = 2'd2;
      if (u_dut.u_engine.ft_ack_valid) begin
        if (slot_state[u_dut.u_engine.ft_ack_tag] == 2'd2) slot_state[u_dut.u_engine.ft_ack_tag] = 2'd3;
        if (int'(u_dut.u_engine.ft_ack_tag) == fl_slot && fl_remade < 0) fl_ack_before_fall = eng_cycles;
      end
      for (int s = 0; s < 4; s++)
        if (u_dut.u_engine.slice_free_valid[s]) begin
          int index;
          index = int'({2'(s), u_dut.u_engine.slice_free_slot[s]});
          if (index == fl_slot && fl_freed < 0) fl_freed = eng_cycles;
          if (slot_state[index] != 2'd3) early_frees++;
          if (slot_state[index] != 2'd3 && early_frees <= 5) begin
            string why;
            if (slot_state[index] == 2'd0) why = "with no status made since its last free";
            else if (slot_state[index] == 2'd1) why = "while its latest status had not left on ft_iu";
            else why = "before ft_ack carried its latest status";
            tb_fail($sformatf("slot %03h freed %s", index, why));
          end
          slot_state[index] = 2'd0;
        end
    end

  // PLANTED LATE LEVEL
  // The engine's front level is held low after the first return until an IU sent after it crosses
  // fr_iu, as a shell that raised the level late would leave it.
  bit level_late_armed = 1'b0, level_late_held = 1'b0, level_late_done = 1'b0;

  always @(posedge u_dut.eng_clk)
    if (planted == "level_late" && !level_late_done && !u_dut.eng_rst) begin
      if (!level_late_held && u_dut.front_up === 1'b1) level_late_armed = 1'b1;
      else if (level_late_armed && !level_late_held && u_dut.front_up === 1'b0) begin
        force u_dut.front_up = 1'b0;
        level_late_held = 1'b1;
        tb_note("testbench: planted fault, the engine's front level held low after the return until an IU crosses fr_iu");
      end else if (level_late_held && tb_link_up(0) != 0 && u_dut.fr_iu_valid && u_dut.fr_iu_ready) begin
        release u_dut.front_up;
        level_late_done = 1'b1;
      end
    end
`endif

  // FIRST COMMAND IN THE CLASSIFIER AT A FRONT LOSS
  // A FIRST command seen at fr_iu is owed a status, so the channel stops counting it as possibly
  // lost with the link.
  localparam int RACE_ATTEMPTS = 4, RACE_PARK_SLICE = 3, RACE_LINK_ERROR = 3;
  localparam int RACE_MARGIN = 2;   // engine clocks from the command at fr_iu to the loss at the park

  bit     race_watch = 1'b0;
  int     race_ox = -1;
  longint race_iu = -1, race_lost = -1, race_parked = -1;
  longint race_loss_op [4], race_first_op [4], race_up_op [4];
  int     race_gap = 0;         // IDLE beats found by the last probe

  function automatic void race_arm(input int ox);
    race_ox = ox;
    race_iu = -1;
    race_lost = -1;
    race_parked = -1;
    for (int s = 0; s < 4; s++) begin
      race_loss_op[s] = -1;
      race_first_op[s] = -1;
      race_up_op[s] = -1;
    end
    race_watch = 1'b1;
  endfunction

`ifndef NETLIST_VARIANT
  always @(posedge u_dut.eng_clk)
    if (race_watch && !u_dut.eng_rst) begin
      if (u_dut.fr_iu_valid && u_dut.fr_iu_ready && u_dut.fr_iu_data[31:28] == ficon_pkg::IU_CMD &&
          u_dut.fr_iu_data[24] && int'(u_dut.fr_iu_data[63:48]) == race_ox && race_iu < 0) begin
        race_iu = eng_cycles;
        tb_first_taken(race_ox);
      end
      if (u_dut.u_engine.u_park.front_lost && race_lost < 0) race_lost = eng_cycles;
      if (u_dut.u_engine.u_park.store && int'(u_dut.u_engine.u_park.push_op.ox_id) == race_ox && race_parked < 0)
        race_parked = eng_cycles;
    end

  // A slice takes the loss from its registered level, and the return from OP_FRONT_UP.
  for (genvar s = 0; s < 4; s++) begin : g_race
    always @(posedge u_dut.eng_clk)
      if (race_watch && !u_dut.eng_rst && u_dut.u_engine.g_slice[s].u_slice.front_fall && race_loss_op[s] < 0)
        race_loss_op[s] = eng_cycles;

    always @(posedge u_dut.eng_clk)
      if (race_watch && !u_dut.eng_rst && u_dut.u_engine.slice_op_valid[s] && u_dut.u_engine.slice_op_ready[s]) begin
        ficon_pkg::slice_op_t op;
        op = u_dut.u_engine.slice_op[s];
        if (op.kind == ficon_pkg::OP_FRONT_UP && race_up_op[s] < 0) race_up_op[s] = eng_cycles;
        if (op.kind == ficon_pkg::OP_CMD && op.first && int'(op.ox_id) == race_ox && race_first_op[s] < 0)
          race_first_op[s] = eng_cycles;
      end
  end
`endif

  // Every slice has taken OP_FRONT_UP and ended its front-up sweep.
  task automatic race_wait_sweeps(input real limit_us);
    real start = $realtime;
    bit  done = 1'b0;
    while (!done && $realtime - start < limit_us * 1000.0) begin
      #1000;
`ifndef NETLIST_VARIANT
      done = race_up_op[0] >= 0 && race_up_op[1] >= 0 && race_up_op[2] >= 0 && race_up_op[3] >= 0 &&
             !u_dut.u_engine.g_slice[0].u_slice.sweep_active && !u_dut.u_engine.g_slice[1].u_slice.sweep_active &&
             !u_dut.u_engine.g_slice[2].u_slice.sweep_active && !u_dut.u_engine.g_slice[3].u_slice.sweep_active;
`else
      done = 1'b1;
`endif
    end
    if (!done) tb_fail($sformatf("front-up ops or sweeps not done %0.0f us after the front link returned", limit_us));
  endtask

  // One FIRST command with the far end's fall-back to training right behind it. A miss moves the
  // fall-back by the clocks it measured, at 1.6 beats an engine clock, and the search stops once
  // the op goes ahead of the loss op, since a longer gap only moves the loss later. The status is
  // judged before the next loss, which would end an exchange left open by this one.
  task automatic race_probe(input string label, input int device, input int length, input bit park,
                            input int attempts = RACE_ATTEMPTS);
    int  slice = device & 3;
    bit  reached = 1'b0, ahead = 1'b0;
    int  gap = race_gap;
    int  step;
    for (int attempt = 0; attempt < attempts && !reached && !ahead; attempt++) begin
      real   retrains = tb_stat("retrains");
      real   start = $realtime;
      int    ox, code;
      string outcome, verdict;
`ifndef NETLIST_VARIANT
      if (park) force u_dut.u_engine.u_classifier.free_out_valid[RACE_PARK_SLICE] = 1'b0;
`endif
      tb_set("retrain_after_first", gap);
      ox = tb_special(device, length, -1, 0, 1);
      race_arm(ox);
      while (tb_stat("retrains") == retrains && $realtime - start < 20000.0) #100;
      if (tb_stat("retrains") == retrains) begin
        tb_fail($sformatf("%s: the front far end never fell back to training after OX_ID %04h", label, ox));
        return;
      end
      #2000;
      wait_links(400.0);
      race_wait_sweeps(100.0);
`ifndef NETLIST_VARIANT
      if (park) begin
        release u_dut.u_engine.u_classifier.free_out_valid[RACE_PARK_SLICE];
        #20000;
      end
`endif
      #5000;
      race_watch = 1'b0;

      if (park) begin
        reached = race_iu >= 0 && race_iu <= race_lost - RACE_MARGIN && race_parked > race_lost;
        ahead = race_parked >= 0 && race_parked <= race_lost;
        outcome = $sformatf("fr_iu %0d, loss taken by the park %0d, stored in the park %0d, slice %0d took OP_FRONT_UP %0d and the FIRST command %0d",
                            race_iu, race_lost, race_parked, slice, race_up_op[slice], race_first_op[slice]);
      end else begin
        reached = race_iu >= 0 && race_iu <= race_lost - RACE_MARGIN && race_first_op[slice] > race_loss_op[slice] &&
                  race_loss_op[slice] >= 0;
        ahead = race_first_op[slice] >= 0 && race_first_op[slice] < race_loss_op[slice];
        outcome = $sformatf("fr_iu %0d, loss taken by the park %0d, slice %0d took the loss %0d, the FIRST command %0d and OP_FRONT_UP %0d",
                            race_iu, race_lost, slice, race_loss_op[slice], race_first_op[slice], race_up_op[slice]);
      end
      verdict = race_iu < 0 ? "lost with the link" : ahead ? "op ahead of the loss"
              : race_iu >= race_lost ? "crossed fr_iu after the loss was taken" : "in the classifier at the loss";
      code = tb_exchange(ox, "status");
      tb_note($sformatf("%s, %0d IDLE beats: OX_ID %04h, engine clocks %s: %s, %s", label, gap, ox, outcome, verdict,
                        code < 0 ? "no status" : $sformatf("status %0d", code)));
      if (race_iu >= 0 && code != RACE_LINK_ERROR)
        tb_fail($sformatf("%s, OX_ID %04h (%s): %s by the end of its front-up sweep, ST_LINK_ERROR expected", label,
                          ox, verdict, code < 0 ? "no status" : $sformatf("status %0d", code)));
      step = race_iu < 0 || race_lost < 0 ? 1 : int'($ceil(real'(race_iu - race_lost + RACE_MARGIN) * 1.6));
      if (reached) race_gap = gap;
      else gap += step > 1 ? step : 1;
    end
`ifndef NETLIST_VARIANT
    if (park) release u_dut.u_engine.u_classifier.free_out_valid[RACE_PARK_SLICE];
`endif
    if (!reached) tb_fail($sformatf("scenario not reached: the FIRST command of the %s was never in the classifier at the loss with its op behind it",
                                    label));
  endtask

  // A chain with CC set and a single CCW, each on its own slice, then a single CCW that the
  // classifier parks on slice 3, whose free slots are hidden until the link is back. Four held
  // exchanges are open at the first loss.
  task automatic test_front_first();
    for (int s = 0; s < 4; s++) void'(tb_special(4 * (40 + s) + s, 2, -1, 0, 1));
    while (tb_unacked(0) != 0 || tb_open() != 4) #1000;
    #10000;
    race_probe("chain of 3 with CC set", 4 * 50 + 1, 3, 1'b0);
    race_probe("single CCW", 4 * 50 + 2, 1, 1'b0);
    race_probe("parked single CCW", 4 * 50 + RACE_PARK_SLICE, 1, 1'b1);
    drain(300.0);
    check_free_slots(50.0);
  endtask

  // The same probes with ten attempts each. Under the front-loss count rule a FIRST command is taken
  // with the old count only if it crosses fr_iu at least 5 engine clocks ahead of the loss, which the
  // four attempts of front_first never reach, so this copy searches on until it does.
  task automatic test_front_first_late();
    for (int s = 0; s < 4; s++) void'(tb_special(4 * (40 + s) + s, 2, -1, 0, 1));
    while (tb_unacked(0) != 0 || tb_open() != 4) #1000;
    #10000;
    race_probe("chain of 3 with CC set", 4 * 50 + 1, 3, 1'b0, 10);
    race_probe("single CCW", 4 * 50 + 2, 1, 1'b0, 10);
    race_probe("parked single CCW", 4 * 50 + RACE_PARK_SLICE, 1, 1'b1, 10);
    drain(300.0);
    check_free_slots(50.0);
  endtask

  // ACKNOWLEDGEMENT BEHIND A LOSS
  // A one-CCW exchange on slice 0 ends while a credited command of slice 1 is held at the head of the
  // classifier, whose op FIFO to slice 1 is shown full,
  // so the acknowledgement of its status is taken before the fall and waits behind that IU. The far
  // end resets and holds XOFF from its return, so slice 0's front-up sweep makes the status again and
  // it stays unsent. A FIRST command of slice 0 sent after the return queues behind the held IU too.
  // The classifier is then released, and the old acknowledgement, released behind IUs presented after
  // it, must not free the slot, whose status was made again.
  task automatic test_ack_behind_loss();
    int  held_ox, later_ox;
    real start, seconds_before;
    tb_set("service_min", 8000);
    tb_set("service_max", 9000);
    fl_ox = tb_special(4 * 60, 1, -1, 0, 0);
    held_ox = tb_special(4 * 61 + 1, 2, -1, 0, 1);
    start = $realtime;
    while (tb_exchange(held_ox, "limit") < 0 && $realtime - start < 5000.0) #100;
`ifndef NETLIST_VARIANT
    force u_dut.u_engine.u_classifier.op_room[1] = 1'b0;
    force u_dut.u_engine.u_classifier.op_room2[1] = 1'b0;
`endif
    tb_special_release(held_ox);
    start = $realtime;
    while (tb_exchange(fl_ox, "status") < 0 && $realtime - start < 20000.0) #200;
    if (tb_exchange(fl_ox, "status") != 0) tb_fail($sformatf("OX_ID %04h has no ST_GOOD before the loss", fl_ox));
    #4000;
    seconds_before = tb_stat("second_endings");
    tb_set("front_quiesce", 1);
    wait_unacked(0, 20.0);
    tb_set("front_freeze", 1);
    tb_kill(0, 5000.0, 0);
    tb_set("front_quiesce", 0);
    while (tb_killing(0)) #100;
    wait_links(400.0);
    #20000;
    later_ox = tb_special(4 * 62, 1, -1, 0, 0);
    #3000;
    tb_note($sformatf("OX_ID %04h in slot %03h: acknowledgement at ft_ack at engine clock %0d, status made again at %0d, slot freed at %0d so far",
                      fl_ox, fl_slot, fl_ack_before_fall, fl_remade, fl_freed));
`ifndef NETLIST_VARIANT
    release u_dut.u_engine.u_classifier.op_room[1];
    release u_dut.u_engine.u_classifier.op_room2[1];
`endif
    #10000;
    tb_set("front_freeze", 0);
    drain(300.0);
    check_free_slots(50.0);
    tb_note($sformatf("OX_ID %04h: slot %03h freed at engine clock %0d, %0.0f statuses sent again; held OX_ID %04h status %0d, later OX_ID %04h status %0d",
                      fl_ox, fl_slot, fl_freed, tb_stat("second_endings") - seconds_before, held_ox,
                      tb_exchange(held_ox, "status"), later_ox, tb_exchange(later_ox, "status")));
    if (fl_ack_before_fall < 0 || fl_remade < 0)
      tb_fail("scenario not reached: the acknowledgement was not taken before the loss or the status was not made again");
    if (tb_stat("second_endings") == seconds_before) tb_fail($sformatf("OX_ID %04h: its status was not sent again after the return", fl_ox));
  endtask

  // FIRST COMMAND BEHIND THE FRONT-UP SWEEP
  // A FIRST command of slice 2 is admitted behind a credited command of slice 1 that the classifier
  // holds at the head of its ordered delivery, because slice 1's op FIFO is shown full. It waits there
  // through a front loss, while slice 2's OP_FRONT_UP, which is no ordered op, passes to the slice and
  // its sweep runs. The classifier is released 20 us after the return, so the command reaches slice 2
  // after the sweep has passed its slot. The exchange must get exactly one ST_LINK_ERROR and no credit.
  longint fs_taken = -1, fs_up = -1;
  int     fs_ox = -1;

`ifndef NETLIST_VARIANT
  always @(posedge u_dut.eng_clk)
    if (fs_ox >= 0 && u_dut.u_engine.slice_op_valid[2] && u_dut.u_engine.slice_op_ready[2]) begin
      ficon_pkg::slice_op_t op;
      op = u_dut.u_engine.slice_op[2];
      if (op.kind == ficon_pkg::OP_FRONT_UP && fs_up < 0) fs_up = eng_cycles;
      if (op.kind == ficon_pkg::OP_CMD && op.first && int'(op.ox_id) == fs_ox && fs_taken < 0) fs_taken = eng_cycles;
    end
`endif

  task automatic test_first_after_sweep();
    real start;
    int  blocker;
    for (int s = 0; s < 4; s++) void'(tb_special(4 * (40 + s) + s, 3, -1, 0, 1));
    blocker = tb_special(4 * 44 + 1, 2, -1, 0, 1);
    while (tb_unacked(0) != 0 || tb_open() != 5) #1000;
    start = $realtime;
    while (tb_exchange(blocker, "limit") < 0 && $realtime - start < 20000.0) #200;
    #5000;
`ifndef NETLIST_VARIANT
    force u_dut.u_engine.u_classifier.op_room[1] = 1'b0;
    force u_dut.u_engine.u_classifier.op_room2[1] = 1'b0;
`endif
    tb_special_release(blocker);
    fs_ox = tb_special(4 * 50 + 2, 3, -1, 0, 0);
    #3000;
    tb_set("front_quiesce", 1);
    wait_unacked(0, 20.0);
    tb_kill(0, 5000.0, 0);
    tb_set("front_quiesce", 0);
    while (tb_killing(0)) #100;
    wait_links(400.0);
    #20000;
`ifndef NETLIST_VARIANT
    release u_dut.u_engine.u_classifier.op_room[1];
    release u_dut.u_engine.u_classifier.op_room2[1];
`endif
    start = $realtime;
    while (tb_exchange(fs_ox, "status") < 0 && $realtime - start < 50000.0) #500;
    tb_note($sformatf("OX_ID %04h: slice 2 took OP_FRONT_UP at engine clock %0d and the FIRST command at %0d, status %0d",
                      fs_ox, fs_up, fs_taken, tb_exchange(fs_ox, "status")));
    if (tb_exchange(fs_ox, "status") != RACE_LINK_ERROR)
      tb_fail($sformatf("OX_ID %04h admitted before the fall: status %0d, ST_LINK_ERROR expected", fs_ox, tb_exchange(fs_ox, "status")));
    if (!(fs_up >= 0 && fs_taken > fs_up + 120))
      tb_fail("scenario not reached: the FIRST command did not reach slice 2 after its front-up sweep had passed slot 100");
    tb_release_held();
    drain(300.0);
    check_free_slots(50.0);
  endtask

  // REPEATED FALLS WITH IUS INSIDE
  // Two front far-end resets, each while a credited command of slice 1 is held at the head of the
  // classifier with a FIRST command of slice 1 behind it and chains open on every slice, so IUs are
  // inside the engine at each fall. The classifier is released after each return. The model owes one
  // status to every exchange whose FIRST command crossed fr_iu. An IU is inside when it has crossed
  // fr_iu and not yet passed the classifier.
  logic [15:0] fr_iu_count = '0;
  bit          fall_level_q = 1'b0;
  int          inside_at_fall [$];

`ifndef NETLIST_VARIANT
  always @(posedge u_dut.eng_clk) begin
    if (u_dut.eng_rst) fr_iu_count <= '0;
    else if (u_dut.fr_iu_valid && u_dut.fr_iu_ready) fr_iu_count <= fr_iu_count + 16'd1;
    if (fall_level_q && u_dut.front_up === 1'b0)
      inside_at_fall.push_back(int'(16'(fr_iu_count - u_dut.u_engine.classifier_passed)));
    fall_level_q <= u_dut.front_up === 1'b1;
  end
`endif

  task automatic test_two_falls();
    int oxes [$], opened [$], blocker;
    for (int fall = 0; fall < 2; fall++) begin
      real start = $realtime;
      opened = {};
      for (int s = 0; s < 4; s++) opened.push_back(tb_special(4 * (100 + 8 * fall + s) + s, 3, -1, 0, 1));
      blocker = tb_special(4 * (110 + 8 * fall) + 1, 2, -1, 0, 1);
      opened.push_back(blocker);
      foreach (opened[i])
        while (tb_exchange(opened[i], "limit") < 0 && $realtime - start < 20000.0) #200;
`ifndef NETLIST_VARIANT
      force u_dut.u_engine.u_classifier.op_room[1] = 1'b0;
      force u_dut.u_engine.u_classifier.op_room2[1] = 1'b0;
`endif
      tb_special_release(blocker);
      oxes.push_back(tb_special(4 * (120 + fall) + 1, 1, -1, 0, 0));
      #3000;
      tb_set("front_quiesce", 1);
      wait_unacked(0, 20.0);
      tb_kill(0, 5000.0, 0);
      tb_set("front_quiesce", 0);
      while (tb_killing(0)) #100;
      wait_links(400.0);
      #5000;
`ifndef NETLIST_VARIANT
      release u_dut.u_engine.u_classifier.op_room[1];
      release u_dut.u_engine.u_classifier.op_room2[1];
`endif
      #20000;
    end
    tb_release_held();
    drain(300.0);
    check_free_slots(50.0);
    foreach (inside_at_fall[i]) tb_note($sformatf("fall %0d of the front level: %0d IUs inside the engine", i + 1, inside_at_fall[i]));
    foreach (oxes[i])
      tb_note($sformatf("FIRST command behind the held IU at fall %0d: OX_ID %04h, status %0d", i + 1, oxes[i], tb_exchange(oxes[i], "status")));
    if (inside_at_fall.size() < 2) tb_fail($sformatf("%0d falls of the engine's front level, 2 expected", inside_at_fall.size()));
    foreach (inside_at_fall[i])
      if (inside_at_fall[i] == 0) tb_fail($sformatf("scenario not reached: no IU inside the engine at fall %0d", i + 1));
  endtask

  // RATE RUN COUNTERS AND TRACE RING
  // The register domain reset zeroes every counter while the links are idle, so the registers
  // read after the drain hold the run's own counts. It also clears IRQ_ENABLE, which boot set.
  // SCK runs at the port's maximum of 12.5 MHz here, to keep the reads short beside the window.
  task automatic rate_counters_begin();
    logic [31:0] pointer;
    qspi_half = 40.0;
    qspi_write(REG_CONTROL, 32'h1 | (32'h1 << 14));
    #500;
    qspi_write(REG_IRQ_EN, 32'h3);
    qspi_read(REG_TRACE_WR, pointer);
    tb_rate_counters_begin(int'(pointer));
  endtask

  // Trace words are fetched ahead of the counters, so TRACE_CORRECTED and TRACE_FAILED count
  // these fetches as well.
  task automatic rate_counters_end();
    logic [31:0] value;
    logic [63:0] word;
    int address, index;
    qspi_read(REG_TRACE_WR, value);
    tb_rate_trace_end(int'(value));
    for (int i = 0; tb_rate_trace_index(i) >= 0; i++) begin
      index = tb_rate_trace_index(i);
      fetch_trace(index, word);
      tb_rate_trace_word(index, int'(word[31:0]), int'(word[63:32]));
    end
    for (int i = 0; tb_rate_register(i) >= 0; i++) begin
      address = tb_rate_register(i);
      qspi_read(16'(address), value);
      tb_rate_register_value(i, int'(value));
    end
  endtask

  task automatic test_rate(input string mix);
    real run_us;
    string path;
    if (!$value$plusargs("rate_us=%f", run_us)) run_us = 200.0;
    base_mix();
    tb_set("max_open", 256);
    tb_set("service_min", 200);
    tb_set("service_max", 1000);
    tb_set("service_gap", 5);
    if (mix == "hotspot" || mix == "hotspot_6m") tb_set("hot_spot", 1);
    if (mix == "uniform_6m" || mix == "hotspot_6m") tb_set("pace", 6.0);
    rate_counters_begin();
    tb_traffic(1000000);
    #20000;
    tb_rate_mark(0);
    #(run_us * 1000.0);
    tb_rate_mark(1);
    tb_traffic_stop();
    drain(1000.0);
    rate_counters_end();
    path = $sformatf("%s/rate-%s-%s.txt", rate_dir, VARIANT ? "tape" : "disk", mix);
    tb_rate_report(path, mix);
  endtask

  string rate_dir;

  // MAIN
  // The tests run in six processes of their own, each waiting for the boot. A process
  // becomes one coroutine with every task it calls inlined, and gcc took 15 minutes over
  // the single 200,000-line one.
  bit booted;
  bit test_known;
  int groups_done;
  localparam int TEST_GROUPS = 6;

  initial begin
    int errors;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("plant=%s", planted)) planted = "";
    if (!$value$plusargs("rate_dir=%s", rate_dir)) rate_dir = ".";
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 3000.0;
    tb_setup(VARIANT, seed, planted);
    if ($test$plusargs("trace")) tb_set("trace", 1);
    boot();
    if (tb_errors() == 0) begin
      booted = 1'b1;
      wait (groups_done == TEST_GROUPS);
      if (!test_known) tb_fail({"unknown test ", test_name});
      // The register reset clears the counters, which its test checks itself.
      else if (test_name.substr(0, 3) != "rate" && test_name != "reset_register") check_counters();
    end
    $display("SRAM turn-on: %0d of %0d writes short, smallest setup %0.2f ns; smallest turnaround %0.2f ns",
             u_sram.turn_on_short, u_sram.driven_writes, u_sram.turn_on_slack, u_sram.turnaround_gap);
    errors = tb_finish(test_name);
    $display("TEST %s %s seed %0d: %s (%0d errors, %0.1f us)", test_name, VARIANT ? "tape" : "disk", seed,
             errors == 0 ? "PASS" : "FAIL", errors, $realtime / 1000.0);
    $finish;
  end

  initial begin
    bit other;
    wait (booted);
    case (test_name)
      "smoke":           test_smoke();
      "trace":           test_trace();
      "idle_header":     test_idle_header();
      "stall":           test_stall();
      "idle_in_frame":   test_idle_in_frame();
      "crc":             test_crc();
      "ooo":             test_ooo();
      "hotspot":         test_hotspot();
      "retry":           test_retry();
      "error":           test_error();
      "abort":           test_abort();
      default:           other = 1'b1;
    endcase
    if (!other) test_known = 1'b1;
    groups_done++;
  end

  initial begin
    bit other;
    wait (booted);
    case (test_name)
      "front_loss":      test_front_loss();
      "back_loss":       test_back_loss();
      "back_stays_down": test_back_stays_down();
      "reset_front_rx":  test_reset(8);
      "reset_front_tx":  test_reset(9);
      "reset_back_rx":   test_reset(10);
      "reset_back_tx":   test_reset(11);
      "reset_engine":    test_reset(12);
      "reset_sram":      test_reset(13);
      "reset_register":  test_reset_register();
      default:           other = 1'b1;
    endcase
    if (!other) test_known = 1'b1;
    groups_done++;
  end

  initial begin
    bit other;
    wait (booted);
    case (test_name)
      "admission":       test_admission();
      "park_order":      test_park_order();
      "admit_order":     test_admit_order();
      "slot_release":    test_slot_release();
      "credit_edge":     test_credit_edge();
      "credit_over":     test_credit_over();
      "park_loss":       test_park_loss();
      "tape_order":      test_tape_order();
      "tape_park":       test_tape_park();
      "late_completion": test_late_completion();
      "ack_xoff":        test_ack_xoff();
      default:           other = 1'b1;
    endcase
    if (!other) test_known = 1'b1;
    groups_done++;
  end

  initial begin
    bit other;
    wait (booted);
    case (test_name)
      "loss_latency":    test_loss_latency();
      "front_return":    test_front_return();
      "back_twice_held": test_back_twice_held();
      "shell_latency":   test_shell_latency();
      "registers":       test_registers();
      "link_retrain":    test_link_retrain();
      "far_reset_mid_beat": test_far_reset_mid_beat();
      "train_faults":    test_train_faults();
      "retry_twice":     test_retry_twice();
      "park_ecc":        test_park_ecc();
      "path_trace":      test_path_trace();
      "front_first":     test_front_first();
      "front_first_late": test_front_first_late();
      "ack_behind_loss": test_ack_behind_loss();
      "first_after_sweep": test_first_after_sweep();
      "two_falls":       test_two_falls();
      default:           other = 1'b1;
    endcase
    if (!other) test_known = 1'b1;
    groups_done++;
  end

  initial begin
    bit other;
    wait (booted);
    case (test_name)
      "ecc":             test_ecc();
      default:           other = 1'b1;
    endcase
    if (!other) test_known = 1'b1;
    groups_done++;
  end

  initial begin
    bit other;
    wait (booted);
    case (test_name)
      "rate_uniform":    test_rate("uniform");
      "rate_hotspot":    test_rate("hotspot");
      "rate_uniform_6m": test_rate("uniform_6m");
      "rate_hotspot_6m": test_rate("hotspot_6m");
      default:           other = 1'b1;
    endcase
    if (!other) test_known = 1'b1;
    groups_done++;
  end

  initial begin
    real limit;
    #1;
    limit = timeout_us * 1000.0;
    #(limit);
    tb_fail($sformatf("test timed out at %0.0f us", timeout_us));
    void'(tb_finish(test_name));
    $display("TEST %s %s seed %0d: FAIL (timeout, %0d errors)", test_name, VARIANT ? "tape" : "disk", seed, tb_errors());
    $finish;
  end
endmodule
