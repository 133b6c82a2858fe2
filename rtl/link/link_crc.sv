// CRC-32 (reflected 0xEDB88320) over BITS data bits, bit 0 first.
module link_crc #(
  parameter int BITS = 32
) (
  input  logic [31:0]     crc_in,
  input  logic [BITS-1:0] data,
  output logic [31:0]     crc_out
);
  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < BITS; i++)
      crc_out = (crc_out >> 1) ^ ((crc_out[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
  end
endmodule
