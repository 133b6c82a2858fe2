// Transmit IU ring from the engine clock to the link clock, also the replay buffer.
module link_tx_ring #(
  parameter int LANES   = 8,
  parameter int TX_BITS = 128
) (
  // ENGINE SIDE
  input  logic                eng_clk,
  input  logic                eng_hold,
  input  logic                tx_iu_valid,
  output logic                tx_iu_ready,
  input  logic [TX_BITS-1:0]  tx_iu_data,
  input  logic [5:0]          tx_iu_bytes,
  input  logic                tx_iu_final,
  input  logic [11:0]         tx_iu_tag,
  input  logic                tx_enable,
  output logic                tx_iu_busy,        // a record is part written
  output logic                ack_valid,
  output logic [11:0]         ack_tag,

  // LINK SIDE
  input  logic                tx_clk,
  input  logic                tx_hold,
  output logic [7:0]          written,           // IUs written, as seen by the link side
  input  logic [7:0]          acked,             // IUs acknowledged by the far end
  input  logic [5:0]          read_slot,
  input  logic [2:0]          read_row,
  output logic [4*LANES-1:0]  even_q,
  output logic [4*LANES-1:0]  odd_q,
  input  logic [5:0]          length_slot,
  output logic [5:0]          length_bytes,
  output logic [5:0]          length_last        // frame words less one
);
  localparam int LW        = 4 * LANES;
  localparam int WB        = LW / 8;
  localparam int TX_WORDS  = (TX_BITS + LW - 1) / LW;
  localparam int ROWS_USED = (TX_WORDS + 1) / 2;
  localparam int SLOTS     = 64;

  // STORAGE
  logic [LW-1:0] even_mem [SLOTS * 8];
  logic [LW-1:0] odd_mem  [SLOTS * 8];
  logic [11:0]   length_mem [SLOTS];
  logic [12:0]   tag_mem [SLOTS];

  // Words for a byte count, as a table so no divider is built
  function automatic logic [5:0] words_for(input logic [5:0] bytes);
    logic [5:0] words;
    words = '0;
    for (int b = 0; b < 64; b++)
      if (6'(b) == bytes) words = 6'((b + WB - 1) / WB);
    return words;
  endfunction

  logic [TX_WORDS*2*LW-1:0] padded;
  assign padded = (TX_WORDS*2*LW)'(tx_iu_data);

  // ENGINE SIDE WRITER
  // A slot is published with its first row, and the link side starts the
  // frame while the later rows are still being written (cut-through). The
  // writer never pauses inside an IU, so row r is written r engine clocks
  // after the first, while the link side reads it no earlier than 7 + 2r link
  // clocks after the pointer reaches its synchronizer. The register slice in
  // front holds an IU until its last row is taken.
  logic [7:0] write_ptr, walk_ptr, free_seen;
  logic [2:0] row, fill_last;                  // fill_last: last row of the IU being written
  logic [5:0] fill_slot;                       // slot of the later rows
  logic       room;                            // a slot is free, one clock late

  wire       first_row  = row == 3'd0;
  wire [5:0] write_slot = first_row ? write_ptr[5:0] : fill_slot;
  wire [5:0] iu_bytes   = (tx_iu_bytes > 6'(TX_BITS / 8)) ? 6'(TX_BITS / 8) : tx_iu_bytes;
  wire [5:0] iu_words   = words_for(iu_bytes);
  wire [5:0] iu_last    = words_for(iu_bytes + 6'(WB + 4)) - 6'd1;
  wire [2:0] last_row   = (iu_words == 6'd0) ? 3'd0
                        : (iu_words > 6'(TX_WORDS)) ? 3'(ROWS_USED - 1)
                        : 3'((iu_words - 6'd1) >> 1);
  wire       one_row    = tx_iu_bytes <= 6'(2 * WB);
  wire       writing    = tx_iu_valid && !eng_hold && (!first_row || (room && tx_enable));

  // The ready that closes an IU comes from a byte compare on its first row and
  // from a registered row count after it, because it enables the register
  // slice in front across the whole IU.
  assign tx_iu_ready = writing && (first_row ? one_row : row == fill_last);
  assign tx_iu_busy  = !first_row;

  always_ff @(posedge eng_clk) begin
    if (writing) begin
      even_mem[{write_slot, row}] <= padded[2*LW*row +: LW];
      odd_mem[{write_slot, row}]  <= padded[2*LW*row + LW +: LW];
    end
    if (writing && first_row) begin
      fill_slot              <= write_slot;
      fill_last              <= last_row;
      length_mem[write_slot] <= {iu_last, iu_bytes};
      tag_mem[write_slot]    <= {tx_iu_final, tx_iu_tag};
    end
  end

  // The room flag is taken before this clock's write, so it leaves one slot
  // spare: at most 63 IUs are held.
  always_ff @(posedge eng_clk or posedge eng_hold) begin
    if (eng_hold) begin
      write_ptr <= '0;
      row       <= '0;
      room      <= 1'b0;
    end else begin
      room <= (write_ptr - walk_ptr) < 8'(SLOTS - 1);
      if (writing) begin
        row <= tx_iu_ready ? 3'd0 : row + 3'd1;
        if (first_row) write_ptr <= write_ptr + 8'd1;
      end
    end
  end

  // FINAL-STATUS ACKNOWLEDGEMENTS
  // Slots are released to the writer only after their tags have been read.
  wire [12:0] walk_tag = tag_mem[walk_ptr[5:0]];

  always_ff @(posedge eng_clk or posedge eng_hold) begin
    if (eng_hold) begin
      walk_ptr  <= '0;
      ack_valid <= 1'b0;
      ack_tag   <= '0;
    end else begin
      ack_valid <= 1'b0;
      if (walk_ptr != free_seen) begin
        walk_ptr  <= walk_ptr + 8'd1;
        ack_valid <= walk_tag[12];
        ack_tag   <= walk_tag[11:0];
      end
    end
  end

  // LINK SIDE
  // The acknowledged count can jump, so a copy steps after it one a clock
  // to keep the Gray crossing valid.
  logic [7:0] freed;

  always_ff @(posedge tx_clk or posedge tx_hold) begin
    if (tx_hold)
      freed <= '0;
    else if (freed != acked)
      freed <= freed + 8'd1;
  end

  link_gray_sync #(.W(8)) u_freed (
    .src_clk(tx_clk), .src_rst(tx_hold), .src_count(freed),
    .dst_clk(eng_clk), .dst_rst(eng_hold), .dst_count(free_seen), .dst_gray()
  );

  // The transmitter registers every use of the written count, so the count
  // is taken straight from the synchronizer.
  link_gray_sync #(.W(8), .REGISTERED(1'b0)) u_written (
    .src_clk(eng_clk), .src_rst(eng_hold), .src_count(write_ptr),
    .dst_clk(tx_clk), .dst_rst(tx_hold), .dst_count(written), .dst_gray()
  );

  always_ff @(posedge tx_clk) begin
    even_q <= even_mem[{read_slot, read_row}];
    odd_q  <= odd_mem[{read_slot, read_row}];
  end

  assign {length_last, length_bytes} = length_mem[length_slot];
endmodule
