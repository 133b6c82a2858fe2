// Block RAM FIFO with SECDED words and an eight-word prefetch, one push and one take per clock.
module slice_queue #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 10,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             take,
  output logic             corrected,
  output logic             uncorrectable
);
  localparam int CHECK_W = secded_pkg::check_bits(WIDTH);
  localparam int CODE_W  = WIDTH + CHECK_W;

  logic [CODE_W-1:0] memory [DEPTH];
  logic [CODE_W-1:0] read_code, raw;
  logic [CHECK_W-1:0] push_check;
  logic [ADDR_W-1:0] write_pointer, read_pointer;
  logic [ADDR_W:0]   stored;                  // words in the block RAM
  logic              stored_any, stored_one;  // stored != 0, stored == 1
  logic              fetching, landing;       // a read is in the block RAM, in the raw register
  logic [WIDTH-1:0]  landed;
  logic              land_error, land_fatal;

  logic [WIDTH-1:0]  near [8];
  logic [2:0]        near_head, near_tail;
  logic [3:0]        near_count;

  logic direct, to_memory, fetch, arrive;
  logic [WIDTH-1:0] arrive_data;

  // ROUTING
  // A push skips the block RAM only when nothing older is stored or on its way out. The
  // stored count is compared through registered flags, because the full compare in front of
  // the push decision and the count's own adder made one long path.
  assign direct    = push && !stored_any && !fetching && !landing && near_count < 4'd8;
  assign to_memory = push && !direct;
  assign fetch     = stored_any && (near_count + {3'b0, fetching} + {3'b0, landing}) < 4'd7;
  assign arrive      = direct || landing;
  assign arrive_data = landing ? landed : push_data;

  assign out_valid = near_count != '0;
  assign out_data  = near[near_head];

  // BLOCK RAM
  secded_enc #(.DATA_W(WIDTH)) encode (.data(push_data), .check(push_check));

  always_ff @(posedge clk) begin
    if (to_memory) memory[write_pointer] <= {push_check, push_data};
    read_code <= memory[read_pointer];
    raw       <= read_code;
  end

  // The block RAM output is registered before decoding, because its clock-to-out
  // alone takes half of the clock period.
  secded_dec #(.DATA_W(WIDTH)) decode (
    .data(raw[WIDTH-1:0]), .check(raw[CODE_W-1:WIDTH]), .corrected(landed),
    .single_error(land_error), .double_error(land_fatal));

  // The error flags are registered, one clock after the word lands.
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected     <= landing && land_error;
      uncorrectable <= landing && land_fatal;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      stored_any    <= 1'b0;
      stored_one    <= 1'b0;
      fetching      <= 1'b0;
      landing       <= 1'b0;
      near_head     <= '0;
      near_tail     <= '0;
      near_count    <= '0;
    end else begin
      if (to_memory) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      stored   <= stored + {{ADDR_W{1'b0}}, to_memory} - {{ADDR_W{1'b0}}, fetch};
      case ({to_memory, fetch})
        2'b10: begin
          stored_any <= 1'b1;
          stored_one <= !stored_any;
        end
        2'b01: begin
          stored_any <= !stored_one;
          stored_one <= stored == (ADDR_W + 1)'(2);
        end
        default: ;
      endcase
      fetching <= fetch;
      landing  <= fetching;

      if (arrive) near_tail <= near_tail + 1'b1;
      if (take && out_valid) near_head <= near_head + 1'b1;
      near_count <= near_count + {3'b0, arrive} - {3'b0, take && out_valid};
    end
  end

  always_ff @(posedge clk)
    if (arrive) near[near_tail] <= arrive_data;

`ifndef SYNTHESIS
  // ERROR PLANTING
  // Simulation only: flips bits (data as written, then check bits) of the word that is position places behind the oldest word
  // still in the block RAM. Words already fetched towards the head cannot be reached, and position 0
  // may be fetched in the clock of the call. Returns 0 when there is no such word or an argument is bad.
  function automatic bit plant_error(input int position, input int first_bit, input int second_bit = -1);
    logic [ADDR_W-1:0] address;
    if (position < 0 || position >= int'(stored) || first_bit < 0 || first_bit >= CODE_W
        || second_bit >= CODE_W || second_bit == first_bit) return 1'b0;
    address = read_pointer + ADDR_W'(position);
    memory[address][first_bit] ^= 1'b1;
    if (second_bit >= 0) memory[address][second_bit] ^= 1'b1;
    return 1'b1;
  endfunction
`endif
endmodule
