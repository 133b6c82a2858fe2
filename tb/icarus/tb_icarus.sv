// Four-state run with trained links and a short traffic source: no unknown at a pin or a control output after reset.
`timescale 1ns/1ps
`include "link_agent.sv"

// A far end in plain SystemVerilog: training, framing, CRC, in-order acceptance and
// acknowledgements. It never injects faults, so it replays nothing and sends no NAK.
module far_end #(
  parameter int LINK  = 0,
  parameter int LANES = 8,
  parameter bit ACKS  = 1
) (
  output logic             to_clk,
  output logic             to_frame,
  output logic [LANES-1:0] to_data,
  input  logic             from_clk,
  input  logic             from_frame,
  input  logic [LANES-1:0] from_data,
  output logic [255:0]     rx_iu,        // payload of the last IU accepted, word 0 in bits 31..0
  output int               rx_ius,
  output int               window_misses,
  output int               bad_frames,
  output logic             link_up
);
  import ficon_pkg::*;

  localparam real UI         = 1000.0 / 480.0;
  localparam int  WORD_BYTES = LANES / 2;
  localparam int  HEADER     = WORD_BYTES;          // the link header fills one word

  // CRC
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc ^ {24'b0, value};
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  // TRANSMIT QUEUE
  // IU payloads wait here, 40 bytes at most each.
  logic [7:0] pending [0:63][0:39];
  int         pending_bytes [0:63];
  int         pending_head = 0, pending_tail = 0;

  task automatic send_iu(input logic [319:0] words, input int bytes);
    for (int i = 0; i < bytes; i++) pending[pending_tail % 64][i] = words[8*i +: 8];
    pending_bytes[pending_tail % 64] = bytes;
    pending_tail++;
  endtask

  // LINK STATE
  logic       tx_data, rx_aligned, rx_data;
  int         ts2_seen, ts2_sent;
  logic [7:0] tx_sequence, rx_expected, last_accepted;
  logic       ack_pending, peer_xoff;
  int         since_header;

  initial begin
    tx_data       = 1'b0;
    rx_aligned    = 1'b0;
    rx_data       = 1'b0;
    ts2_seen      = 0;
    ts2_sent      = 0;
    tx_sequence   = 8'd0;
    rx_expected   = 8'd0;
    last_accepted = 8'hFF;
    ack_pending   = 1'b0;
    peer_xoff     = 1'b0;
    since_header  = 0;
    rx_ius        = 0;
    bad_frames    = 0;
    rx_iu         = '0;
  end

  assign link_up = tx_data && rx_data;

  // FRAME BUILDER
  logic [4*LANES-1:0] frame_words [0:15];
  int                 frame_length, frame_position;

  task automatic build_frame(input logic [3:0] kind, input int index);
    logic [7:0]  frame_bytes [0:63];
    logic [31:0] crc;
    int          payload, count;
    payload = kind == LH_IU ? pending_bytes[index] : 0;
    count   = HEADER + payload + 4;
    while (count % WORD_BYTES != 0) count++;
    for (int i = 0; i < count; i++) frame_bytes[i] = 8'h00;
    frame_bytes[0] = {4'b0, kind};
    frame_bytes[1] = kind == LH_IU ? tx_sequence : 8'h00;
    frame_bytes[2] = ACKS ? last_accepted : 8'hFF;
    for (int i = 0; i < payload; i++) frame_bytes[HEADER + i] = pending[index][i];
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count - 4; i++) crc = crc_byte(crc, frame_bytes[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame_bytes[count - 4 + i] = crc[8*i +: 8];
    frame_length = count / WORD_BYTES;
    for (int w = 0; w < frame_length; w++)
      for (int b = 0; b < WORD_BYTES; b++) frame_words[w][8*b +: 8] = frame_bytes[w * WORD_BYTES + b];
    frame_position = 0;
    ack_pending    = 1'b0;
    since_header   = 0;
  endtask

  // TRANSMIT
  // The forwarded clock is edge-aligned with the data, 0101 over each beat.
  logic [3:0]         code;
  logic [4*LANES-1:0] word;
  int                 ts_position = 0;

  task automatic next_beat();
    if (!tx_data) begin
      case (ts_position)
        0:       begin code = TS_BEAT0; word = {LANES{TS_BEAT0}}; end
        1:       begin code = TS_BEAT1; word = {LANES{TS_BEAT1}}; end
        2:       begin code = TS_BEAT2; word = {LANES{TS_BEAT2}}; end
        default: begin code = rx_aligned ? TS2_BEAT3 : TS1_BEAT3; word = {LANES{TS1_BEAT3}}; end
      endcase
      if (ts_position == 3) begin
        if (rx_aligned && ts2_seen >= 8) ts2_sent++;
        if (ts2_sent >= 8) tx_data = 1'b1;
      end
      ts_position = (ts_position + 1) % 4;
      return;
    end
    if (frame_position >= frame_length) begin
      if (pending_head != pending_tail && !peer_xoff) begin
        build_frame(LH_IU, pending_head % 64);
        pending_head++;
        tx_sequence++;
      end else if ((ACKS && ack_pending) || since_header >= 200) begin
        build_frame(LH_ACK, 0);
      end
    end
    since_header++;
    if (frame_position < frame_length) begin
      code = frame_position == 0 ? FL_SOF : frame_position == frame_length - 1 ? FL_EOF : FL_MID;
      word = frame_words[frame_position];
      frame_position++;
    end else begin
      code = FL_IDLE;
      word = '0;
    end
  endtask

  initial begin
    to_clk         = 1'b0;
    to_frame       = 1'b0;
    to_data        = '0;
    frame_length   = 0;
    frame_position = 0;
    #1;
    forever begin
      next_beat();
      for (int b = 0; b < 4; b++) begin
        to_clk   = b[0];
        to_frame = code[b];
        for (int l = 0; l < LANES; l++) to_data[l] = word[4*l + b];
        #(UI);
      end
    end
  end

  // RECEIVE
  logic             sample_frame, strobe;
  logic [LANES-1:0] sample_data;

  link_window #(.LINK(LINK), .LANES(LANES)) u_window (
    .from_clk, .from_frame, .from_data,
    .frame(sample_frame), .data(sample_data), .strobe, .misses(window_misses)
  );

  logic [15:0]        frame_history;       // newest bit in bit 15
  logic [3:0]         lane_history [LANES];
  int                 bit_count = 0, beat_phase = 0, training_position = 0;
  logic [3:0]         rx_code;
  logic [4*LANES-1:0] rx_word;
  logic [7:0]         rx_bytes [0:127];
  int                 rx_length = 0;
  logic               in_frame = 1'b0;

  initial frame_history = '0;

  task automatic frame_done();
    logic [31:0] crc, stored;
    logic [3:0]  kind;
    int          count;
    count  = rx_length * WORD_BYTES;
    crc    = 32'hFFFFFFFF;
    for (int i = 0; i < count - 4; i++) crc = crc_byte(crc, rx_bytes[i]);
    crc    = ~crc;
    stored = {rx_bytes[count - 1], rx_bytes[count - 2], rx_bytes[count - 3], rx_bytes[count - 4]};
    if (count < HEADER + 4 || crc !== stored) begin
      bad_frames++;
      $display("link %0d: bad frame from the engine at %0.1f ns", LINK, $realtime);
      return;
    end
    kind      = rx_bytes[0][3:0];
    peer_xoff = rx_bytes[0][5];
    if (kind != LH_IU || rx_bytes[1] != rx_expected) return;
    rx_expected   = rx_expected + 8'd1;
    last_accepted = rx_bytes[1];
    ack_pending   = 1'b1;
    for (int i = 0; i < 32; i++) rx_iu[8*i +: 8] = HEADER + i < count - 4 ? rx_bytes[HEADER + i] : 8'h00;
    rx_ius++;
  endtask

  task automatic beat_in();
    logic [3:0] expected;
    if (!rx_data) begin
      expected = training_position == 0 ? TS_BEAT0 : training_position == 1 ? TS_BEAT1 : TS_BEAT2;
      if (training_position == 3 ? (rx_code == TS1_BEAT3 || rx_code == TS2_BEAT3) : rx_code == expected) begin
        training_position = (training_position + 1) % 4;
        return;
      end
      rx_data = 1'b1;
    end
    case (rx_code)
      FL_IDLE: ;
      FL_SOF: begin
        in_frame  = 1'b1;
        rx_length = 0;
        for (int b = 0; b < WORD_BYTES; b++) rx_bytes[b] = rx_word[8*b +: 8];
        rx_length = 1;
      end
      FL_MID, FL_EOF: begin
        if (in_frame && rx_length < 128 / WORD_BYTES) begin
          for (int b = 0; b < WORD_BYTES; b++) rx_bytes[rx_length * WORD_BYTES + b] = rx_word[8*b +: 8];
          rx_length++;
        end
        if (rx_code == FL_EOF && in_frame) begin
          in_frame = 1'b0;
          frame_done();
        end
      end
      default: begin
        bad_frames++;
        $display("link %0d: frame-lane code %h from the engine in DATA at %0.1f ns", LINK, rx_code, $realtime);
      end
    endcase
  endtask

  always @(strobe) begin
    frame_history = {sample_frame, frame_history[15:1]};
    for (int l = 0; l < LANES; l++) lane_history[l] = {sample_data[l], lane_history[l][3:1]};
    bit_count++;

    // The training sequence has one rotation only, so any match sets the beat boundary.
    if (!rx_data && (frame_history == {TS1_BEAT3, TS_BEAT2, TS_BEAT1, TS_BEAT0} ||
                     frame_history == {TS2_BEAT3, TS_BEAT2, TS_BEAT1, TS_BEAT0})) begin
      if (!rx_aligned) $display("link %0d: far end aligned on the engine's training at %0.1f ns", LINK, $realtime);
      rx_aligned        = 1'b1;
      beat_phase        = bit_count % 4;
      training_position = 0;
      if (frame_history[15:12] == TS2_BEAT3) ts2_seen++;
      else ts2_seen = 0;
    end else if (rx_aligned && bit_count % 4 == beat_phase) begin
      rx_code = frame_history[15:12];
      for (int l = 0; l < LANES; l++) rx_word[4*l +: 4] = lane_history[l];
      beat_in();
    end
  end
endmodule

module tb_icarus;
  import ficon_pkg::*;
  parameter int VARIANT = 0;

  logic        ref_clk = 1'b0;
  logic        board_rst_n = 1'b0;
  wire         fr_rx_clk, fr_rx_frame, be_rx_clk, be_rx_frame;
  wire  [7:0]  fr_rx_data;
  wire  [5:0]  be_rx_data;
  wire         fr_tx_clk, fr_tx_frame, be_tx_clk, be_tx_frame;
  wire  [7:0]  fr_tx_data;
  wire  [5:0]  be_tx_data;
  wire         sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  wire  [20:0] sram_addr;
  wire  [35:0] sram_dq;
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n = 1'b1;
  logic [3:0]  qspi_out = '0;
  logic        qspi_oe = 1'b0;
  wire  [3:0]  qspi_io;
  wire         irq_n;

  assign qspi_io = qspi_oe ? qspi_out : 4'bz;

  always #20.0 ref_clk = ~ref_clk;

  ficon_top #(.VARIANT(VARIANT)) u_dut (.*);

  task automatic qspi_after_write(input logic [15:0] address, input logic [31:0] data);
  endtask

  `include "qspi_master.svh"

  // FAR ENDS
  logic [255:0] front_iu, back_iu;
  int           front_ius, back_ius, front_misses, back_misses, front_bad, back_bad;
  logic         front_up, back_up;

  far_end #(.LINK(0), .LANES(8)) u_front (
    .to_clk(fr_rx_clk), .to_frame(fr_rx_frame), .to_data(fr_rx_data),
    .from_clk(fr_tx_clk), .from_frame(fr_tx_frame), .from_data(fr_tx_data),
    .rx_iu(front_iu), .rx_ius(front_ius), .window_misses(front_misses), .bad_frames(front_bad), .link_up(front_up));

  far_end #(.LINK(1), .LANES(6)) u_back (
    .to_clk(be_rx_clk), .to_frame(be_rx_frame), .to_data(be_rx_data),
    .from_clk(be_tx_clk), .from_frame(be_tx_frame), .from_data(be_tx_data),
    .rx_iu(back_iu), .rx_ius(back_ius), .window_misses(back_misses), .bad_frames(back_bad), .link_up(back_up));

  // UNKNOWN CHECK
  // IRQ# is open-drain, so a released (Z) irq_n is legal and only X counts against it.
  wire [45:0] pins = {fr_tx_clk, fr_tx_frame, fr_tx_data, be_tx_clk, be_tx_frame, be_tx_data,
                      sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_addr};
  wire [26:0] controls = {u_dut.eng_rst, u_dut.eng_enable, u_dut.eng_ready, u_dut.front_up, u_dut.back_up,
                          u_dut.fr_iu_valid, u_dut.fr_iu_ready, u_dut.be_cpl_valid, u_dut.be_cpl_ready,
                          u_dut.ft_ack_valid, u_dut.ft_iu_valid, u_dut.ft_iu_ready,
                          u_dut.bd_rec_valid, u_dut.bd_rec_ready, u_dut.trace_valid,
                          u_dut.u_shell.reg_rst, u_dut.u_shell.sram_rst, u_dut.u_shell.front_rx_rst,
                          u_dut.u_shell.front_tx_rst, u_dut.u_shell.back_rx_rst, u_dut.u_shell.back_tx_rst,
                          u_dut.u_shell.eng_rst_request, u_dut.u_shell.sram_rst_request,
                          u_dut.u_shell.front_enable_reg, u_dut.u_shell.back_enable_reg,
                          u_dut.u_shell.dq_oe, irq_n === 1'bx};
  wire        dq_unknown = u_dut.u_shell.dq_oe === 1'b1 && ^sram_dq === 1'bx;

  logic checking = 1'b0;
  int   unknown = 0, changes = 0;

  function automatic bit any_unknown();
    return ^pins === 1'bx || ^controls === 1'bx || controls[0] || dq_unknown;
  endfunction

  // A value is judged 1 ps after it changes, so that an unknown lasting only until the
  // other flip-flops of the same clock edge have updated is not counted.
  always @(pins or controls or dq_unknown) begin
    if (checking) begin
      changes++;
      if (any_unknown()) begin
        #0.001;
        if (any_unknown()) begin
          unknown++;
          if (unknown <= 5) $display("unknown at %0.3f ns: pins %b controls %b sram_dq %b", $realtime, pins, controls, sram_dq);
        end
      end
    end
  end

  // TRAFFIC
  // One exchange at a time, chains of 1 to 3 CCWs, each on its own device.
  localparam int EXCHANGES = 12;

  logic [15:0] credit_ox, status_ox;
  logic [15:0] credit_rx;
  logic [7:0]  credit_window;
  logic [3:0]  status_code;
  int          credits = 0, statuses = 0, good = 0, records = 0, completions = 0, ccws = 0;

  always @(front_ius) begin
    if (front_iu[31:28] == IU_CREDIT) begin
      credit_ox     = front_iu[63:48];
      credit_rx     = front_iu[47:32];
      credit_window = front_iu[7:0];
      credits++;
    end else if (front_iu[31:28] == IU_STATUS) begin
      status_ox   = front_iu[63:48];
      status_code = front_iu[27:24];
      statuses++;
      if (status_code == ST_GOOD) good++;
    end
  end

  // The back-end completes every dispatch record with CS_OK.
  always @(back_ius) begin
    if (back_iu[31:28] == REC_DISPATCH) begin
      records++;
      u_back.send_iu({224'b0, 32'b0, back_iu[63:32], CPL_TYPE, CS_OK, 12'b0, back_iu[11:0]}, 12);
      completions++;
    end
  end

  function automatic logic [319:0] command(input logic [15:0] ox, input logic [15:0] rx, input logic [15:0] device,
                                           input int k, input bit first, input bit chained, input logic [4:0] window);
    logic [319:0] w;
    w          = '0;
    w[31:0]    = {IU_CMD, 3'b0, first, 8'(k >> 8), 8'(k), 3'b0, window};
    w[63:32]   = {ox, rx};
    w[95:64]   = {device, 16'b0};
    w[127:96]  = {8'h02, 1'b0, chained, 6'b0, 16'd512};
    w[159:128] = 32'h1000 + 32'(k);
    return w;
  endfunction

  logic [31:0] status;
  int          polls;
  real         start;

  initial begin
    #1000;
    board_rst_n = 1'b1;
    checking    = 1'b1;

    // PLL LOCK
    status = '0;
    polls  = 0;
    while (status[0] !== 1'b1 && polls < 40) begin
      #2000;
      qspi_read(16'h000C, status);
      polls++;
    end
    if (status[0] !== 1'b1) finish_run($sformatf("PLLs not locked after %0d polls, STATUS %b", polls, status));
    $display("PLLs locked at %0.1f us, STATUS %h", $realtime / 1000.0, status);

    // TRAINING
    start = $realtime;
    while (!(front_up && back_up && u_dut.front_up === 1'b1 && u_dut.back_up === 1'b1 && u_dut.eng_ready === 1'b1)
           && $realtime - start < 400000.0)
      #1000;
    if (!(front_up && back_up)) finish_run("links not up within 400 us");
    $display("links up and engine ready at %0.1f us", $realtime / 1000.0);
    $fflush();
    qspi_read(16'h000C, status);
    if (status[3:1] !== 3'b111) finish_run($sformatf("STATUS %h after the links came up", status));

    // EXCHANGES
    for (int e = 0; e < EXCHANGES; e++) begin
      logic [15:0] ox, device, rx;
      int          length;
      ox     = 16'h0200 + 16'(e);
      device = 16'(5 + 37 * e) % (VARIANT ? 16'd512 : 16'd2048);
      length = 1 + e % 3;
      ccws  += length;
      u_front.send_iu(command(ox, 16'hFFFF, device, 0, 1'b1, length > 1, 5'd0), 40);
      if (length > 1) begin
        start = $realtime;
        while (credit_ox !== ox && $realtime - start < 20000.0) #100;
        if (credit_ox !== ox) finish_run($sformatf("no credit for OX_ID %h", ox));
        for (int k = 1; k < length; k++)
          u_front.send_iu(command(ox, credit_rx, device, k, 1'b0, k < length - 1, credit_window[4:0]), 40);
      end
      start = $realtime;
      while (status_ox !== ox && $realtime - start < 20000.0) #100;
      if (status_ox !== ox) finish_run($sformatf("no status for OX_ID %h", ox));
      if (status_code != ST_GOOD) finish_run($sformatf("status %h for OX_ID %h", status_code, ox));
      $display("exchange %h done at %0.1f us", ox, $realtime / 1000.0);
      $fflush();
    end
    #2000;
    finish_run("");
  end

  task automatic finish_run(input string reason);
    string name, result;
    name = VARIANT ? "tape" : "disk";
    if (reason == "" && unknown != 0)
      reason = $sformatf("%0d of %0d changes with an unknown pin or control output", unknown, changes);
    if (reason == "" && (records != ccws || good != EXCHANGES))
      reason = $sformatf("%0d records for %0d CCWs, %0d good statuses for %0d exchanges", records, ccws, good, EXCHANGES);
    if (reason == "" && (front_misses != 0 || back_misses != 0 || front_bad != 0 || back_bad != 0))
      reason = $sformatf("%0d and %0d window misses, %0d and %0d bad frames", front_misses, back_misses, front_bad, back_bad);
    $display("icarus %s: %0d exchanges, %0d CCWs, %0d records, %0d completions, %0d credits, %0d statuses (%0d good), %0d changes checked",
             name, EXCHANGES, ccws, records, completions, credits, statuses, good, changes);
    if (reason == "") $display("TEST icarus %s: PASS (%0.1f us)", name, $realtime / 1000.0);
    else $display("TEST icarus %s: FAIL (%s)", name, reason);
    $finish;
  endtask

  // PLANTED FAULTS
  // +plant=unknown makes bd_rec_ready unknown for 5 ns in mid-traffic, and +plant=skew
  // delays our front data lane 0 inside the window sampler. +plant=cpl_ready makes
  // be_cpl_ready unknown for 5 ns once the engine is out of reset and ends the run 1 us
  // later, so that CI sees the check fail without waiting for the links to train.
  string plant;

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (plant == "unknown") begin
      #140000;
      force u_dut.bd_rec_ready = 1'bx;
      #5;
      release u_dut.bd_rec_ready;
    end
    if (plant == "cpl_ready") begin
      wait (checking && u_dut.eng_rst === 1'b0);
      #1000;
      force u_dut.be_cpl_ready = 1'bx;
      #5;
      release u_dut.be_cpl_ready;
      #1000;
      finish_run("");
    end
  end

  initial begin
    #900000;
    finish_run("timeout");
  end
endmodule
