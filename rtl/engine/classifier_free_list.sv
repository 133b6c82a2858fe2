// Free-slot list of one slice with a two-slot output buffer.
module classifier_free_list #(
  localparam int SLOTS   = ficon_pkg::SLOTS_PER_SLICE,
  localparam int SLOT_W  = ficon_pkg::SLOT_W,
  localparam int COUNT_W = $clog2(SLOTS + 3)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               push,
  input  logic [SLOT_W-1:0]  push_slot,
  input  logic               pop,
  output logic               valid,
  output logic [SLOT_W-1:0]  slot,
  output logic [COUNT_W-1:0] count,          // free slots, buffer included
  output logic               corrected,
  output logic               uncorrectable
);
  logic               list_valid, list_pop, spare_valid;
  logic [SLOT_W-1:0]  list_slot, spare_slot;
  logic [COUNT_W-1:0] list_count;

  eng_fifo #(.DEPTH(SLOTS), .WIDTH(SLOT_W), .ECC(1'b1), .PIPELINED(1'b1)) u_list (
    .clk, .rst,
    .push, .push_data(push_slot), .full(),
    .pop (list_pop), .valid(list_valid), .data(list_slot),
    .count (list_count), .corrected, .uncorrectable
  );

  // The buffer refills from registers alone, so the list's count and fetch logic stays out of the
  // admission and resume decisions that pop it.
  assign list_pop = list_valid && !(valid && spare_valid);
  assign count    = list_count + COUNT_W'(valid) + COUNT_W'(spare_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid       <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop || !valid) begin
      valid       <= spare_valid || list_pop;
      spare_valid <= spare_valid && list_pop;
    end else if (!spare_valid) begin
      spare_valid <= list_pop;
    end
    if (pop || !valid) slot <= spare_valid ? spare_slot : list_slot;
    if ((pop || !valid) ? spare_valid : !spare_valid) spare_slot <= list_slot;
  end
endmodule
