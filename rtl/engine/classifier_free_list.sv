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
  logic               list_push, lost;
  logic [SLOT_W-1:0]  list_push_slot;

  // Every slot number is kept twice, each copy with its own code, so that an uncorrectable copy is
  // replaced by the other one and no slot is lost. The two FIFOs move in step.
  eng_fifo #(.DEPTH(SLOTS), .WIDTH(SLOT_W), .ECC(1'b1), .PIPELINED(1'b1)) u_list (
    .clk, .rst,
    .push (list_push), .push_data(list_push_slot), .full(),
    .pop (list_pop), .valid(list_valid), .data(main_slot),
    .count (list_count), .corrected(main_fix), .uncorrectable(main_fail)
  );

  eng_fifo #(.DEPTH(SLOTS), .WIDTH(SLOT_W), .ECC(1'b1), .PIPELINED(1'b1)) u_copy (
    .clk, .rst,
    .push (list_push), .push_data(list_push_slot), .full(),
    .pop (list_pop), .valid(), .data(copy_slot),
    .count (), .corrected(copy_fix), .uncorrectable(copy_fail)
  );

  assign list_slot     = main_fail ? copy_slot : main_slot;
  assign corrected     = main_fix || copy_fix || (main_fail != copy_fail);
  assign uncorrectable = main_fail && copy_fail;

  // The buffer refills from registers alone, so the list's count and fetch logic stays out of the
  // admission and resume decisions that pop it. A number with both copies uncorrectable is left out.
  assign list_pop  = list_valid && !(valid && spare_valid);
  assign list_load = list_pop && !uncorrectable;
  assign count     = list_count + COUNT_W'(valid) + COUNT_W'(spare_valid);

  // LOST NUMBER SEARCH
  // A number lost in both copies is found again from the XOR of the numbers the list should hold.
  // At the loss that sum is copied, every number popped while the noted words leave is added to
  // the copy, and what remains is the lost number. A parity bit kept from the numbers themselves
  // catches a flipped bit in the sum or the copy. A restore waiting or pushed in the clock of the
  // loss counts as held but comes after the noted words, so it is taken out of the copy.
  logic [SLOT_W-1:0]  sum, found, found_next, restore_slot, start_found;
  logic               sum_parity, found_parity, found_parity_next, start_parity;
  logic [COUNT_W-1:0] left, left_inverse;      // noted words still to leave the list, and its complement
  logic               searching, lost_again, restore_valid, restore_push, finish, finish_ok;

  assign lost              = list_pop && uncorrectable;
  assign restore_push      = restore_valid && !push;
  assign list_push         = push || restore_push;
  assign list_push_slot    = push ? push_slot : restore_slot;
  assign found_next        = found ^ (list_load ? list_slot : '0);
  assign found_parity_next = found_parity ^ (list_load && ^list_slot);
  assign start_found       = sum ^ (restore_valid ? restore_slot : '0);
  assign start_parity      = sum_parity ^ (restore_valid && ^restore_slot);

  // The search ends with the last noted pop, or at once when the lost word was the last one. A
  // second loss, a parity that disagrees or a restore still waiting returns nothing, and the
  // copy is then taken out of the sum so that it matches the list again. The parity follows the
  // copy pop by pop and cannot see a wrong count, so the count is kept twice: the search ends when
  // either reaches the last word, and returns nothing when they differ. The second one is kept
  // inverted, so that synthesis does not merge the two registers into one.
  always_comb begin
    logic [SLOT_W-1:0] result;
    logic              result_parity, again;
    finish        = searching ? list_pop && (left == COUNT_W'(1) || left_inverse == ~COUNT_W'(1))
                              : lost && list_count == COUNT_W'(1);
    result        = searching ? found_next : start_found;
    result_parity = searching ? found_parity_next : start_parity;
    again         = searching && (lost_again || lost || left != ~left_inverse);
    finish_ok     = !again && ^result == result_parity && !(restore_valid && !restore_push);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum           <= '0;
      sum_parity    <= 1'b0;
      searching     <= 1'b0;
      restore_valid <= 1'b0;
    end else begin
      sum        <= sum ^ (push ? push_slot : '0) ^ (list_load ? list_slot : '0)
                        ^ (finish && !finish_ok ? (searching ? found_next : start_found) : '0);
      sum_parity <= sum_parity ^ (push && ^push_slot) ^ (list_load && ^list_slot)
                               ^ (finish && !finish_ok && (searching ? found_parity_next : start_parity));
      if (finish) searching <= 1'b0;
      else if (lost && !searching) searching <= 1'b1;
      if (finish && finish_ok) restore_valid <= 1'b1;
      else if (restore_push) restore_valid <= 1'b0;
    end

    if (lost && !searching) begin
      found        <= start_found;
      found_parity <= start_parity;
      left         <= list_count - 1'b1;
      left_inverse <= ~(list_count - 1'b1);
      lost_again   <= 1'b0;
    end else if (searching && list_pop) begin
      found        <= found_next;
      found_parity <= found_parity_next;
      left         <= left - 1'b1;
      left_inverse <= left_inverse + 1'b1;
      if (lost) lost_again <= 1'b1;
    end
    if (finish && finish_ok) restore_slot <= searching ? found_next : start_found;
  end

  // OUTPUT BUFFER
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
