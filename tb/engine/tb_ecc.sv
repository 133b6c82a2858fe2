// SECDED encoder and decoder over several widths, single and double errors.
module tb_ecc;
  int passed = 0, failed = 0;

  task automatic report(string name, int errors);
    if (errors == 0) begin passed++; $display("CASE %s PASS", name); end
    else begin failed++; $display("CASE %s FAIL (%0d errors)", name, errors); end
  endtask

  // WIDTHS UNDER TEST
  localparam int W1 = 1, W9 = 9, W64 = 64, W129 = 129;
  localparam int C1   = $clog2(W1 + $clog2(W1 + 1) + 1) + 1;
  localparam int C9   = $clog2(W9 + $clog2(W9 + 1) + 1) + 1;
  localparam int C64  = $clog2(W64 + $clog2(W64 + 1) + 1) + 1;
  localparam int C129 = $clog2(W129 + $clog2(W129 + 1) + 1) + 1;

  logic [W1-1:0]   d1, o1;     logic [W1+C1-1:0]     c1, e1;   logic f1, u1;
  logic [W9-1:0]   d9, o9;     logic [W9+C9-1:0]     c9, e9;   logic f9, u9;
  logic [W64-1:0]  d64, o64;   logic [W64+C64-1:0]   c64, e64; logic f64, u64;
  logic [W129-1:0] d129, o129; logic [W129+C129-1:0] c129, e129; logic f129, u129;

  eng_ecc_enc #(.WIDTH(W1))   enc1   (.data(d1),   .code(c1));
  eng_ecc_dec #(.WIDTH(W1))   dec1   (.code(e1),   .data(o1),   .corrected(f1),   .uncorrectable(u1));
  eng_ecc_enc #(.WIDTH(W9))   enc9   (.data(d9),   .code(c9));
  eng_ecc_dec #(.WIDTH(W9))   dec9   (.code(e9),   .data(o9),   .corrected(f9),   .uncorrectable(u9));
  eng_ecc_enc #(.WIDTH(W64))  enc64  (.data(d64),  .code(c64));
  eng_ecc_dec #(.WIDTH(W64))  dec64  (.code(e64),  .data(o64),  .corrected(f64),  .uncorrectable(u64));
  eng_ecc_enc #(.WIDTH(W129)) enc129 (.data(d129), .code(c129));
  eng_ecc_dec #(.WIDTH(W129)) dec129 (.code(e129), .data(o129), .corrected(f129), .uncorrectable(u129));

  // One macro body per width keeps the four checks identical.
`define ECC_SWEEP(W, C, D, CODE, E, O, F, U, NAME) \
  begin \
    int clean_errors, single_errors, double_errors; \
    clean_errors = 0; single_errors = 0; double_errors = 0; \
    for (int trial = 0; trial < 40; trial++) begin \
      for (int b = 0; b < W; b++) D[b] = $urandom_range(0, 1); \
      #1 E = CODE; #1; \
      if (O !== D || F || U) clean_errors++; \
      for (int i = 0; i < W + C; i++) begin \
        E = CODE; E[i] = ~E[i]; #1; \
        if (O !== D || !F || U) single_errors++; \
      end \
      for (int i = 0; i < W + C; i++) begin \
        int j; \
        j = (i + 1 + trial) % (W + C); \
        if (j == i) continue; \
        E = CODE; E[i] = ~E[i]; E[j] = ~E[j]; #1; \
        if (!U || F) double_errors++; \
      end \
    end \
    report({NAME, "_clean"}, clean_errors); \
    report({NAME, "_single_corrected"}, single_errors); \
    report({NAME, "_double_detected"}, double_errors); \
  end

  initial begin
    `ECC_SWEEP(W1, C1, d1, c1, e1, o1, f1, u1, "ecc_w1")
    `ECC_SWEEP(W9, C9, d9, c9, e9, o9, f9, u9, "ecc_w9")
    `ECC_SWEEP(W64, C64, d64, c64, e64, o64, f64, u64, "ecc_w64")
    `ECC_SWEEP(W129, C129, d129, c129, e129, o129, f129, u129, "ecc_w129")
    $display("SUMMARY tb_ecc %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
