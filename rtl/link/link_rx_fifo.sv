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
  localparam int ROWS_USED = (RX_WORDS + 1) / 2;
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
  // Even and odd payload words sit in two memories so the engine side reads
  // two words a clock.
  logic [LW-1:0] even_mem [SLOTS * 2**ROW_W];
  logic [LW-1:0] odd_mem  [SLOTS * 2**ROW_W];
  logic [5:0]    length_mem [SLOTS];

  logic [6:0] write_ptr, read_ptr, write_seen, read_seen;

  // The slot is taken from the pointer when the word is written, one clock
  // after the request, so a frame that follows a commit goes to the next slot.
  logic            write_late;
  logic [3:0]      index_late;
  logic [LW-1:0]   data_late;

  wire [5:0]       write_slot = write_ptr[5:0];
  wire [ROW_W+5:0] write_row  = {write_slot, ROW_W'(index_late >> 1)};

  always_ff @(posedge rx_clk) begin
    write_late <= write_enable;
    index_late <= write_index;
    data_late  <= write_data;
    if (write_late && !index_late[0]) even_mem[write_row] <= data_late;
    if (write_late &&  index_late[0]) odd_mem[write_row]  <= data_late;
    if (commit) length_mem[write_slot] <= commit_bytes;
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

  link_gray_sync #(.W(7)) u_write_ptr (
    .src_clk(rx_clk), .src_rst(rx_hold), .src_count(write_ptr),
    .dst_clk(eng_clk), .dst_rst(eng_hold), .dst_count(write_seen)
  );

  link_gray_sync #(.W(7)) u_read_ptr (
    .src_clk(eng_clk), .src_rst(eng_hold), .src_count(read_ptr),
    .dst_clk(rx_clk), .dst_rst(rx_hold), .dst_count(read_seen)
  );

  // ENGINE SIDE READER
  typedef enum logic [1:0] {R_IDLE, R_LOAD, R_VALID} read_state_e;

  read_state_e     read_state;
  logic [ROW_W:0]  row, data_row, last_row;
  logic [3:0]      words;
  logic [LW-1:0]   even_q, odd_q;
  logic [RX_WORDS-1:0][LW-1:0] data;

  wire [5:0] read_slot = read_ptr[5:0];
  wire [5:0] bytes_now = length_mem[read_slot];
  wire [5:0] words_now = words_for(bytes_now);
  wire       start     = read_state == R_IDLE && write_seen != read_ptr && !eng_hold;
  wire       loading   = read_state == R_LOAD;

  always_ff @(posedge eng_clk) begin
    even_q <= even_mem[{read_slot, ROW_W'(row)}];
    odd_q  <= odd_mem[{read_slot, ROW_W'(row)}];
  end

  always_ff @(posedge eng_clk or posedge eng_hold) begin
    if (eng_hold) begin
      read_state  <= R_IDLE;
      read_ptr    <= '0;
      row         <= '0;
      data_row    <= '0;
      last_row    <= '0;
      words       <= '0;
      rx_iu_bytes <= '0;
    end else begin
      case (read_state)
        R_IDLE: begin
          if (start) begin
            rx_iu_bytes <= bytes_now;
            words       <= (words_now > 6'(RX_WORDS)) ? 4'(RX_WORDS) : 4'(words_now);
            last_row    <= (words_now == 6'd0) ? '0
                         : (words_now > 6'(RX_WORDS)) ? (ROW_W+1)'(ROWS_USED - 1)
                         : (ROW_W+1)'((words_now - 6'd1) >> 1);
            row         <= (ROW_W+1)'(1);
            data_row    <= '0;
            read_state  <= R_LOAD;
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
            read_ptr   <= read_ptr + 7'd1;
            read_state <= R_IDLE;
          end
        end
      endcase
    end
  end

  // Words past the frame are cleared, so stale IU bytes never show
  always_ff @(posedge eng_clk) begin
    for (int w = 0; w < RX_WORDS; w++) begin
      if (start)
        data[w] <= '0;
      else if (loading && data_row == (ROW_W+1)'(w / 2) && 4'(w) < words)
        data[w] <= (w % 2 == 1) ? odd_q : even_q;
    end
  end

  assign rx_iu_valid = (read_state == R_VALID);
  assign rx_iu_data  = RX_BITS'(data);
endmodule
