// Receive IU FIFO from the link clock to the engine clock, one IU an entry.
module link_rx_fifo #(
  parameter int LANES   = 8,
  parameter int RX_BITS = 320
) (
  // LINK SIDE
  input  logic                rx_clk,
  input  logic                rx_hold,
  input  logic                write_enable,
  input  logic [3:0]          write_index,
  input  logic [4*LANES-1:0]  write_data,
  input  logic                commit,
  input  logic [5:0]          commit_bytes,
  output logic                room,
  output logic                xoff,

  // ENGINE SIDE
  input  logic                eng_clk,
  input  logic                eng_hold,
  output logic                rx_iu_valid,
  input  logic                rx_iu_ready,
  output logic [RX_BITS-1:0]  rx_iu_data,
  output logic [5:0]          rx_iu_bytes
);
  localparam int LW        = 4 * LANES;
  localparam int WB        = LW / 8;
  localparam int RX_WORDS  = (RX_BITS + LW - 1) / LW;
  localparam int BANKS     = (RX_WORDS > 4) ? 4 : 2;
  localparam int ROWS_USED = (RX_WORDS + BANKS - 1) / BANKS;
  localparam int ROW_W     = (ROWS_USED > 1) ? $clog2(ROWS_USED) : 1;
  localparam int SLOTS     = 64;
  localparam int XOFF_FREE = 16;

  // Words for a byte count, as a table so no divider is built
  function automatic logic [5:0] words_for(input logic [5:0] bytes);
    logic [5:0] words;
    words = '0;
    for (int b = 0; b < 64; b++)
      if (6'(b) == bytes) words = 6'((b + WB - 1) / WB);
    return words;
  endfunction

  // STORAGE
  // Word w of an IU sits in bank w mod BANKS, so the engine side reads
  // BANKS words a clock. The length is stored with its word count and last
  // row, worked out in the link clock, so the reader starts on a table read.
  localparam int LENGTH_W = ROW_W + 1 + 4 + 6;

  logic [LENGTH_W-1:0] length_mem [SLOTS];
  logic [6:0] write_ptr, read_ptr, read_seen;
  logic [6:0] write_gray_seen, read_gray, read_gray_next;

  // The slot is taken from the pointer when the word is written, one clock
  // after the request, so a frame that follows a commit goes to the next slot.
  logic            write_late;
  logic [3:0]      index_late;
  logic [LW-1:0]   data_late;

  wire [5:0]       write_slot = write_ptr[5:0];
  wire [ROW_W+5:0] write_row  = {write_slot, ROW_W'(index_late / BANKS)};

  wire [5:0]     commit_all   = words_for(commit_bytes);
  wire [3:0]     commit_words = (commit_all > 6'(RX_WORDS)) ? 4'(RX_WORDS) : 4'(commit_all);
  wire [ROW_W:0] commit_last  = (commit_words == 4'd0) ? '0 : (ROW_W+1)'((commit_words - 4'd1) / 4'(BANKS));

  always_ff @(posedge rx_clk) begin
    write_late <= write_enable;
    index_late <= write_index;
    data_late  <= write_data;
    if (commit) length_mem[write_slot] <= {commit_last, commit_words, commit_bytes};
  end

  logic [ROW_W:0]             row, read_row;
  logic [BANKS-1:0][LW-1:0]   bank_q;

  wire [5:0] read_slot = read_ptr[5:0];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LW-1:0] mem [SLOTS * 2**ROW_W];

    always_ff @(posedge rx_clk)
      if (write_late && 32'(index_late) % BANKS == b) mem[write_row] <= data_late;

    always_ff @(posedge eng_clk)
      bank_q[b] <= mem[{read_slot, ROW_W'(read_row)}];
  end

  // LINK SIDE POINTERS
  wire [6:0] used = write_ptr - read_seen;

  always_ff @(posedge rx_clk or posedge rx_hold) begin
    if (rx_hold) begin
      write_ptr <= '0;
      room      <= 1'b0;
      xoff      <= 1'b0;
    end else begin
      if (commit) write_ptr <= write_ptr + 7'd1;
      // Two free slots, since the frame ahead may still be committed
      room <= used < 7'(SLOTS - 1) && !(commit && used == 7'(SLOTS - 2));
      xoff <= (7'(SLOTS) - used) < 7'(XOFF_FREE);
    end
  end

  // The engine side compares the synchronized Gray codes, which saves the
  // clock of a binary register after the synchronizer.
  link_gray_sync #(.W(7)) u_write_ptr (
    .src_clk(rx_clk), .src_rst(rx_hold), .src_count(write_ptr),
    .dst_clk(eng_clk), .dst_rst(eng_hold), .dst_count(), .dst_gray(write_gray_seen)
  );

  link_gray_sync #(.W(7)) u_read_ptr (
    .src_clk(eng_clk), .src_rst(eng_hold), .src_count(read_ptr),
    .dst_clk(rx_clk), .dst_rst(rx_hold), .dst_count(read_seen), .dst_gray()
  );

  // ENGINE SIDE READER
  // While idle the banks read the first row of the slot at the read pointer,
  // so that row is loaded in the clock that sees the slot arrive. The row is
  // read one clock after the pointer moves (primed) before it is used.
  typedef enum logic [1:0] {R_IDLE, R_LOAD, R_VALID} read_state_e;

  read_state_e     read_state;
  logic            primed;
  logic [ROW_W:0]  data_row, last_row;
  logic [3:0]      words;
  logic [RX_WORDS-1:0][LW-1:0] data;

  logic [5:0]     bytes_now;
  logic [3:0]     words_now;
  logic [ROW_W:0] last_now;

  assign {last_now, words_now, bytes_now} = length_mem[read_slot];
  wire            start     = read_state == R_IDLE && primed && write_gray_seen != read_gray && !eng_hold;
  wire            loading   = read_state == R_LOAD;

  assign read_row = start ? (ROW_W+1)'(1) : row;

  always_ff @(posedge eng_clk or posedge eng_hold) begin
    if (eng_hold) begin
      read_state  <= R_IDLE;
      primed      <= 1'b0;
      read_ptr    <= '0;
      read_gray   <= '0;
      read_gray_next <= 7'd1;
      row         <= '0;
      data_row    <= '0;
      last_row    <= '0;
      words       <= '0;
      rx_iu_bytes <= '0;
    end else begin
      primed <= read_state == R_IDLE;
      case (read_state)
        R_IDLE: begin
          if (start) begin
            rx_iu_bytes <= bytes_now;
            words       <= words_now;
            last_row    <= last_now;
            data_row    <= (ROW_W+1)'(1);
            if (last_now == '0) begin
              row        <= '0;
              read_state <= R_VALID;
            end else begin
              row        <= (ROW_W+1)'(2);
              read_state <= R_LOAD;
            end
          end
        end

        R_LOAD: begin
          row      <= row + 1'b1;
          data_row <= data_row + 1'b1;
          if (data_row == last_row) begin
            row        <= '0;
            read_state <= R_VALID;
          end
        end

        default: begin
          if (rx_iu_ready) begin
            read_ptr       <= read_ptr + 7'd1;
            read_gray      <= read_gray_next;
            read_gray_next <= (read_ptr + 7'd2) ^ ((read_ptr + 7'd2) >> 1);
            read_state     <= R_IDLE;
          end
        end
      endcase
    end
  end

  // Words past the frame are cleared, so stale IU bytes never show
  always_ff @(posedge eng_clk) begin
    for (int w = 0; w < RX_WORDS; w++) begin
      if (start)
        data[w] <= (w < BANKS && 4'(w) < words_now) ? bank_q[w % BANKS] : '0;
      else if (loading && data_row == (ROW_W+1)'(w / BANKS) && 4'(w) < words)
        data[w] <= bank_q[w % BANKS];
    end
  end

  assign rx_iu_valid = (read_state == R_VALID);
  assign rx_iu_data  = RX_BITS'(data);
endmodule
