// Simple dual-port RAM with registered read and optional SECDED per word.
module eng_ram #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 64,
  parameter bit ECC   = 1'b1,
  parameter bit PIPELINED = 1'b0,       // register the raw word before decoding, read latency 2
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              write,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read,
  input  logic [ADDR_W-1:0] read_address,
  output logic [WIDTH-1:0]  read_data,      // one clock after read, two if PIPELINED
  output logic              corrected,      // pulses with the read data
  output logic              uncorrectable
);
  localparam int CHECK = ECC ? $clog2(WIDTH + $clog2(WIDTH + 1) + 1) + 1 : 0;
  localparam int CODE_W = WIDTH + CHECK;

  logic [CODE_W-1:0] memory [DEPTH];
  logic [CODE_W-1:0] write_code, read_code, stored_code;
  logic              read_done, stored_done;

  always_ff @(posedge clk) begin
    if (write) memory[write_address] <= write_code;
    if (read) stored_code <= memory[read_address];
    stored_done <= read;
  end

  // The extra register keeps the block RAM clock-to-output delay out of the decoder path.
  if (PIPELINED) begin : g_pipelined
    always_ff @(posedge clk) begin
      read_code <= stored_code;
      read_done <= stored_done;
    end
  end else begin : g_direct
    assign read_code = stored_code;
    assign read_done = stored_done;
  end

  if (ECC) begin : g_ecc
    logic fix, fail;
    eng_ecc_enc #(.WIDTH(WIDTH)) u_enc (.data(write_data), .code(write_code));
    eng_ecc_dec #(.WIDTH(WIDTH)) u_dec (.code(read_code), .data(read_data), .corrected(fix), .uncorrectable(fail));
    assign corrected     = read_done && fix;
    assign uncorrectable = read_done && fail;
  end else begin : g_plain
    assign write_code    = write_data;
    assign read_data     = read_code;
    assign corrected     = 1'b0;
    assign uncorrectable = 1'b0;
  end

`ifndef SYNTHESIS
  // ERROR PLANTING
  // Simulation only: flips bits of a stored word, data bits numbered as written and then the check
  // bits (overall parity first), so a testbench can plant a single-bit error or, with two bits, an
  // uncorrectable one. Without ECC the stored bits are flipped as they are. Returns 0 for a bad argument.
  function automatic bit plant_error(input int address, input int first_bit, input int second_bit = -1);
    int position [2];
    int bits [2];
    bits = '{first_bit, second_bit};
    if (address < 0 || address >= DEPTH || first_bit < 0 || first_bit >= CODE_W || second_bit >= CODE_W
        || second_bit == first_bit) return 1'b0;
    for (int i = 0; i < 2; i++) begin
      position[i] = -1;
      if (!ECC || bits[i] < 0) position[i] = bits[i];
      else if (bits[i] == WIDTH) position[i] = 0;
      else if (bits[i] > WIDTH) position[i] = 1 << (bits[i] - WIDTH - 1);
      else
        for (int p = 1; p < CODE_W; p++)
          if ((p & (p - 1)) != 0 && p - $clog2(p + 1) - 1 == bits[i]) position[i] = p;
    end
    for (int i = 0; i < 2; i++)
      if (position[i] >= 0) memory[address][position[i]] = !memory[address][position[i]];
    return 1'b1;
  endfunction
`endif
endmodule
