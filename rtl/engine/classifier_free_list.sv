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
  logic               list_valid, list_pop, list_load, spare_valid;
  logic [SLOT_W-1:0]  list_slot, spare_slot, main_slot, copy_slot;
  logic [COUNT_W-1:0] list_count;
  logic               main_fix, main_fail, copy_fix, copy_fail;

  // Every slot number is kept twice, each copy with its own code, so that an uncorrectable copy is
  // replaced by the other one and no slot is lost. The two FIFOs move in step.
  eng_fifo #(.DEPTH(SLOTS), .WIDTH(SLOT_W), .ECC(1'b1), .PIPELINED(1'b1)) u_list (
    .clk, .rst,
    .push, .push_data(push_slot), .full(),
    .pop (list_pop), .valid(list_valid), .data(main_slot),
    .count (list_count), .corrected(main_fix), .uncorrectable(main_fail)
  );

  eng_fifo #(.DEPTH(SLOTS), .WIDTH(SLOT_W), .ECC(1'b1), .PIPELINED(1'b1)) u_copy (
    .clk, .rst,
    .push, .push_data(push_slot), .full(),
    .pop (list_pop), .valid(), .data(copy_slot),
    .count (), .corrected(copy_fix), .uncorrectable(copy_fail)
  );

  assign list_slot     = main_fail ? copy_slot : main_slot;
  assign corrected     = main_fix || copy_fix || (main_fail != copy_fail);
  assign uncorrectable = main_fail && copy_fail;

  // The buffer refills from registers alone, so the list's count and fetch logic stays out of the
  // admission and resume decisions that pop it. A number with both copies uncorrectable is dropped.
  assign list_pop  = list_valid && !(valid && spare_valid);
  assign list_load = list_pop && !uncorrectable;
  assign count     = list_count + COUNT_W'(valid) + COUNT_W'(spare_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid       <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop || !valid) begin
      valid       <= spare_valid || list_load;
      spare_valid <= spare_valid && list_load;
    end else if (!spare_valid) begin
      spare_valid <= list_load;
    end
    if (pop || !valid) slot <= spare_valid ? spare_slot : list_slot;
    if ((pop || !valid) ? spare_valid : !spare_valid) spare_slot <= list_slot;
  end
endmodule
