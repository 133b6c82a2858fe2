`timescale 1ps/1ps
// Behavioural model of the ECP5 block RAM for netlist simulation, with equal widths on both ports.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  // The netlists use no initial contents, output registers, chip selects or inverted
  // clocks, and give both ports one width. Anything else stops the simulation rather
  // than run on a model that does not cover it.
  localparam integer WIDTH = DATA_WIDTH_A;
  localparam integer SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;

  wire [6399:0] init_all = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
                            INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
                            INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
                            INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
                            INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
                            INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
                            INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
                            INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || (WIDTH != 36 && WIDTH != 18 && WIDTH != 9 && WIDTH != 4 && WIDTH != 2 && WIDTH != 1) ||
        REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || init_all != 6400'h0) begin
      $display("FAIL: DP16KD %m uses a configuration the netlist model does not cover");
      $finish;
    end
  end

  // STORAGE
  // 512 x 36, 1,024 x 18 or 2,048 x 9 bits with parity, and 16,384 bits in the
  // narrower modes. Ports of one block always have the same width here.
  localparam integer DEPTH = WIDTH >= 9 ? 18432 / WIDTH : 16384 / WIDTH;

  reg [WIDTH-1:0] words [0:DEPTH-1];
  integer index;
  initial for (index = 0; index < DEPTH; index = index + 1) words[index] = '0;

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // In the 36-bit mode port A writes and port B reads, with the high half of the word on
  // the B data pins. The address bits below the word are byte enables in the 18 and
  // 36-bit modes.
  wire [35:0]      wide_a  = WIDTH == 36 ? {data_b, data_a} : {18'b0, data_a};
  wire [35:0]      wide_b  = data_b;
  wire [WIDTH-1:0] write_a = wide_a[WIDTH-1:0];
  wire [WIDTH-1:0] write_b = wide_b[WIDTH-1:0];
  wire [13:0]      word_a  = address_a >> SHIFT;
  wire [13:0]      word_b  = address_b >> SHIFT;

  function [WIDTH-1:0] byte_mask(input [13:0] address);
    integer i;
    begin
      byte_mask = {WIDTH{1'b1}};
      if (WIDTH == 36 || WIDTH == 18)
        for (i = 0; i < WIDTH / 9; i = i + 1) byte_mask[9*i +: 9] = {9{address[i]}};
    end
  endfunction

  reg [WIDTH-1:0] out_a, out_b;
  initial begin
    out_a = '0;
    out_b = '0;
  end

  // PORT A
  always @(posedge CLKA or posedge RSTA) begin
    if (RSTA) begin
      out_a <= '0;
    end else if (CEA) begin
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
        out_a <= words[word_a];
      else if (WRITEMODE_A == "WRITETHROUGH")
        out_a <= (words[word_a] & ~byte_mask(address_a)) | (write_a & byte_mask(address_a));
      if (WEA)
        words[word_a] <= (words[word_a] & ~byte_mask(address_a)) | (write_a & byte_mask(address_a));
    end
  end

  // PORT B
  always @(posedge CLKB or posedge RSTB) begin
    if (RSTB) begin
      out_b <= '0;
    end else if (CEB) begin
      if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
        out_b <= words[word_b];
      else if (WRITEMODE_B == "WRITETHROUGH")
        out_b <= (words[word_b] & ~byte_mask(address_b)) | (write_b & byte_mask(address_b));
      if (WEB && WIDTH != 36)
        words[word_b] <= (words[word_b] & ~byte_mask(address_b)) | (write_b & byte_mask(address_b));
    end
  end

  wire [35:0] wide_out_a = out_a;
  wire [35:0] wide_out_b = out_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
         WIDTH == 36 ? wide_out_b[17:0] : wide_out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
         WIDTH == 36 ? wide_out_b[35:18] : wide_out_b[17:0];
endmodule
