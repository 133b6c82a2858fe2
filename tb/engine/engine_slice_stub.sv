// Stand-in slice for engine tests: one record per command, one good status per chain end.
module engine_slice #(parameter int VARIANT = ficon_pkg::VARIANT_DISK, parameter int SLICE = 0) (
  input  logic clk, rst, output logic ready,
  input  logic op_valid, output logic op_ready, input ficon_pkg::slice_op_t op,
  input  logic cpl_valid, output logic cpl_ready, input ficon_pkg::completion_t cpl,
  output logic rec_valid, input logic rec_ready, output logic [255:0] rec,
  input  logic ans_valid, input ficon_pkg::replay_answer_t ans, output logic ans_taken,
  output logic ev_valid, input logic ev_ready, output ficon_pkg::slice_event_t ev,
  output logic free_valid, output logic [9:0] free_slot,
  output logic win_valid, output logic win_assign, output logic [ficon_pkg::WIN_W-1:0] win_window, output logic [9:0] win_slot,
  input  logic front_up, back_up, output logic rec_dropped,
  input  logic [31:0] cycle, output logic [15:0] events);
  import ficon_pkg::*;

  logic [3:0] warm;
  always_ff @(posedge clk)
    if (rst) warm <= '0;
    else if (!warm[3]) warm <= warm + 1'b1;
  assign ready = warm[3];
  assign ans_taken = 1'b0;

  // RINGS
  logic [255:0] rec_ring [256];
  slice_event_t ev_ring [256];
  logic [9:0]   free_ring [256];
  logic [7:0]   rec_head, rec_tail, ev_head, ev_tail, free_head, free_tail;
  logic [15:0]  ox_of [1024];
  logic [15:0]  dev_of [1024];
  logic [16:0]  last_of [1024];   // {valid, k} of the chain-end CCW

  assign op_ready  = ready;
  assign cpl_ready = ready;
  assign rec_valid = rec_head != rec_tail;
  assign rec       = rec_ring[rec_head];
  assign ev_valid  = ev_head != ev_tail;
  assign ev        = ev_ring[ev_head];

  always_ff @(posedge clk) begin
    free_valid <= 1'b0;
    if (rst) begin
      rec_head <= '0; rec_tail <= '0;
      ev_head <= '0; ev_tail <= '0;
      free_head <= '0; free_tail <= '0;
    end else begin
      if (rec_valid && rec_ready) rec_head <= rec_head + 1'b1;
      if (ev_valid && ev_ready) ev_head <= ev_head + 1'b1;
      // A first command carries the front-loss count in its CCW index, and its k is 0.
      if (op_valid && op_ready && op.kind == OP_CMD) begin
        rec_ring[rec_tail] <= {cycle, 64'h0, op.ox_id, 16'h0, op.buffer, op.command, op.ccw_flags, op.count,
                               op.device, op.first ? 16'h0 : op.ccw_index, REC_DISPATCH, 3'b000, op.retry, 12'h0,
                               2'(SLICE), op.slot};
        rec_tail <= rec_tail + 1'b1;
        if (op.first) begin
          ox_of[op.slot]  <= op.ox_id;
          dev_of[op.slot] <= op.device;
        end
        if (!op.ccw_flags[CCWF_CC - 16]) last_of[op.slot] <= {1'b1, op.first ? 16'h0 : op.ccw_index};
      end
      if (op_valid && op_ready && op.kind == OP_ACKED) begin
        free_ring[free_tail] <= op.slot;
        free_tail <= free_tail + 1'b1;
      end
      if (cpl_valid && cpl_ready && last_of[cpl.slot] == {1'b1, cpl.ccw_index}) begin
        ev_ring[ev_tail] <= '{kind: EV_STATUS, slot: cpl.slot, ox_id: ox_of[cpl.slot],
                              status: cpl.status == CS_OK ? ST_GOOD : ST_UNIT_CHECK, ccw_index: cpl.ccw_index,
                              window: 3'd0, sense: cpl.sense, device: dev_of[cpl.slot]};
        ev_tail <= ev_tail + 1'b1;
      end
      if (free_head != free_tail) begin
        free_valid <= 1'b1;
        free_slot  <= free_ring[free_head];
        free_head  <= free_head + 1'b1;
      end
    end
  end

  assign win_valid  = 1'b0;
  assign win_assign = 1'b0;
  assign win_window = '0;
  assign win_slot   = '0;
  assign events     = '0;
  assign rec_dropped = 1'b0;
endmodule
