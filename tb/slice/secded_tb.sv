// Exhaustive single and double flips through the SECDED codes.
module secded_check #(parameter int DATA_W = 64) (output int errors);
  localparam int CHECK_W = secded_pkg::check_bits(DATA_W);
  localparam int CODE_W  = DATA_W + CHECK_W;

  logic [DATA_W-1:0]  data;
  logic [CHECK_W-1:0] check;
  logic [CODE_W-1:0]  flips;
  logic [DATA_W-1:0]  corrected;
  logic               single_error, double_error;

  secded_enc #(.DATA_W(DATA_W)) encode (.data(data), .check(check));
  secded_dec #(.DATA_W(DATA_W)) decode (
    .data(data ^ flips[DATA_W-1:0]), .check(check ^ flips[CODE_W-1:DATA_W]),
    .corrected(corrected), .single_error(single_error), .double_error(double_error));

  initial begin
    errors = 0;
    for (int trial = 0; trial < 4; trial++) begin
      for (int b = 0; b < DATA_W; b++) data[b] = 1'($urandom);
      flips = '0;
      #1;
      if (corrected != data || single_error || double_error) errors++;
      for (int i = 0; i < CODE_W; i++) begin
        flips = '0;
        flips[i] = 1'b1;
        #1;
        if (corrected != data || !single_error || double_error) errors++;
        for (int j = i + 1; j < CODE_W; j++) begin
          flips[j] = 1'b1;
          #1;
          if (single_error || !double_error) errors++;
          flips[j] = 1'b0;
        end
      end
    end
  end
endmodule

module secded_tb;
  int errors [5];
  secded_check #(.DATA_W(64)) wide   (.errors(errors[0]));
  secded_check #(.DATA_W(11)) entry  (.errors(errors[1]));
  secded_check #(.DATA_W(22)) link   (.errors(errors[2]));
  secded_check #(.DATA_W(10)) slot   (.errors(errors[3]));
  secded_check #(.DATA_W(73)) exch   (.errors(errors[4]));
  initial begin
    #100000;
    $display("secded: 64/%0d 11/%0d 22/%0d 10/%0d 73/%0d bad decodes",
             errors[0], errors[1], errors[2], errors[3], errors[4]);
    if (errors.sum() == 0) $display("secded: PASS");
    else $display("secded: FAIL");
    $finish;
  end
endmodule
