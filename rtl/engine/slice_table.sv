// Slice context table: one block RAM with a read and a write port, SECDED per part.
module slice_table #(
  parameter int DEPTH  = 512,
  parameter int DATA_W = 128,
  parameter int PARTS  = 1,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic [ADDR_W-1:0] read_address,   // stage N
  output logic [DATA_W-1:0] read_data,      // stage N+2, corrected
  output logic              corrected,      // stage N+3
  output logic              uncorrectable,  // stage N+3
  output logic [PARTS-1:0]  part_bad,       // stage N+3, uncorrectable per part
  input  logic              write,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [DATA_W-1:0] write_data
);
  localparam int PART_W  = DATA_W / PARTS;
  localparam int CHECK_W = secded_pkg::check_bits(PART_W);
  localparam int CODE_W  = PART_W + CHECK_W;

  // A width that does not split evenly would leave its top bits unstored
  if (DATA_W % PARTS != 0) begin : g_uneven
    $error("slice_table: DATA_W %0d is not a multiple of PARTS %0d", DATA_W, PARTS);
  end

  logic [PARTS*CODE_W-1:0] memory [DEPTH];
  logic [PARTS*CODE_W-1:0] write_code, read_code, raw;
  logic [PARTS-1:0]        part_corrected, part_uncorrectable;
  logic [PARTS*CHECK_W-1:0] syndrome;

  // STORAGE
  always_ff @(posedge clk) begin
    if (write) memory[write_address] <= write_code;
    read_code <= memory[read_address];
    raw       <= read_code;
  end

  // CODE PER PART
  for (genvar p = 0; p < PARTS; p++) begin : part
    logic [CHECK_W-1:0] check;

    secded_enc #(.DATA_W(PART_W)) encode (
      .data(write_data[p*PART_W +: PART_W]), .check(check));
    assign write_code[p*CODE_W +: CODE_W] = {check, write_data[p*PART_W +: PART_W]};

    secded_dec #(.DATA_W(PART_W)) decode (
      .data(raw[p*CODE_W +: PART_W]), .check(raw[p*CODE_W+PART_W +: CHECK_W]),
      .corrected(read_data[p*PART_W +: PART_W]), .single_error(), .double_error());

    // ERROR FLAGS
    // The flags come from the syndrome registered one clock later, off the data path.
    // An odd syndrome that matches no column (three or more flips) counts as corrected.
    logic [CHECK_W-1:0] recheck;

    secded_enc #(.DATA_W(PART_W)) syndrome_code (.data(raw[p*CODE_W +: PART_W]), .check(recheck));

    always_ff @(posedge clk)
      syndrome[p*CHECK_W +: CHECK_W] <= recheck ^ raw[p*CODE_W+PART_W +: CHECK_W];

    // The flag per part is decided before its register, so that a user can steer the word
    // by it in the next stage with no decode in front.
    logic [CHECK_W-1:0] early_syndrome;

    assign early_syndrome = recheck ^ raw[p*CODE_W+PART_W +: CHECK_W];

    always_ff @(posedge clk) part_bad[p] <= early_syndrome != '0 && !(^early_syndrome);

    assign part_corrected[p]     = ^syndrome[p*CHECK_W +: CHECK_W];
    assign part_uncorrectable[p] = syndrome[p*CHECK_W +: CHECK_W] != '0 && !part_corrected[p];
  end

  assign corrected     = |part_corrected;
  assign uncorrectable = |part_uncorrectable;

`ifndef SYNTHESIS
  // ERROR PLANTING
  // Simulation only: flips bits of a stored word, data bits numbered as written and then the check
  // bits of each part in turn. Two bits in one part make it uncorrectable, two in different parts are
  // two corrected errors. Returns 0 for a bad argument.
  function automatic int code_position(input int data_bit);
    if (data_bit >= DATA_W)
      return (data_bit - DATA_W) / CHECK_W * CODE_W + PART_W + (data_bit - DATA_W) % CHECK_W;
    return data_bit / PART_W * CODE_W + data_bit % PART_W;
  endfunction

  function automatic bit plant_error(input int address, input int first_bit, input int second_bit = -1);
    int first_position, second_position;
    if (address < 0 || address >= DEPTH || first_bit < 0 || first_bit >= PARTS * CODE_W
        || second_bit >= PARTS * CODE_W || second_bit == first_bit) return 1'b0;
    first_position  = code_position(first_bit);
    second_position = code_position(second_bit);
    memory[address][first_position] = !memory[address][first_position];
    if (second_bit >= 0) memory[address][second_position] = !memory[address][second_position];
    return 1'b1;
  endfunction
`endif
endmodule
