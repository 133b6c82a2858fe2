// Quad-SPI register port slave, oversampled in the register clock.
module shell_qspi (
  input  logic        clk,               // register clock, at least 4x SCK
  input  logic        rst,               // board reset, pin sampling
  input  logic        port_rst,          // host port reset, transactions

  input  logic        sck,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic        io_oe,

  output logic [15:0] address,
  output logic        write,             // one-clock pulse, address and write_data valid
  output logic [31:0] write_data,
  output logic        read_start,        // one-clock pulse at the end of the address
  input  logic [31:0] read_data          // taken at the last turnaround clock
);
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;

  localparam int ADDRESS_END    = 6;     // SCK rising edges, counted from 1
  localparam int TURNAROUND_END = 10;
  localparam int WRITE_END      = 14;
  localparam int READ_END       = 18;

  logic        sck_sync, sck_seen, cs_n_sync;
  logic        armed;                    // CS# seen high since the port reset
  logic [3:0]  io_sync;
  logic        rise;
  logic [4:0]  count;
  logic [7:0]  command;
  logic [31:0] shift_in;
  logic [31:0] shift_out;

  // SAMPLING
  // SCK and IO pass through synchronizers of equal depth, so the IO nibble
  // taken at a detected SCK edge is the one the master set up for it.
  shell_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_cs (.clk, .rst, .d(cs_n), .q(cs_n_sync));
  shell_sync #(.WIDTH(5)) sync_bus (.clk, .rst, .d({sck, io_in}), .q({sck_sync, io_sync}));

  always_ff @(posedge clk or posedge rst)
    if (rst) sck_seen <= 1'b0;
    else     sck_seen <= sck_sync;

  assign rise = sck_sync && !sck_seen && !cs_n_sync && armed;

  // PORT RESET
  // The pins are sampled through a port reset, so a transaction that began
  // during the reset is seen as such and skipped until CS# rises.
  always_ff @(posedge clk or posedge port_rst)
    if (port_rst) armed <= 1'b0;
    else if (cs_n_sync) armed <= 1'b1;

  // TRANSACTION
  // Read data is changed two or three register clocks after each detected
  // rising edge. At the 12.5 MHz SCK limit that lands after the falling edge
  // and before the next rising edge.
  always_ff @(posedge clk or posedge port_rst)
    if (port_rst) begin
      count      <= '0;
      command    <= '0;
      shift_in   <= '0;
      shift_out  <= '0;
      address    <= '0;
      write      <= 1'b0;
      write_data <= '0;
      read_start <= 1'b0;
      io_oe      <= 1'b0;
    end else begin
      write      <= 1'b0;
      read_start <= 1'b0;

      if (cs_n_sync) begin
        count <= '0;
        io_oe <= 1'b0;
      end else if (rise) begin
        if (count != '1) count <= count + 1'b1;
        shift_in <= {shift_in[27:0], io_sync};

        case (5'(count + 1'b1))
          5'd2: command <= {shift_in[3:0], io_sync};
          5'(ADDRESS_END): begin
            address    <= {shift_in[11:0], io_sync};
            read_start <= command == CMD_READ;
          end
          5'(TURNAROUND_END): if (command == CMD_READ) begin
            shift_out <= read_data;
            io_oe     <= 1'b1;
          end
          5'(WRITE_END): if (command == CMD_WRITE) begin
            write      <= 1'b1;
            write_data <= {shift_in[27:0], io_sync};
          end
          default: ;
        endcase

        if (count + 1'b1 > 5'(TURNAROUND_END) && count + 1'b1 < 5'(READ_END))
          shift_out <= {shift_out[27:0], 4'h0};
      end
    end

  assign io_out = shift_out[31:28];
endmodule
