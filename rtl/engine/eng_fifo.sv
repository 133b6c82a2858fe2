// First-word-fall-through FIFO on a registered-read RAM.
module eng_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 8,
  parameter bit ECC   = 1'b0,
  parameter bit PIPELINED = 1'b0,       // RAM read latency 2, words wait in an output buffer
  localparam bit BUFFERED = PIPELINED || ECC,
  localparam int ADDR_W  = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 3)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  output logic               full,
  input  logic               pop,
  output logic               valid,
  output logic [WIDTH-1:0]   data,
  output logic [COUNT_W-1:0] count,         // stored words, output stage included
  output logic               corrected,     // pulse on a pop of a corrected word
  output logic               uncorrectable
);
  logic [ADDR_W-1:0]  write_pointer, read_pointer;
  logic [COUNT_W-1:0] stored;
  logic               stored_any, stored_one;   // stored != 0, stored == 1
  logic               write, fetch, fix, fail;
  logic [WIDTH-1:0]   read_data;

  // The count is compared through registered flags, so the push and fetch decisions do not
  // wait for a compare of the count that their own adder has just formed.
  assign write = push && !full;

  // A word with check bits always takes the buffered form, whose buffer carries its
  // flags to the pop, so the direct form has no flags to hold.
  eng_ram #(.DEPTH(DEPTH), .WIDTH(WIDTH), .ECC(ECC), .PIPELINED(BUFFERED)) u_ram (
    .clk, .write(write), .write_address(write_pointer), .write_data(push_data),
    .read(fetch), .read_address(read_pointer), .read_data(read_data),
    .corrected(fix), .uncorrectable(fail)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      stored_any    <= 1'b0;
      stored_one    <= 1'b0;
      full          <= 1'b0;
    end else begin
      if (write) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      stored <= stored + COUNT_W'(write) - COUNT_W'(fetch);
      case ({write, fetch})
        2'b10: begin
          stored_any <= 1'b1;
          stored_one <= !stored_any;
          full       <= stored == COUNT_W'(DEPTH - 1);
        end
        2'b01: begin
          stored_any <= !stored_one;
          stored_one <= stored == COUNT_W'(2);
          full       <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  if (!BUFFERED) begin : g_direct
    // The output stage is the RAM read register itself, so a word is fetched only once the previous one is popped.
    assign fetch = stored_any && (!valid || pop);
    assign count = stored + COUNT_W'(valid);
    assign data  = read_data;

    always_ff @(posedge clk) begin
      if (rst) valid <= 1'b0;
      else if (fetch) valid <= 1'b1;
      else if (pop) valid <= 1'b0;
    end

    assign corrected     = 1'b0;
    assign uncorrectable = 1'b0;
  end else begin : g_buffered
    // Three buffer entries cover the two clocks of read latency, so a pop every clock never runs dry.
    logic [1:0]       fetched;            // fetches one and two clocks ago
    logic [1:0]       held;
    logic [WIDTH+1:0] buffer [3];         // {uncorrectable, corrected, word}
    logic [1:0]       after_pop;
    logic             arrive, popped;

    assign popped    = pop && valid;
    assign after_pop = held - 2'(popped);
    assign fetch     = stored_any && 3'(after_pop) + 3'(fetched[0]) + 3'(fetched[1]) < 3'd3;
    assign arrive    = fetched[1];
    assign valid     = held != '0;
    assign data      = buffer[0][WIDTH-1:0];
    assign count     = stored + COUNT_W'(held) + COUNT_W'(fetched[0]) + COUNT_W'(fetched[1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        fetched <= '0;
        held    <= '0;
      end else begin
        fetched <= {fetched[0], fetch};
        held    <= after_pop + 2'(arrive);
      end
      if (popped) begin
        buffer[0] <= buffer[1];
        buffer[1] <= buffer[2];
      end
      if (arrive) buffer[after_pop] <= {fail, fix, read_data};
    end

    assign corrected     = popped && buffer[0][WIDTH];
    assign uncorrectable = popped && buffer[0][WIDTH+1];
  end

`ifndef SYNTHESIS
  // ERROR PLANTING
  // Simulation only: flips data bits of the word that is position places behind the oldest word
  // still in the RAM, as eng_ram does by address. Position 0 may be fetched in the clock of the call.
  function automatic bit plant_error(input int position, input int first_bit, input int second_bit = -1);
    logic [ADDR_W-1:0] address;
    if (position < 0 || position >= int'(stored)) return 1'b0;
    address = read_pointer + ADDR_W'(position);
    return u_ram.plant_error(int'(address), first_bit, second_bit);
  endfunction
`endif
endmodule
