// Round-robin record dispatch to the back-end and completion routing to the slices.
module dispatch_scheduler (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               back_up,

  // RECORDS FROM THE SLICES
  input  logic [3:0]                         rec_valid,
  output logic [3:0]                         rec_ready,
  input  logic [3:0][ficon_pkg::REC_BITS-1:0] rec,

  // BACK-END RECORDS
  output logic                               bd_rec_valid,
  input  logic                               bd_rec_ready,
  output logic [ficon_pkg::REC_BITS-1:0]     bd_rec_data,

  // BACK-END COMPLETIONS
  input  logic                               be_cpl_valid,
  output logic                               be_cpl_ready,
  input  logic [ficon_pkg::CPL_BITS-1:0]     be_cpl_data,

  // COMPLETIONS TO THE SLICES
  output logic [3:0]                         cpl_valid,
  input  logic [3:0]                         cpl_ready,
  output ficon_pkg::completion_t [3:0]       cpl,

  // EVENTS
  output logic                               ev_dispatch,
  output logic                               ev_abort,
  output logic                               ev_completion,
  output logic                               ev_completion_drop,
  output logic                               ev_record_drop
);
  import ficon_pkg::*;

  localparam int CPL_DEPTH = 8;

  // RECORD ARBITER
  // Records are taken only while the back-end link is up. A record still held here at a loss is dropped,
  // because its slice already counts it as sent and ends its exchange with the loss.
  logic [1:0] last_slice, grant_slice;
  logic       grant, load;

  always_comb begin
    logic [7:0] doubled;
    logic [1:0] offset;
    doubled = {rec_valid, rec_valid} >> (last_slice + 2'd1);
    grant   = 1'b0;
    offset  = '0;
    for (int i = 0; i < 4; i++)
      if (!grant && doubled[i]) begin
        grant  = 1'b1;
        offset = 2'(i);
      end
    grant_slice = last_slice + 2'd1 + offset;
  end

  assign load = back_up && grant && (!bd_rec_valid || bd_rec_ready);

  always_comb
    for (int s = 0; s < 4; s++) rec_ready[s] = load && grant_slice == 2'(s);

  always_ff @(posedge clk) begin
    if (rst) begin
      bd_rec_valid <= 1'b0;
      last_slice   <= 2'd3;
    end else if (!back_up) begin
      bd_rec_valid <= 1'b0;
    end else if (load) begin
      bd_rec_valid <= 1'b1;
      last_slice   <= grant_slice;
    end else if (bd_rec_ready) begin
      bd_rec_valid <= 1'b0;
    end
    if (load) bd_rec_data <= rec[grant_slice];
  end

  assign ev_dispatch    = bd_rec_valid && bd_rec_ready && bd_rec_data[31:28] == REC_DISPATCH;
  assign ev_abort       = bd_rec_valid && bd_rec_ready && bd_rec_data[31:28] == REC_ABORT;
  assign ev_record_drop = bd_rec_valid && !back_up;

  // COMPLETION ROUTING
  // Buffered completions are flushed at a back-end loss, since the slices end those exchanges anyway.
  logic [1:0]  target;
  logic        type_ok;
  logic [3:0]  cpl_full, cpl_push, cpl_flush;
  completion_t incoming;

  assign target  = be_cpl_data[11:10];
  assign type_ok = be_cpl_data[31:28] == CPL_TYPE;

  always_comb begin
    incoming           = '0;
    incoming.slot      = be_cpl_data[9:0];
    incoming.status    = be_cpl_data[27:24];
    incoming.device    = be_cpl_data[63:48];
    incoming.ccw_index = be_cpl_data[47:32];
    incoming.sense     = be_cpl_data[95:64];
  end

  assign be_cpl_ready = back_up && (!be_cpl_valid || !type_ok || !cpl_full[target]);

  for (genvar s = 0; s < 4; s++) begin : g_cpl
    assign cpl_push[s]  = be_cpl_valid && be_cpl_ready && type_ok && target == 2'(s);
    assign cpl_flush[s] = !back_up && cpl_valid[s];
    eng_fifo #(.DEPTH(CPL_DEPTH), .WIDTH($bits(completion_t)), .ECC(1'b0)) u_cpl (
      .clk, .rst (rst || !back_up),
      .push (cpl_push[s]), .push_data(incoming), .full(cpl_full[s]),
      .pop (cpl_valid[s] && cpl_ready[s]), .valid(cpl_valid[s]), .data(cpl[s]),
      .count (), .corrected(), .uncorrectable()
    );
  end

  assign ev_completion      = |cpl_push;
  assign ev_completion_drop = (be_cpl_valid && be_cpl_ready && !type_ok) || |cpl_flush;
endmodule
