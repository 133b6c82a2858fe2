// SRAM controller: trace ring writer and single-word reader, SECDED 64/72.
module shell_sram #(
  parameter int READ_GAP  = 3,           // idle clocks from a read to a write
  parameter int WRITE_GAP = 1            // idle clocks from a write to a read
) (
  input  logic        clk,               // SRAM controller clock, 125 MHz
  input  logic        rst,

  // TRACE FIFO
  output logic        fifo_read,
  input  logic        fifo_empty,
  input  logic [63:0] fifo_data,

  // FETCH REQUESTS
  input  logic        request_start,
  input  logic        request_fetch,     // 0 returns the write pointer only
  input  logic [19:0] request_address,   // trace word
  output logic        reply,
  output logic [19:0] reply_pointer,
  output logic [63:0] reply_word,
  output logic        reply_single,
  output logic        reply_double,

  // PINS
  output logic [20:0] sram_addr,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic [35:0] dq_out,
  output logic        dq_oe,
  input  logic [35:0] dq_in
);
  // Assumed part: no-bus-turnaround pipelined SRAM, 2 cycles read latency.
  // It takes address and control at edge n, write data at edge n+2, and
  // drives read data after edge n+2. Its clock pin runs on the read clock,
  // which lags clk by the phase of the SRAM budget, so a pin register loaded
  // at clk edge P is taken at SRAM edge P plus that phase. For a command in
  // the command register during cycle i the pins carry it from edge i+1,
  // write data from edge i+3, and read data is captured at edge i+5 and is in
  // read_sync during cycle i+6.
  localparam int READ_LATENCY = 6;

  typedef struct packed {                // {valid, write, address, data}
    logic        valid;
    logic        write;
    logic [20:0] address;
    logic [35:0] data;
  } command_t;

  logic        word_waiting;             // FIFO output holds an unread word
  logic        staged_valid;
  logic [63:0] staged;
  logic [7:0]  staged_check;
  logic [19:0] write_pointer;
  logic        read_pending, read_issued;
  logic [19:0] read_address;
  logic [2:0]  gap;                      // read to write
  logic [2:0]  write_gap;                // write to read
  logic        second_half;
  logic        second_is_read;

  command_t    command, delay1, delay2, delay3, delay4;
  logic [READ_LATENCY:1] read_tag, read_high;
  logic [35:0] read_capture, read_sync;
  logic [35:0] read_low;
  logic        decode_valid, syndrome_valid, flip_valid;
  logic [71:0] decode_in;                // {check, data}
  logic [7:0]  expected_check, syndrome;
  logic [63:0] syndrome_data, flip_data, flip;
  logic        flip_odd, flip_unit, flip_zero;  // syndrome parity, weight one, zero
  logic        flip_single, flip_double;
  logic [63:0] flip_mask;

  // FIFO TO STAGE
  // The FIFO output register keeps a popped word until it is staged, so the
  // next pop can overlap the two halves of the word being written. The check
  // bits are encoded from the staged register, not from the block RAM output.
  assign fifo_read = !fifo_empty && !word_waiting;

  secded72_enc encode (.data(staged), .check(staged_check));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_waiting <= 1'b0;
      staged_valid <= 1'b0;
      staged       <= '0;
    end else begin
      if (word_waiting && (!staged_valid || (second_half && !second_is_read))) begin
        staged       <= fifo_data;
        staged_valid <= 1'b1;
        word_waiting <= fifo_read;
      end else begin
        if (second_half && !second_is_read) staged_valid <= 1'b0;
        if (fifo_read) word_waiting <= 1'b1;
      end
    end

  // ISSUE
  // Each trace word is two SRAM words: the low one holds check bits 3..0 and
  // data 31..0, the high one check bits 7..4 and data 63..32.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command        <= '0;
      second_half    <= 1'b0;
      second_is_read <= 1'b0;
      write_pointer  <= '0;
      read_pending   <= 1'b0;
      read_issued    <= 1'b0;
      read_address   <= '0;
      gap            <= '0;
      write_gap      <= '0;
    end else begin
      command <= '0;
      if (gap != '0) gap <= gap - 1'b1;
      if (write_gap != '0) write_gap <= write_gap - 1'b1;

      if (request_start && request_fetch) begin
        read_pending <= 1'b1;
        read_address <= request_address;
      end

      if (second_half) begin
        second_half <= 1'b0;
        if (second_is_read) begin
          command <= {1'b1, 1'b0, read_address, 1'b1, 36'h0};
          gap     <= 3'(READ_GAP);
        end else begin
          command <= {1'b1, 1'b1, write_pointer, 1'b1, staged_check[7:4], staged[63:32]};
          write_pointer <= write_pointer + 1'b1;
          write_gap     <= 3'(WRITE_GAP);
        end

      // A waiting read holds off new writes, so the trace writer cannot
      // starve a fetch through the write-to-read gap.
      end else if (read_pending && !read_issued) begin
        if (write_gap == '0) begin
          command        <= {1'b1, 1'b0, read_address, 1'b0, 36'h0};
          second_half    <= 1'b1;
          second_is_read <= 1'b1;
          read_issued    <= 1'b1;
        end
      end else if (staged_valid && gap == '0) begin
        command        <= {1'b1, 1'b1, write_pointer, 1'b0, staged_check[3:0], staged[31:0]};
        second_half    <= 1'b1;
        second_is_read <= 1'b0;
      end

      if (decode_valid) begin
        read_pending <= 1'b0;
        read_issued  <= 1'b0;
      end
    end

  // DELAY LINE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delay1 <= '0;
      delay2 <= '0;
      delay3 <= '0;
      delay4 <= '0;
    end else begin
      delay1 <= command;
      delay2 <= delay1;
      delay3 <= delay2;
      delay4 <= delay3;
    end

  // PIN REGISTERS
  // Every SRAM pin register carries syn_useioff so that nextpnr places it in
  // the I/O logic of its pin. That logic has one clock and one set/reset for
  // both directions, so all of them run on clk, and the data registers take
  // no reset. The output enable of the data pins stays in the fabric because
  // nextpnr places no tristate register in the I/O logic. No other register
  // may share the input of a pin register, or synthesis merges the two and
  // the merged one no longer fits the I/O logic.
  //
  // The enable rises a clock ahead of the first write data, because its
  // fabric clock-to-pad delay is not timed and would eat into the data's
  // setup at the SRAM. READ_GAP of 3 keeps it rising five clocks after the
  // last read command reaches the pins, clear of the SRAM's bus release.
  (* syn_useioff *) logic [20:0] address_pin;
  (* syn_useioff *) logic        ce_pin, we_pin, adv_ld_pin, oe_pin;
  (* syn_useioff *) logic [35:0] data_pin;
  (* syn_useioff *) logic [35:0] capture_pin;

  function automatic logic is_read(command_t stage);
    return stage.valid && !stage.write;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      address_pin <= '0;
      ce_pin      <= 1'b1;
      we_pin      <= 1'b1;
      adv_ld_pin  <= 1'b0;
      oe_pin      <= 1'b1;
      dq_oe       <= 1'b0;
    end else begin
      address_pin <= command.address;
      ce_pin      <= !command.valid;
      we_pin      <= !(command.valid && command.write);
      adv_ld_pin  <= 1'b0;
      oe_pin      <= !(is_read(delay2) || is_read(delay3) || is_read(delay4));
      dq_oe       <= (delay1.valid && delay1.write) || (delay2.valid && delay2.write);
    end

  always_ff @(posedge clk) begin
    data_pin    <= delay2.data;
    capture_pin <= dq_in;
  end

  assign sram_addr     = address_pin;
  assign sram_ce_n     = ce_pin;
  assign sram_we_n     = we_pin;
  assign sram_adv_ld_n = adv_ld_pin;
  assign sram_oe_n     = oe_pin;
  assign dq_out        = data_pin;
  assign read_capture  = capture_pin;

  always_ff @(posedge clk)
    read_sync <= read_capture;

  // READ RETURN
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_tag     <= '0;
      read_high    <= '0;
      read_low     <= '0;
      decode_valid <= 1'b0;
      decode_in    <= '0;
    end else begin
      read_tag     <= {read_tag[READ_LATENCY-1:1], command.valid && !command.write};
      read_high    <= {read_high[READ_LATENCY-1:1], is_read(command) && command.address[0]};
      decode_valid <= 1'b0;
      if (read_tag[READ_LATENCY]) begin
        if (!read_high[READ_LATENCY]) begin
          read_low <= read_sync;
        end else begin
          decode_in    <= {read_sync[35:32], read_low[35:32], read_sync[31:0], read_low[31:0]};
          decode_valid <= 1'b1;
        end
      end
    end

  // DECODE
  // Four stages at 125 MHz: syndrome, then the flip mask from a decoder fed
  // with zero data and the syndrome as its check bits, then the correction
  // and the OR over the mask, then the error flags into the reply. The OR is
  // registered on its own because it was the longest path of the SRAM clock,
  // first after the column match and then into the reply flags.
  secded72_enc syndrome_code (.data(decode_in[63:0]), .check(expected_check));

  secded72_dec flip_code (
    .data(64'h0), .check(syndrome),
    .corrected(flip_mask), .single_error(), .double_error());

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      syndrome_valid <= 1'b0;
      syndrome       <= '0;
      syndrome_data  <= '0;
      flip_valid     <= 1'b0;
      flip           <= '0;
      flip_data      <= '0;
      flip_odd       <= 1'b0;
      flip_unit      <= 1'b0;
      flip_zero      <= 1'b1;
    end else begin
      syndrome_valid <= decode_valid;
      syndrome       <= expected_check ^ decode_in[71:64];
      syndrome_data  <= decode_in[63:0];
      flip_valid     <= syndrome_valid;
      flip           <= flip_mask;
      flip_data      <= syndrome_data;
      flip_odd       <= ^syndrome;
      flip_unit      <= $countones(syndrome) == 1;
      flip_zero      <= syndrome == '0;
    end

  logic        flag_valid, flag_any, flag_odd, flag_unit, flag_zero;
  logic [63:0] flag_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flag_valid <= 1'b0;
      flag_any   <= 1'b0;
      flag_odd   <= 1'b0;
      flag_unit  <= 1'b0;
      flag_zero  <= 1'b1;
      flag_word  <= '0;
    end else begin
      flag_valid <= flip_valid;
      flag_any   <= |flip;
      flag_odd   <= flip_odd;
      flag_unit  <= flip_unit;
      flag_zero  <= flip_zero;
      flag_word  <= flip_data ^ flip;
    end

  // An odd syndrome that matches no column is three or more flips, and is
  // reported as uncorrectable with the data passed through.
  assign flip_single = flag_odd && (flag_any || flag_unit);
  assign flip_double = !flag_zero && !flip_single;

  // REPLY
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reply         <= 1'b0;
      reply_pointer <= '0;
      reply_word    <= '0;
      reply_single  <= 1'b0;
      reply_double  <= 1'b0;
    end else begin
      reply <= 1'b0;
      if (request_start && !request_fetch) begin
        reply         <= 1'b1;
        reply_pointer <= write_pointer;
        reply_single  <= 1'b0;
        reply_double  <= 1'b0;
      end else if (flag_valid) begin
        reply         <= 1'b1;
        reply_pointer <= write_pointer;
        reply_word    <= flag_word;
        reply_single  <= flip_single;
        reply_double  <= flip_double;
      end
    end
endmodule
