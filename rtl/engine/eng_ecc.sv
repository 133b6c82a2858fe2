// Extended Hamming SECDED code over a parameterized data width.

// ENCODER
module eng_ecc_enc #(
  parameter int WIDTH = 64,
  parameter int CHECK = $clog2(WIDTH + $clog2(WIDTH + 1) + 1) + 1
) (
  input  logic [WIDTH-1:0]       data,
  output logic [WIDTH+CHECK-1:0] code
);
  localparam int HAMMING = CHECK - 1;
  localparam int TOP     = WIDTH + HAMMING;

  // Bit 0 is the overall parity, bits 1..TOP are Hamming positions.
  always_comb begin
    code = '0;
    for (int p = 1; p <= TOP; p++)
      if ((p & (p - 1)) != 0) code[p] = data[p - $clog2(p + 1) - 1];
    for (int i = 0; i < HAMMING; i++) begin
      logic bit_value;
      bit_value = 1'b0;
      for (int p = 1; p <= TOP; p++)
        if (((p >> i) & 1) == 1 && (p & (p - 1)) != 0) bit_value ^= code[p];
      code[1 << i] = bit_value;
    end
    code[0] = ^code[TOP:1];
  end
endmodule

// DECODER
module eng_ecc_dec #(
  parameter int WIDTH = 64,
  parameter int CHECK = $clog2(WIDTH + $clog2(WIDTH + 1) + 1) + 1
) (
  input  logic [WIDTH+CHECK-1:0] code,
  output logic [WIDTH-1:0]       data,
  output logic                   corrected,
  output logic                   uncorrectable
);
  localparam int HAMMING = CHECK - 1;
  localparam int TOP     = WIDTH + HAMMING;

  logic [HAMMING-1:0] syndrome;
  logic               parity;
  logic [TOP:0]       fixed;

  always_comb begin
    for (int i = 0; i < HAMMING; i++) begin
      syndrome[i] = 1'b0;
      for (int p = 1; p <= TOP; p++)
        if (((p >> i) & 1) == 1) syndrome[i] ^= code[p];
    end
    parity = ^code;

    fixed = code;
    if (parity)
      for (int p = 1; p <= TOP; p++)
        if (syndrome == HAMMING'(p)) fixed[p] = ~code[p];

    for (int p = 1; p <= TOP; p++)
      if ((p & (p - 1)) != 0) data[p - $clog2(p + 1) - 1] = fixed[p];

    corrected     = parity;
    uncorrectable = !parity && syndrome != '0;
  end
endmodule
