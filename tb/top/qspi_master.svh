// QSPI master tasks, SCK 10 MHz unless qspi_half is changed, included inside a testbench module
// that declares qspi_sck, qspi_cs_n, qspi_out and qspi_oe, drives qspi_io from them and defines
// qspi_after_write, called once the last data nibble has been sampled.
real qspi_half = 50.0;

task automatic qspi_nibble_out(input logic [3:0] nibble);
  qspi_out = nibble;
  qspi_oe  = 1'b1;
  #(qspi_half);
  qspi_sck = 1'b1;
  #(qspi_half);
  qspi_sck = 1'b0;
endtask

task automatic qspi_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata);
  logic [7:0] command;
  command  = write ? 8'h02 : 8'h0B;
  rdata    = '0;
  qspi_sck = 1'b0;
  qspi_cs_n = 1'b0;
  qspi_nibble_out(command[7:4]);
  qspi_nibble_out(command[3:0]);
  for (int i = 3; i >= 0; i--) qspi_nibble_out(address[4*i +: 4]);
  if (write) begin
    for (int i = 7; i >= 0; i--) qspi_nibble_out(wdata[4*i +: 4]);
    qspi_after_write(address, wdata);
  end else begin
    qspi_oe = 1'b0;
    for (int i = 0; i < 4; i++) begin
      #(qspi_half);
      qspi_sck = 1'b1;
      #(qspi_half);
      qspi_sck = 1'b0;
    end
    for (int i = 7; i >= 0; i--) begin
      #(qspi_half);
      qspi_sck = 1'b1;
      rdata[4*i +: 4] = qspi_io;
      #(qspi_half);
      qspi_sck = 1'b0;
    end
  end
  qspi_oe = 1'b0;
  #(qspi_half);
  qspi_cs_n = 1'b1;
  #(4 * qspi_half);
endtask

task automatic qspi_write(input logic [15:0] address, input logic [31:0] data);
  logic [31:0] unused;
  qspi_access(1'b1, address, data, unused);
endtask

task automatic qspi_read(input logic [15:0] address, output logic [31:0] data);
  qspi_access(1'b0, address, '0, data);
endtask
