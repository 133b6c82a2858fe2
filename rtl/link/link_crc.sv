// CRC-32 (reflected 0xEDB88320) over BITS data bits, bit 0 first, BITS up to 32.
module link_crc #(
  parameter int BITS = 32
) (
  input  logic [31:0]     crc_in,
  input  logic [BITS-1:0] data,
  output logic [31:0]     crc_out
);
  // Bit-serial reference, used only to build the XOR matrix
  function automatic logic [31:0] serial(input logic [31:0] state);
    for (int i = 0; i < BITS; i++)
      state = (state >> 1) ^ (state[0] ? 32'hEDB88320 : 32'h0);
    return state;
  endfunction

  function automatic logic [31:0] row(input int out_bit);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      logic [31:0] column;
      column = serial(32'h1 << j);
      result[j] = column[out_bit];
    end
    return result;
  endfunction

  // Data bit i always meets state bit i, so the step is a matrix applied to
  // their sum. One flat XOR a bit lets synthesis build a shallow tree.
  wire [31:0] sum = crc_in ^ 32'(data);

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [31:0] ROW = row(i);
    assign crc_out[i] = ^(sum & ROW);
  end
endmodule
