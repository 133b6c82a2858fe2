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
endmodule
