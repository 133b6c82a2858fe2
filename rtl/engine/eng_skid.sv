// Register slices for the engine's unit boundaries, with valid, data and ready all taken from flops.
module eng_skid #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             open,         // input accepted only while high, one clock late
  input  logic             clear,        // drops every word held

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             busy          // a word is held in some stage
);
  logic [STAGES:0]            valid, ready;
  logic [STAGES:0][WIDTH-1:0] data;
  logic [STAGES-1:0]          holding;

  assign valid[0]      = in_valid;
  assign data[0]       = in_data;
  assign in_ready      = ready[0];
  assign out_valid     = valid[STAGES];
  assign out_data      = data[STAGES];
  assign ready[STAGES] = out_ready;
  assign busy          = |holding;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic             main_valid, spare_valid, ready_q;
    logic [WIDTH-1:0] main_data, spare_data;
    logic             take, drain, spare_next;

    // A word arriving while the output is stalled goes to the spare register. Ready upstream is the
    // registered emptiness of the spare, so it is low for exactly the clocks in which the spare is full.
    assign take       = valid[i] && ready_q;
    assign drain      = !main_valid || ready[i + 1];
    assign spare_next = spare_valid ? !drain : take && !drain;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        main_valid  <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        if (drain) main_valid <= spare_valid || take;
        spare_valid <= spare_next;
      end

      if (drain) main_data <= spare_valid ? spare_data : data[i];
      if (take && !drain && !spare_valid) spare_data <= data[i];
    end

    always_ff @(posedge clk)
      if (rst) ready_q <= 1'b0;
      else ready_q <= open && !clear && !spare_next;

    assign ready[i]     = ready_q;
    assign valid[i + 1] = main_valid;
    assign data[i + 1]  = main_data;
    assign holding[i]   = main_valid || spare_valid;
  end
endmodule
