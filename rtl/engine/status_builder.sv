// Outbound status, credit and retry IUs from slice events and parked-exchange endings.
module status_builder (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                front_up,

  // EVENTS FROM THE SLICES
  input  logic [3:0]                          ev_valid,
  output logic [3:0]                          ev_ready,
  input  ficon_pkg::slice_event_t [3:0]       ev,

  // ENDINGS OF PARKED EXCHANGES
  input  logic                                park_valid,
  output logic                                park_ready,
  input  ficon_pkg::slice_event_t             park_event,

  // OUTBOUND IUS
  output logic                                ft_iu_valid,
  input  logic                                ft_iu_ready,
  output logic [ficon_pkg::IU_OUT_BITS-1:0]   ft_iu_data,
  output logic [4:0]                          ft_iu_bytes,
  output logic                                ft_iu_final,
  output logic [ficon_pkg::RXID_W-1:0]        ft_iu_tag,

  // EVENTS
  output logic                                ev_status,
  output logic                                ev_credit,
  output logic                                ev_retry,
  output logic                                ev_discard
);
  import ficon_pkg::*;

  // SOURCE ARBITER
  // Source 4 is the park. While the front link is down every source is drained and discarded,
  // because each slice ends its exchanges again with link error once the link is back.
  // The sources after the last one served are kept as a mask, so the round-robin is two small
  // priority picks and no modulo count.
  logic [4:0] source_valid, after_last, upper, pool, grant_onehot;
  logic       grant, load;

  assign source_valid = {park_valid, ev_valid};
  assign upper        = source_valid & after_last;
  assign pool         = upper != '0 ? upper : source_valid;
  assign grant        = source_valid != '0;

  always_comb begin
    grant_onehot = '0;
    for (int i = 4; i >= 0; i--)
      if (pool[i]) begin
        grant_onehot    = '0;
        grant_onehot[i] = 1'b1;
      end
  end

  assign load = front_up && grant && (!ft_iu_valid || ft_iu_ready);

  always_comb begin
    for (int s = 0; s < 4; s++) ev_ready[s] = !front_up || (load && grant_onehot[s]);
    park_ready = !front_up || (load && grant_onehot[4]);
  end

  // IU FORMAT
  // Each source's IU is formatted from its own event, ahead of the grant, so the grant only picks
  // one of five finished words and the event kind no longer lies behind the round-robin.
  slice_event_t [4:0]  source_event;
  logic [4:0][127:0]   source_iu;
  logic [4:0][4:0]     source_bytes;
  logic [4:0]          source_final;
  logic [4:0][15:0]    source_rx_id;
  slice_event_t        event_in;
  logic [127:0]        word;
  logic [4:0]          word_bytes;
  logic [15:0]         word_rx_id;
  logic [127:0]        iu;
  logic [4:0]          iu_bytes;
  logic [15:0]         rx_id;
  logic                iu_final;

  // Each word is built in a local and stored whole, because Icarus takes no part-select
  // after a loop index.
  always_comb begin
    for (int i = 0; i < 4; i++) source_event[i] = ev[i];
    source_event[4] = park_event;

    for (int i = 0; i < 5; i++) begin
      event_in    = source_event[i];
      word_rx_id  = i == 4 ? RXID_NONE : {4'h0, 2'(i), event_in.slot};
      word        = '0;
      word[63:32] = {event_in.ox_id, word_rx_id};
      case (event_in.kind)
        EV_CREDIT: begin
          word[31:0] = {IU_CREDIT, 4'h0, event_in.ccw_index, 8'(event_in.window)};
          word_bytes = 5'd8;
        end
        EV_RETRY: begin
          word[31:0] = {IU_RETRY, 4'h0, event_in.ccw_index, 8'h0};
          word_bytes = 5'd8;
        end
        default: begin
          word[31:0]   = {IU_STATUS, event_in.status, event_in.ccw_index, 8'h0};
          word[95:64]  = event_in.sense;
          word[127:96] = {event_in.device, 16'h0};
          word_bytes   = 5'd16;
        end
      endcase
      source_iu[i]    = word;
      source_bytes[i] = word_bytes;
      source_rx_id[i] = word_rx_id;
      source_final[i] = i != 4 && event_in.kind == EV_STATUS;
    end

    iu       = '0;
    iu_bytes = '0;
    rx_id    = '0;
    iu_final = 1'b0;
    for (int i = 0; i < 5; i++) begin
      iu       |= grant_onehot[i] ? source_iu[i] : '0;
      iu_bytes |= grant_onehot[i] ? source_bytes[i] : '0;
      rx_id    |= grant_onehot[i] ? source_rx_id[i] : '0;
      iu_final |= grant_onehot[i] && source_final[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !front_up) begin
      ft_iu_valid <= 1'b0;
      if (rst) after_last <= '0;
    end else if (load) begin
      ft_iu_valid <= 1'b1;
      after_last  <= ~(grant_onehot | (grant_onehot - 5'd1));
    end else if (ft_iu_ready) begin
      ft_iu_valid <= 1'b0;
    end
    if (load) begin
      ft_iu_data  <= iu;
      ft_iu_bytes <= iu_bytes;
      ft_iu_final <= iu_final;
      ft_iu_tag   <= rx_id[11:0];
    end
  end

  // EVENTS
  assign ev_status  = ft_iu_valid && ft_iu_ready && ft_iu_data[31:28] == IU_STATUS;
  assign ev_credit  = ft_iu_valid && ft_iu_ready && ft_iu_data[31:28] == IU_CREDIT;
  assign ev_retry   = ft_iu_valid && ft_iu_ready && ft_iu_data[31:28] == IU_RETRY;
  assign ev_discard = !front_up && (|ev_valid || park_valid || ft_iu_valid);
endmodule
