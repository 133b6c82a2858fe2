// Shell: clocks, resets, link endpoints, host port, SRAM trace and the engine boundary.
module shell #(
  parameter int VARIANT = ficon_pkg::VARIANT_DISK
) (
  // CLOCK AND RESET
  input  logic                              ref_clk,
  input  logic                              board_rst_n,

  // FRONT LINK
  input  logic                              fr_rx_clk,
  input  logic                              fr_rx_frame,
  input  logic [7:0]                        fr_rx_data,
  output logic                              fr_tx_clk,
  output logic                              fr_tx_frame,
  output logic [7:0]                        fr_tx_data,

  // BACK-END LINK
  input  logic                              be_rx_clk,
  input  logic                              be_rx_frame,
  input  logic [5:0]                        be_rx_data,
  output logic                              be_tx_clk,
  output logic                              be_tx_frame,
  output logic [5:0]                        be_tx_data,

  // SRAM
  output logic                              sram_clk,
  output logic                              sram_ce_n,
  output logic                              sram_we_n,
  output logic                              sram_adv_ld_n,
  output logic                              sram_oe_n,
  output logic [20:0]                       sram_addr,
  inout  wire  [35:0]                       sram_dq,

  // REGISTER PORT
  input  logic                              qspi_sck,
  input  logic                              qspi_cs_n,
  inout  wire  [3:0]                        qspi_io,
  output wire                               irq_n,         // open drain

  // ENGINE BOUNDARY
  output logic                              eng_clk,
  output logic                              eng_rst,
  output logic                              eng_enable,
  input  logic                              eng_ready,
  output logic                              fr_iu_valid,
  input  logic                              fr_iu_ready,
  output logic [ficon_pkg::IU_IN_BITS-1:0]  fr_iu_data,
  output logic [5:0]                        fr_iu_bytes,
  output logic                              be_cpl_valid,
  input  logic                              be_cpl_ready,
  output logic [ficon_pkg::CPL_BITS-1:0]    be_cpl_data,
  output logic                              ft_ack_valid,
  output logic [ficon_pkg::RXID_W-1:0]      ft_ack_tag,
  output logic                              front_up,
  output logic                              back_up,
  input  logic                              ft_iu_valid,
  output logic                              ft_iu_ready,
  input  logic [ficon_pkg::IU_OUT_BITS-1:0] ft_iu_data,
  input  logic [4:0]                        ft_iu_bytes,
  input  logic                              ft_iu_final,
  input  logic [ficon_pkg::RXID_W-1:0]      ft_iu_tag,
  input  logic                              bd_rec_valid,
  output logic                              bd_rec_ready,
  input  logic [ficon_pkg::REC_BITS-1:0]    bd_rec_data,
  input  logic                              trace_valid,
  input  logic [63:0]                       trace_data,
  input  logic [31:0]                       eng_events
);
  import ficon_pkg::*;

  logic sram_core_clk, read_clk, reg_clk;
  logic core_locked, front_locked, back_locked;
  logic front_tx_pll, back_tx_pll;

  logic reg_rst, eng_rst_request, sram_rst_request, sram_rst, eng_local_rst;
  logic eng_held;                        // copy of eng_rst for use as data
  logic eng_link_rst;                    // copy of eng_rst for the endpoints
  logic front_rx_rst, front_tx_rst, back_rx_rst, back_tx_rst;
  logic reg_side_rst, eng_side_rst;
  logic host_rst;                        // host port: board reset or CONTROL bit 14

  // CLOCKS
  shell_clocks clocks (
    .ref_clk,
    .eng_clk,
    .sram_clk     (sram_core_clk),
    .read_clk,
    .reg_clk,
    .core_locked,
    .front_tx_clk (front_tx_pll),
    .front_locked,
    .back_tx_clk  (back_tx_pll),
    .back_locked);

  // REGISTER DOMAIN RESET
  shell_reset_sync reg_reset (.clk(reg_clk), .rst_in(!board_rst_n || !core_locked), .rst_out(reg_rst));

  // HOST PORT
  logic [15:0] bus_address;
  logic        bus_write, bus_read_start;
  logic [31:0] bus_write_data, bus_read_data;
  logic [3:0]  qspi_out;
  logic        qspi_oe;
  logic        engine_enable, irq;
  logic [5:0]  control_reset;
  logic        register_reset;
  logic [15:0] link_loss_limit;

  shell_qspi qspi (
    .clk        (reg_clk),
    .rst        (reg_rst),
    .port_rst   (host_rst),
    .sck        (qspi_sck),
    .cs_n       (qspi_cs_n),
    .io_in      (qspi_io),
    .io_out     (qspi_out),
    .io_oe      (qspi_oe),
    .address    (bus_address),
    .write      (bus_write),
    .write_data (bus_write_data),
    .read_start (bus_read_start),
    .read_data  (bus_read_data));

  assign qspi_io = qspi_oe ? qspi_out : 4'bzzzz;
  assign irq_n   = irq ? 1'b0 : 1'bz;

  logic plls_locked, ready_reg, front_up_reg, back_up_reg;
  logic front_held, back_held;
  logic front_stop, front_hold, front_declared, back_stop, back_hold, back_declared;
  logic trace_dropped_reg, trace_dropped, context_error_reg;
  logic counter_start, counter_busy, counter_done;
  logic [5:0]  counter_index;
  logic [31:0] counter_value;
  logic        trace_start, trace_fetch, trace_busy, trace_done;
  logic [19:0] trace_address, trace_pointer;
  logic [63:0] trace_word;
  logic        trace_single, trace_double;

  // The variant reaches the shell only through this constant, so that one
  // shell netlist can serve both images with the value supplied outside it.
  logic [31:0] version;

  shell_version #(.VARIANT(VARIANT)) version_value (.value(version));

  shell_regs regs (
    .clk             (reg_clk),
    .rst             (host_rst),
    .board_rst       (reg_rst),
    .version,
    .address         (bus_address),
    .write           (bus_write),
    .write_data      (bus_write_data),
    .read_start      (bus_read_start),
    .read_data       (bus_read_data),
    .engine_enable,
    .control_reset,
    .register_reset,
    .link_loss_limit,
    .irq,
    .plls_locked,
    .eng_ready       (ready_reg),
    .front_up        (front_up_reg),
    .back_up         (back_up_reg),
    .front_lost      (front_held),
    .back_lost       (back_held),
    .front_declared,
    .back_declared,
    .trace_dropped   (trace_dropped_reg),
    .context_error   (context_error_reg),
    .counter_start,
    .counter_index,
    .counter_busy,
    .counter_done,
    .counter_value,
    .trace_start,
    .trace_fetch,
    .trace_address,
    .trace_busy,
    .trace_done,
    .trace_pointer,
    .trace_word,
    .trace_single,
    .trace_double);

  // RESET SEQUENCER
  logic front_pll_sync, back_pll_sync;
  logic front_enable_reg, back_enable_reg;

  shell_sync #(.WIDTH(2)) sync_locks (
    .clk(reg_clk), .rst(reg_rst), .d({front_locked, back_locked}), .q({front_pll_sync, back_pll_sync}));

  assign plls_locked = front_pll_sync && back_pll_sync;

  // STATUS shows a link as lost from the producer stop until its endpoint
  // is released, whichever reset holds it.
  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      front_held <= 1'b1;
      back_held  <= 1'b1;
    end else begin
      front_held <= front_stop || front_rx_rst || front_tx_rst;
      back_held  <= back_stop || back_rx_rst || back_tx_rst;
    end

  shell_reset sequencer (
    .clk              (reg_clk),
    .rst              (reg_rst),
    .control_reset,
    .register_request (register_reset),
    .front_hold,
    .back_hold,
    .front_pll_locked (front_pll_sync),
    .back_pll_locked  (back_pll_sync),
    .front_stop,
    .back_stop,
    .front_enable     (front_enable_reg),
    .back_enable      (back_enable_reg),
    .front_rx_rst,
    .front_tx_rst,
    .back_rx_rst,
    .back_tx_rst,
    .eng_rst_request,
    .sram_rst_request,
    .host_rst);

  shell_reset_sync eng_reset  (.clk(eng_clk),       .rst_in(eng_rst_request),  .rst_out(eng_local_rst));
  shell_reset_sync sram_reset (.clk(sram_core_clk), .rst_in(sram_rst_request), .rst_out(sram_rst));

  // Counters and event crossings keep running through an engine reset, so
  // their engine side is reset only from the register domain. The counters
  // follow the host port reset. The retrain crossings feed the link-loss
  // monitors and follow the board reset only, so that a retrain is never
  // lost to a host port reset.
  logic eng_from_host_rst, eng_from_reg_rst;
  logic monitor_reg_rst, monitor_eng_rst;

  shell_reset_sync counter_reset (.clk(eng_clk), .rst_in(host_rst), .rst_out(eng_from_host_rst));
  shell_reset_sync monitor_reset (.clk(eng_clk), .rst_in(reg_rst),  .rst_out(eng_from_reg_rst));

  shell_reset_bridge counter_bridge (
    .a_clk(reg_clk), .a_rst_in(host_rst),          .a_rst_out(reg_side_rst), .a_running(),
    .b_clk(eng_clk), .b_rst_in(eng_from_host_rst), .b_rst_out(eng_side_rst), .b_running());

  shell_reset_bridge monitor_bridge (
    .a_clk(reg_clk), .a_rst_in(reg_rst),          .a_rst_out(monitor_reg_rst), .a_running(),
    .b_clk(eng_clk), .b_rst_in(eng_from_reg_rst), .b_rst_out(monitor_eng_rst), .b_running());

  // LINK-LOSS MONITORS
  logic front_activity, back_activity, front_retrain, back_retrain;
  logic front_retrain_reg, back_retrain_reg;

  shell_pulse_cross front_retrain_cross (
    .src_clk(eng_clk), .src_rst(monitor_eng_rst), .src_pulse(front_retrain),
    .dst_clk(reg_clk), .dst_rst(monitor_reg_rst), .dst_pulse(front_retrain_reg));

  shell_pulse_cross back_retrain_cross (
    .src_clk(eng_clk), .src_rst(monitor_eng_rst), .src_pulse(back_retrain),
    .dst_clk(reg_clk), .dst_rst(monitor_reg_rst), .dst_pulse(back_retrain_reg));

  shell_link_monitor front_monitor (
    .clk(reg_clk), .rst(reg_rst), .activity(front_activity), .retrain(front_retrain_reg),
    .limit(link_loss_limit), .producer_stop(front_stop), .hold(front_hold), .declared(front_declared));

  shell_link_monitor back_monitor (
    .clk(reg_clk), .rst(reg_rst), .activity(back_activity), .retrain(back_retrain_reg),
    .limit(link_loss_limit), .producer_stop(back_stop), .hold(back_hold), .declared(back_declared));

  // ENGINE-SIDE LEVELS
  logic front_enable_eng, back_enable_eng;
  logic front_link_up, back_link_up;
  logic port_open;                       // registered, engine out of reset and ready
  logic [2:0] status_eng;

  shell_sync #(.WIDTH(2)) sync_producer (
    .clk(eng_clk), .rst(eng_local_rst),
    .d({front_enable_reg, back_enable_reg}), .q({front_enable_eng, back_enable_eng}));

  assign front_up  = front_link_up && front_enable_eng;
  assign back_up   = back_link_up && back_enable_eng;

  always_ff @(posedge eng_clk or posedge eng_from_reg_rst)
    if (eng_from_reg_rst) status_eng <= '0;
    else                  status_eng <= {port_open, front_up, back_up};

  shell_sync #(.WIDTH(3)) sync_status (
    .clk(reg_clk), .rst(reg_rst), .d(status_eng), .q({ready_reg, front_up_reg, back_up_reg}));

  // ENGINE ENABLE
  logic enable_bridge_reg_rst, enable_bridge_eng_rst;
  logic enable_sent, enable_busy, enable_start, enable_eng, enable_arrived;
  logic enable_value;

  shell_reset_bridge enable_bridge (
    .a_clk(reg_clk), .a_rst_in(reg_rst),       .a_rst_out(enable_bridge_reg_rst), .a_running(),
    .b_clk(eng_clk), .b_rst_in(eng_local_rst), .b_rst_out(enable_bridge_eng_rst), .b_running());

  assign enable_start = engine_enable != enable_sent && !enable_busy;

  always_ff @(posedge reg_clk or posedge enable_bridge_reg_rst)
    if (enable_bridge_reg_rst) enable_sent <= 1'b0;
    else if (enable_start)     enable_sent <= engine_enable;

  shell_request_cross #(.QUERY_W(1), .ANSWER_W(1)) enable_cross (
    .a_clk(reg_clk), .a_rst(enable_bridge_reg_rst),
    .a_start(enable_start), .a_query(engine_enable), .a_busy(enable_busy), .a_done(), .a_answer(),
    .b_clk(eng_clk), .b_rst(enable_bridge_eng_rst),
    .b_start(enable_arrived), .b_query(enable_value), .b_reply(enable_arrived), .b_answer(1'b0));

  always_ff @(posedge eng_clk or posedge enable_bridge_eng_rst)
    if (enable_bridge_eng_rst) enable_eng <= 1'b0;
    else if (enable_arrived)   enable_eng <= enable_value;

  assign eng_enable = enable_eng && port_open;

  // LINK ENDPOINTS
  logic                   front_rx_valid, front_rx_ready, front_tx_ready, front_ack_valid;
  logic [IU_IN_BITS-1:0]  front_rx_data;
  logic [5:0]             front_rx_bytes;
  logic [RXID_W-1:0]      front_ack_tag;
  logic [3:0]             front_events;
  logic                   back_rx_valid, back_rx_ready, back_tx_ready;
  logic [CPL_BITS-1:0]    back_rx_data;
  logic [3:0]             back_events;
  logic                   front_tx_valid, front_tx_final, front_skid_ready, front_tx_busy;
  logic [IU_OUT_BITS-1:0] front_tx_data;
  logic [4:0]             front_tx_bytes;
  logic [RXID_W-1:0]      front_tx_tag;
  logic                   back_tx_valid, back_skid_ready, back_tx_busy;
  logic [REC_BITS-1:0]    back_tx_data;

  link_endpoint #(.LANES(FRONT_LANES), .RX_BITS(IU_IN_BITS), .TX_BITS(IU_OUT_BITS)) front_link (
    .rx_clk_pin   (fr_rx_clk),
    .rx_frame_pin (fr_rx_frame),
    .rx_data_pin  (fr_rx_data),
    .tx_clk_pin   (fr_tx_clk),
    .tx_frame_pin (fr_tx_frame),
    .tx_data_pin  (fr_tx_data),
    .tx_pll_clk   (front_tx_pll),
    .rx_rst       (front_rx_rst),
    .tx_rst       (front_tx_rst),
    .eng_clk,
    .eng_rst      (eng_link_rst),
    .rx_iu_valid  (front_rx_valid),
    .rx_iu_ready  (front_rx_ready),
    .rx_iu_data   (front_rx_data),
    .rx_iu_bytes  (front_rx_bytes),
    .tx_iu_valid  (front_tx_valid && (front_up || front_tx_busy)),
    .tx_iu_ready  (front_tx_ready),
    .tx_iu_busy   (front_tx_busy),
    .tx_iu_data   (front_tx_data),
    .tx_iu_bytes  ({1'b0, front_tx_bytes}),
    .tx_iu_final  (front_tx_final),
    .tx_iu_tag    (front_tx_tag),
    .ack_valid    (front_ack_valid),
    .ack_tag      (front_ack_tag),
    .tx_enable    (front_enable_eng),
    .link_up      (front_link_up),
    .rx_retrain   (front_retrain),
    .rx_activity  (front_activity),
    .events       (front_events));

  link_endpoint #(.LANES(BACK_LANES), .RX_BITS(CPL_BITS), .TX_BITS(REC_BITS)) back_link (
    .rx_clk_pin   (be_rx_clk),
    .rx_frame_pin (be_rx_frame),
    .rx_data_pin  (be_rx_data),
    .tx_clk_pin   (be_tx_clk),
    .tx_frame_pin (be_tx_frame),
    .tx_data_pin  (be_tx_data),
    .tx_pll_clk   (back_tx_pll),
    .rx_rst       (back_rx_rst),
    .tx_rst       (back_tx_rst),
    .eng_clk,
    .eng_rst      (eng_link_rst),
    .rx_iu_valid  (back_rx_valid),
    .rx_iu_ready  (back_rx_ready),
    .rx_iu_data   (back_rx_data),
    .rx_iu_bytes  (),
    .tx_iu_valid  (back_tx_valid && (back_up || back_tx_busy)),
    .tx_iu_ready  (back_tx_ready),
    .tx_iu_busy   (back_tx_busy),
    .tx_iu_data   (back_tx_data),
    .tx_iu_bytes  (6'd32),
    .tx_iu_final  (1'b0),
    .tx_iu_tag    ('0),
    .ack_valid    (),
    .ack_tag      (),
    .tx_enable    (back_enable_eng),
    .link_up      (back_link_up),
    .rx_retrain   (back_retrain),
    .rx_activity  (back_activity),
    .events       (back_events));

  // ENGINE PORTS
  // Every transfer is gated by the engine reset and readiness, so nothing is
  // taken while the tables behind a port are being initialized. The gate is
  // a flip-flop, and the outbound IUs and records pass through register
  // slices, so no ready or valid given to the engine depends on an engine
  // output in the same clock. A slice takes nothing and is emptied while its
  // link is down, as the engine drops its own output then. The ring publishes
  // an IU with its first row, so an IU that has started into the ring stays
  // offered until its last row is written, and no new one starts while the
  // link is down.
  logic [IU_OUT_BITS+5+1+RXID_W-1:0] front_skid_data;

  assign fr_iu_valid    = front_rx_valid && port_open;
  assign front_rx_ready = fr_iu_ready && port_open;
  assign fr_iu_data     = front_rx_data;
  assign fr_iu_bytes    = front_rx_bytes;
  assign be_cpl_valid   = back_rx_valid && port_open;
  assign back_rx_ready  = be_cpl_ready && port_open;
  assign be_cpl_data    = back_rx_data;
  assign ft_ack_valid   = front_ack_valid && port_open && front_up;
  assign ft_ack_tag     = front_ack_tag;

  shell_skid #(.WIDTH(IU_OUT_BITS + 5 + 1 + RXID_W)) front_skid (
    .clk       (eng_clk),
    .rst       (eng_link_rst),
    .flush     (!front_up && !front_tx_busy),
    .in_valid  (ft_iu_valid && port_open && front_up),
    .in_ready  (front_skid_ready),
    .in_data   ({ft_iu_data, ft_iu_bytes, ft_iu_final, ft_iu_tag}),
    .out_valid (front_tx_valid),
    .out_ready (front_tx_ready),
    .out_data  (front_skid_data));

  assign {front_tx_data, front_tx_bytes, front_tx_final, front_tx_tag} = front_skid_data;
  assign ft_iu_ready = front_skid_ready && port_open && front_up;

  shell_skid #(.WIDTH(REC_BITS)) back_skid (
    .clk       (eng_clk),
    .rst       (eng_link_rst),
    .flush     (!back_up && !back_tx_busy),
    .in_valid  (bd_rec_valid && port_open && back_up),
    .in_ready  (back_skid_ready),
    .in_data   (bd_rec_data),
    .out_valid (back_tx_valid),
    .out_ready (back_tx_ready),
    .out_data  (back_tx_data));

  assign bd_rec_ready = back_skid_ready && port_open && back_up;

  // TRACE CROSSING
  logic        trace_eng_rst, trace_sram_rst, trace_eng_running;
  logic        fifo_read, fifo_empty;
  logic [63:0] fifo_data;

  shell_reset_bridge trace_bridge (
    .a_clk(eng_clk),       .a_rst_in(eng_local_rst), .a_rst_out(trace_eng_rst),  .a_running(trace_eng_running),
    .b_clk(sram_core_clk), .b_rst_in(sram_rst),      .b_rst_out(trace_sram_rst), .b_running());

  // ENGINE RELEASE
  // After its own reset the engine waits for the trace crossing to come out
  // of reset too, so that its first trace word is taken. An SRAM reset alone
  // does not hold the engine. The endpoints take their own copy of the reset
  // because they use it asynchronously and the engine synchronously.
  logic eng_release_wait;

  always_ff @(posedge eng_clk or posedge eng_local_rst)
    if (eng_local_rst) begin
      eng_release_wait <= 1'b1;
      eng_rst          <= 1'b1;
      eng_held         <= 1'b1;
      eng_link_rst     <= 1'b1;
      port_open        <= 1'b0;
    end else begin
      if (trace_eng_running) eng_release_wait <= 1'b0;
      eng_rst      <= eng_release_wait;
      eng_held     <= eng_release_wait;
      eng_link_rst <= eng_release_wait;
      port_open    <= !eng_release_wait && eng_ready;
    end

  shell_trace_fifo trace_fifo (
    .write_clk   (eng_clk),
    .write_rst   (trace_eng_rst),
    .write_valid (trace_valid && !eng_held),
    .write_data  (trace_data),
    .dropped     (trace_dropped),
    .read_clk    (sram_core_clk),
    .read_rst    (trace_sram_rst),
    .read_enable (fifo_read),
    .read_empty  (fifo_empty),
    .read_data   (fifo_data));

  shell_pulse_cross trace_drop_cross (
    .src_clk(eng_clk), .src_rst(eng_side_rst), .src_pulse(trace_dropped),
    .dst_clk(reg_clk), .dst_rst(reg_side_rst), .dst_pulse(trace_dropped_reg));

  // Uncorrectable context words (engine event 18) set IRQ_STATUS bit 4. Events
  // that meet in the crossing merge, which the sticky bit allows.
  shell_pulse_cross context_cross (
    .src_clk(eng_clk), .src_rst(eng_side_rst), .src_pulse(eng_events[18]),
    .dst_clk(reg_clk), .dst_rst(reg_side_rst), .dst_pulse(context_error_reg));

  // COUNTERS
  logic       counter_start_eng, counter_reply;
  logic [5:0] counter_index_eng;
  logic [31:0] counter_value_eng;

  shell_request_cross #(.QUERY_W(6), .ANSWER_W(32)) counter_cross (
    .a_clk(reg_clk), .a_rst(reg_side_rst),
    .a_start(counter_start), .a_query(counter_index), .a_busy(counter_busy),
    .a_done(counter_done), .a_answer(counter_value),
    .b_clk(eng_clk), .b_rst(eng_side_rst),
    .b_start(counter_start_eng), .b_query(counter_index_eng),
    .b_reply(counter_reply), .b_answer(counter_value_eng));

  shell_counters #(.COUNT(41)) counters (
    .clk    (eng_clk),
    .rst    (eng_side_rst),
    .events ({trace_dropped, back_events, front_events, eng_events}),
    .start  (counter_start_eng),
    .index  (counter_index_eng),
    .reply  (counter_reply),
    .value  (counter_value_eng));

  // TRACE FETCH
  logic        fetch_reg_rst, fetch_sram_rst;
  logic        fetch_start, fetch_kind, fetch_reply, fetch_single, fetch_double;
  logic [19:0] fetch_address, fetch_pointer;
  logic [63:0] fetch_word;

  shell_reset_bridge fetch_bridge (
    .a_clk(reg_clk),       .a_rst_in(host_rst), .a_rst_out(fetch_reg_rst),  .a_running(),
    .b_clk(sram_core_clk), .b_rst_in(sram_rst), .b_rst_out(fetch_sram_rst), .b_running());

  shell_request_cross #(.QUERY_W(21), .ANSWER_W(86)) fetch_cross (
    .a_clk(reg_clk), .a_rst(fetch_reg_rst),
    .a_start(trace_start), .a_query({trace_fetch, trace_address}), .a_busy(trace_busy),
    .a_done(trace_done), .a_answer({trace_pointer, trace_word, trace_single, trace_double}),
    .b_clk(sram_core_clk), .b_rst(fetch_sram_rst),
    .b_start(fetch_start), .b_query({fetch_kind, fetch_address}),
    .b_reply(fetch_reply), .b_answer({fetch_pointer, fetch_word, fetch_single, fetch_double}));

  // SRAM CONTROLLER
  logic [35:0] dq_out;
  logic        dq_oe;

  shell_sram sram (
    .clk             (sram_core_clk),
    .rst             (sram_rst),
    .fifo_read,
    .fifo_empty,
    .fifo_data,
    .request_start   (fetch_start),
    .request_fetch   (fetch_kind),
    .request_address (fetch_address),
    .reply           (fetch_reply),
    .reply_pointer   (fetch_pointer),
    .reply_word      (fetch_word),
    .reply_single    (fetch_single),
    .reply_double    (fetch_double),
    .sram_addr,
    .sram_ce_n,
    .sram_we_n,
    .sram_adv_ld_n,
    .sram_oe_n,
    .dq_out,
    .dq_oe,
    .dq_in           (sram_dq));

  assign sram_dq = dq_oe ? dq_out : 36'bz;

  // SRAM CLOCK PIN
  // The pin is an output register on the phase-shifted read clock, so its
  // pad delay tracks the address, control and data registers in the I/O
  // cells of the other SRAM pins.
  ODDRX1F sram_clock_out (.SCLK(read_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));
endmodule
