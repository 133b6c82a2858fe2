// Register map of the host port.
module shell_regs (
  input  logic        clk,               // register clock
  input  logic        rst,               // host port reset, board or CONTROL bit 14
  input  logic        board_rst,         // board reset only
  input  logic [31:0] version,

  // HOST BUS
  input  logic [15:0] address,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        read_start,
  output logic [31:0] read_data,

  // CONTROL
  output logic        engine_enable,
  output logic [5:0]  control_reset,
  output logic        register_reset,    // one-clock pulse, CONTROL bit 14 written as 1
  output logic [15:0] link_loss_limit,
  output logic        irq,

  // STATUS, synchronized
  input  logic        plls_locked,
  input  logic        eng_ready,
  input  logic        front_up,
  input  logic        back_up,
  input  logic        front_lost,
  input  logic        back_lost,

  // EVENTS, one-clock pulses
  input  logic        front_declared,
  input  logic        back_declared,
  input  logic        trace_dropped,
  input  logic        context_error,     // engine event 18, an uncorrectable context word

  // ENGINE-CLOCK COUNTERS
  output logic        counter_start,
  output logic [5:0]  counter_index,
  input  logic        counter_busy,
  input  logic        counter_done,
  input  logic [31:0] counter_value,

  // TRACE FETCH
  output logic        trace_start,
  output logic        trace_fetch,       // 1 reads a word, 0 returns the write pointer only
  output logic [19:0] trace_address,
  input  logic        trace_busy,
  input  logic        trace_done,
  input  logic [19:0] trace_pointer,
  input  logic [63:0] trace_word,
  input  logic        trace_single,
  input  logic        trace_double
);
  // ADDRESS MAP
  localparam logic [15:0] A_ID              = 16'h0000;
  localparam logic [15:0] A_VERSION         = 16'h0004;
  localparam logic [15:0] A_CONTROL         = 16'h0008;
  localparam logic [15:0] A_STATUS          = 16'h000C;
  localparam logic [15:0] A_IRQ_STATUS      = 16'h0010;
  localparam logic [15:0] A_IRQ_ENABLE      = 16'h0014;
  localparam logic [15:0] A_LINK_LOSS_LIMIT = 16'h0018;
  localparam logic [15:0] A_FRONT_LOSSES    = 16'h01A0;
  localparam logic [15:0] A_BACK_LOSSES     = 16'h01A4;
  localparam logic [15:0] A_ECC_CORRECTED   = 16'h01A8;
  localparam logic [15:0] A_ECC_FAILED      = 16'h01AC;
  localparam logic [15:0] A_TRACE_DROPPED   = 16'h01B0;
  localparam logic [15:0] A_TRACE_WRITE     = 16'h0200;
  localparam logic [15:0] A_TRACE_ADDRESS   = 16'h0204;
  localparam logic [15:0] A_TRACE_LOW       = 16'h0208;
  localparam logic [15:0] A_TRACE_HIGH      = 16'h020C;

  localparam logic [31:0] ID_VALUE      = 32'h4649_4330;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;  // engine enabled, no domain held
  localparam logic [15:0] LIMIT_RESET   = 16'd100;        // 2 us
  localparam logic [15:0] LIMIT_LEAST   = 16'd5;          // toggle seen every 3 to 5 clocks

  localparam int IRQ_FRONT_LOST = 0, IRQ_BACK_LOST = 1, IRQ_ECC = 2, IRQ_TRACE = 3, IRQ_CONTEXT = 4;

  logic [31:0] control;
  logic [4:0]  irq_status, irq_enable, irq_set;
  logic [31:0] front_losses, back_losses, ecc_corrected, ecc_failed;
  logic [31:0] trace_high;
  logic [31:0] local_value;
  logic        engine_counter, trace_register;
  logic [5:0]  engine_index;
  logic        counter_wanted, trace_wanted;   // answer still belongs to the current read

  // ENGINE COUNTER INDEX
  // Engine events 0..31 at 16'h0100, link events 0..7 at 16'h0180 (indices
  // 32..39) and the trace drop count at 16'h01B0 (index 40).
  always_comb begin
    engine_counter = 1'b0;
    engine_index   = '0;
    if (address[15:8] == 8'h01 && address[1:0] == 2'b00) begin
      if (address[7] == 1'b0) begin
        engine_counter = 1'b1;
        engine_index   = {1'b0, address[6:2]};
      end else if (address[6:5] == 2'b00) begin
        engine_counter = 1'b1;
        engine_index   = 6'd32 + 6'(address[4:2]);
      end else if (address == A_TRACE_DROPPED) begin
        engine_counter = 1'b1;
        engine_index   = 6'd40;
      end
    end
  end

  assign trace_register = address == A_TRACE_WRITE || address == A_TRACE_LOW;

  // LOCAL READ MUX
  always_comb
    case (address)
      A_ID:              local_value = ID_VALUE;
      A_VERSION:         local_value = version;
      A_CONTROL:         local_value = control;
      A_STATUS:          local_value = {26'h0, back_lost, front_lost, back_up, front_up, eng_ready, plls_locked};
      A_IRQ_STATUS:      local_value = {27'h0, irq_status};
      A_IRQ_ENABLE:      local_value = {27'h0, irq_enable};
      A_LINK_LOSS_LIMIT: local_value = {16'h0, link_loss_limit};
      A_FRONT_LOSSES:    local_value = front_losses;
      A_BACK_LOSSES:     local_value = back_losses;
      A_ECC_CORRECTED:   local_value = ecc_corrected;
      A_ECC_FAILED:      local_value = ecc_failed;
      A_TRACE_ADDRESS:   local_value = {12'h0, trace_address};
      A_TRACE_HIGH:      local_value = trace_high;
      default:           local_value = 32'h0;
    endcase

  // READ
  // A remote value that has not returned by the end of the turnaround reads
  // as zero. At the 12.5 MHz SCK limit the turnaround is 16 register clocks.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_data     <= '0;
      counter_start <= 1'b0;
      counter_index <= '0;
      trace_start   <= 1'b0;
      trace_fetch   <= 1'b0;
      trace_high    <= '0;
      counter_wanted <= 1'b0;
      trace_wanted   <= 1'b0;
    end else begin
      counter_start <= 1'b0;
      trace_start   <= 1'b0;

      if (read_start) begin
        read_data      <= (engine_counter || trace_register) ? 32'h0 : local_value;
        counter_wanted <= engine_counter && !counter_busy;
        trace_wanted   <= trace_register && !trace_busy;
        if (engine_counter && !counter_busy) begin
          counter_start <= 1'b1;
          counter_index <= engine_index;
        end
        if (trace_register && !trace_busy) begin
          trace_start <= 1'b1;
          trace_fetch <= address == A_TRACE_LOW;
        end
      end else begin
        if (counter_done && counter_wanted) read_data <= counter_value;

        if (trace_done && trace_wanted) begin
          if (trace_fetch) read_data <= trace_word[31:0];
          else             read_data <= {12'h0, trace_pointer};
        end
      end

      if (trace_done && trace_fetch) trace_high <= trace_word[63:32];
    end

  // WRITE
  // CONTROL and LINK_LOSS_LIMIT steer the other domains, which a register
  // domain reset leaves running, so only the board reset clears them. A
  // CONTROL write with bit 14 set resets the host port and changes nothing
  // else. A limit below 5 could declare a running link lost, so a smaller
  // value is stored as 5.
  always_ff @(posedge clk or posedge board_rst)
    if (board_rst) begin
      control         <= CONTROL_RESET;
      link_loss_limit <= LIMIT_RESET;
    end else if (write) begin
      if (address == A_CONTROL && !write_data[14]) control <= write_data & 32'h0000_3F01;
      if (address == A_LINK_LOSS_LIMIT)
        link_loss_limit <= (write_data[15:0] < LIMIT_LEAST) ? LIMIT_LEAST : write_data[15:0];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      irq_enable     <= '0;
      trace_address  <= '0;
      register_reset <= 1'b0;
    end else begin
      register_reset <= write && address == A_CONTROL && write_data[14];
      if (write && address == A_IRQ_ENABLE)    irq_enable    <= write_data[4:0];
      if (write && address == A_TRACE_ADDRESS) trace_address <= write_data[19:0];
    end

  assign engine_enable = control[0];
  assign control_reset = control[13:8];

  // INTERRUPTS
  // A new event wins over a write-one-to-clear in the same clock.
  assign irq_set[IRQ_FRONT_LOST] = front_declared;
  assign irq_set[IRQ_BACK_LOST]  = back_declared;
  assign irq_set[IRQ_ECC]        = trace_done && trace_fetch && trace_double;
  assign irq_set[IRQ_TRACE]      = trace_dropped;
  assign irq_set[IRQ_CONTEXT]    = context_error;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      if (write && address == A_IRQ_STATUS)
        irq_status <= (irq_status & ~write_data[4:0]) | irq_set;
      else
        irq_status <= irq_status | irq_set;
      irq <= |(irq_status & irq_enable);
    end

  // LOCAL COUNTERS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      front_losses  <= '0;
      back_losses   <= '0;
      ecc_corrected <= '0;
      ecc_failed    <= '0;
    end else begin
      if (front_declared) front_losses <= front_losses + 1'b1;
      if (back_declared)  back_losses  <= back_losses + 1'b1;
      if (trace_done && trace_fetch) begin
        if (trace_single) ecc_corrected <= ecc_corrected + 1'b1;
        if (trace_double) ecc_failed    <= ecc_failed + 1'b1;
      end
    end
endmodule
