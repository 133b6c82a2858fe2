// Dispatch tap: each record a slice forms, handed to the reference model before any FIFO.
module ficon_model_tap #(
  parameter int SLICE = 0
) (
  input logic        clk,
  input logic        push,
  input logic        dispatch,
  input logic        retry,
  input logic [9:0]  slot,
  input logic [15:0] device,
  input logic [15:0] k,
  input logic [15:0] ox
);
  import "DPI-C" function void tb_engine_record(input bit [255:0] rec);
  import "DPI-C" function void tb_dispatch_tap_present();

  initial tb_dispatch_tap_present();

  // The credit that a dispatch raises is formed in the same clock, so a credit IU at the
  // front pins can precede this record's arrival at the back-end pins by the whole
  // record path. The model compares credits with what it has seen here.
  always @(posedge clk) begin
    if (push) begin
      bit [255:0] record;
      record = '0;
      record[31:0]    = {dispatch ? 4'h1 : 4'h2, 3'b0, retry, 12'b0, 2'(SLICE), slot};
      record[63:32]   = {device, k};
      record[159:128] = {ox, 16'b0};
      tb_engine_record(record);
    end
  end
endmodule

bind engine_slice ficon_model_tap #(.SLICE(SLICE)) u_model_tap (
  .clk(clk), .push(w_make_record), .dispatch(wd.dispatch), .retry(wd.dispatch && wd.head_retry),
  .slot(w_slot), .device(16'(w_device)), .k(16'(w_head_k)), .ox(w_ox)
);

// Delivery tap: each op as it enters a slice, so the model orders every device queue by delivery
// and knows when each slice learns of a back-end loss and return.
module ficon_model_op_tap #(
  parameter int SLICE = 0
) (
  input logic                 clk,
  input logic                 take,
  input ficon_pkg::slice_op_t op
);
  import "DPI-C" function void tb_slice_op(input bit [159:0] words);
  import "DPI-C" function void tb_delivery_tap_present();

  initial tb_delivery_tap_present();

  always @(posedge clk) begin
    if (take && (op.kind == ficon_pkg::OP_CMD || op.kind == ficon_pkg::OP_DATAHDR
                 || op.kind == ficon_pkg::OP_BACK_LOSS || op.kind == ficon_pkg::OP_BACK_UP)) begin
      bit [159:0] words;
      words = '0;
      words[31:0]    = {op.kind, op.first, op.retry, op.credited, 13'b0, 2'(SLICE), op.slot};
      words[63:32]   = {op.ox_id, op.ccw_index};
      words[95:64]   = {op.device, 16'b0};
      words[127:96]  = {op.command, op.ccw_flags, op.count};
      words[159:128] = op.buffer;
      tb_slice_op(words);
    end
  end
endmodule

bind engine_slice ficon_model_op_tap #(.SLICE(SLICE)) u_model_op_tap (
  .clk(clk), .take(op_valid && op_ready), .op(op)
);

// Front tap: the engine's front port and the statuses that the status builder takes from the park, for
// the model's front-loss checks. A transfer is reported ahead of a level change in the same clock, so an
// IU in the clock of a rise counts as presented before it.
module ficon_model_front_tap (
  input logic                                  clk,
  input logic                                  iu_take,
  input logic [ficon_pkg::IU_IN_BITS-1:0]      iu_data,
  input logic [5:0]                            iu_bytes,
  input logic                                  front_up,
  input logic                                  ack_valid,
  input logic [ficon_pkg::RXID_W-1:0]          ack_tag,
  input logic                                  park_take,
  input logic                                  park_kept,
  input ficon_pkg::slice_event_t               park_event
);
  import "DPI-C" function void tb_front_iu(input bit [319:0] words, input int bytes);
  import "DPI-C" function void tb_front_level(input int up);
  import "DPI-C" function void tb_front_ack(input int tag);
  import "DPI-C" function void tb_park_status(input bit [127:0] words, input int discarded);
  import "DPI-C" function void tb_front_tap_present();

  initial tb_front_tap_present();

  bit level = 1'b0;

  always @(posedge clk) begin
    if (iu_take) tb_front_iu(320'(iu_data), int'(iu_bytes));
    if (park_take) begin
      bit [127:0] words;
      words = '0;
      words[31:0]   = {ficon_pkg::IU_STATUS, park_event.status, park_event.ccw_index, 8'h0};
      words[63:32]  = {park_event.ox_id, 16'hFFFF};
      words[95:64]  = park_event.sense;
      words[127:96] = {park_event.device, 16'h0};
      tb_park_status(words, park_kept ? 0 : 1);
    end
    if (ack_valid) tb_front_ack(int'(ack_tag));
    if (front_up !== level) begin
      level = front_up === 1'b1;
      tb_front_level(level ? 1 : 0);
    end
  end
endmodule

// The builder keeps a popped park word only when it granted it a clock earlier and its level is still up
bind engine ficon_model_front_tap u_model_front_tap (
  .clk(clk), .iu_take(fr_iu_valid && fr_iu_ready), .iu_data(fr_iu_data), .iu_bytes(fr_iu_bytes),
  .front_up(front_up), .ack_valid(ft_ack_valid), .ack_tag(ft_ack_tag),
  .park_take(u_status.park_valid && u_status.park_ready), .park_kept(u_status.keep && u_status.front_up),
  .park_event(u_status.park_event)
);
