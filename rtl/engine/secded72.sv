// Hsiao SECDED codes: the 64/72 table code and a narrow variant for pointer tables.

// CHECK BIT COLUMNS
// Data bit i has the i-th odd-weight code of weight 3 or more as its column,
// taken by weight and then by value. Check bit j has the column 1 << j.
package secded_pkg;
  function automatic int check_bits(int data_width);
    int r;
    int reach;
    for (r = 3; r < 16; r++) begin
      reach = (1 << (r - 1)) - r;
      if (reach >= data_width) return r;
    end
    return 16;
  endfunction

  function automatic logic [2047:0] columns(int data_width, int checks);
    logic [2047:0] table_bits;
    int count;
    table_bits = '0;
    count = 0;
    for (int weight = 3; weight <= checks; weight += 2)
      for (int code = 0; code < (1 << checks); code++)
        if ($countones(code) == weight && count < data_width) begin
          table_bits[count*16 +: 16] = 16'(code);
          count++;
        end
    return table_bits;
  endfunction
endpackage

module secded_enc #(
  parameter int DATA_W  = 64,
  parameter int CHECK_W = secded_pkg::check_bits(DATA_W)
) (
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);
  localparam logic [2047:0] COLUMNS = secded_pkg::columns(DATA_W, CHECK_W);

  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_W; i++)
      if (data[i]) check ^= COLUMNS[i*16 +: CHECK_W];
  end
endmodule

module secded_dec #(
  parameter int DATA_W  = 64,
  parameter int CHECK_W = secded_pkg::check_bits(DATA_W)
) (
  input  logic [DATA_W-1:0]  data,
  input  logic [CHECK_W-1:0] check,
  output logic [DATA_W-1:0]  corrected,
  output logic               single_error,
  output logic               double_error
);
  logic [CHECK_W-1:0] expected;
  logic [CHECK_W-1:0] syndrome;
  logic [DATA_W-1:0]  flip;

  localparam logic [2047:0] COLUMNS = secded_pkg::columns(DATA_W, CHECK_W);

  secded_enc #(.DATA_W(DATA_W), .CHECK_W(CHECK_W)) encode (.data(data), .check(expected));

  assign syndrome = expected ^ check;

  always_comb
    for (int i = 0; i < DATA_W; i++)
      flip[i] = (syndrome == COLUMNS[i*16 +: CHECK_W]);

  // An odd syndrome that matches no column is three or more flips, so it is
  // reported as uncorrectable and the data is passed through unchanged.
  assign corrected    = data ^ flip;
  assign single_error = (^syndrome) && ((|flip) || ($countones(syndrome) == 1));
  assign double_error = (syndrome != '0) && !single_error;
endmodule

module secded72_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);
  secded_enc #(.DATA_W(64), .CHECK_W(8)) code (.data(data), .check(check));
endmodule

module secded72_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);
  secded_dec #(.DATA_W(64), .CHECK_W(8)) code (
    .data(data), .check(check), .corrected(corrected),
    .single_error(single_error), .double_error(double_error));
endmodule
