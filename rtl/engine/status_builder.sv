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

  localparam int QUEUE_DEPTH = 4;
  localparam int EVENT_W     = $bits(slice_event_t);
  localparam int QUEUE_W     = 3 + EVENT_W;

  // SOURCE ARBITER
  // Source 4 is the park. The grant is registered and pops its source in the next clock, so every
  // ready leaves this unit from a flip-flop, the park's gated by the level, which is a flop upstream.
  // A source being popped still shows the word it gives up, so it is left out of that clock's pick to
  // avoid taking its word twice.
  // The sources after the last one served are kept as a mask, so the round-robin is two small
  // priority picks and no modulo count.
  logic [4:0] source_valid, offered, after_last, upper, pool, grant_onehot;
  logic [4:0] pop;                       // ready of each source
  logic       grant, keep, was_down;
  logic [2:0] queued;

  assign source_valid = {park_valid, ev_valid};
  assign offered      = source_valid & ~pop;
  assign upper        = offered & after_last;
  assign pool         = upper != '0 ? upper : offered;

  // The queue's room counts the word popped in this clock, and no read, so the grant waits for
  // no ready from the outbound port.
  assign grant = front_up && offered != '0 && 3'(queued + 3'(keep)) < 3'(QUEUE_DEPTH);

  always_comb begin
    grant_onehot = '0;
    for (int i = 4; i >= 0; i--)
      if (pool[i]) begin
        grant_onehot    = '0;
        grant_onehot[i] = 1'b1;
      end
  end

  // While the front link is down every slice is drained and discarded, because each slice ends
  // its exchanges again with link error once the link is back. The pops follow the link a clock
  // late, and the words taken in the clock of its return are discarded as well. The park is never
  // drained. Its statuses are made once, so they wait for the return, and a park grant made in the
  // clock before a fall is not taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      pop        <= '0;
      keep       <= 1'b0;
      was_down   <= 1'b0;
      after_last <= '0;
    end else begin
      pop      <= !front_up ? 5'b01111 : grant ? grant_onehot : '0;
      keep     <= grant;
      was_down <= !front_up;
      if (grant) after_last <= ~(grant_onehot | (grant_onehot - 5'd1));
    end
  end

  assign ev_ready   = pop[3:0];
  assign park_ready = pop[4] && front_up;

  // QUEUE
  slice_event_t [4:0]  source_event;
  logic [EVENT_W-1:0]  taken;
  logic [2:0]          taken_source;
  logic [QUEUE_W-1:0]  queue [QUEUE_DEPTH];
  logic [1:0]          write_index, read_index;
  logic                write, read;

  always_comb begin
    for (int i = 0; i < 4; i++) source_event[i] = ev[i];
    source_event[4] = park_event;

    taken        = '0;
    taken_source = '0;
    for (int i = 0; i < 5; i++) begin
      taken        |= pop[i] ? EVENT_W'(source_event[i]) : '0;
      taken_source |= pop[i] ? 3'(i) : '0;
    end
  end

  assign write = keep && front_up;
  assign read  = queued != '0 && (!ft_iu_valid || ft_iu_ready);

  always_ff @(posedge clk) begin
    if (rst || !front_up) begin
      write_index <= '0;
      read_index  <= '0;
      queued      <= '0;
    end else begin
      if (write) write_index <= write_index + 2'd1;
      if (read) read_index <= read_index + 2'd1;
      queued <= queued + 3'(write) - 3'(read);
    end
    if (write) queue[write_index] <= {taken_source, taken};
  end

  // IU FORMAT
  slice_event_t  head_event;
  logic [2:0]    head_source;
  logic [127:0]  iu;
  logic [4:0]    iu_bytes;
  logic [15:0]   rx_id;
  logic          iu_final;

  assign {head_source, head_event} = queue[read_index];

  always_comb begin
    rx_id     = head_source == 3'd4 ? RXID_NONE : {4'h0, head_source[1:0], head_event.slot};
    iu        = '0;
    iu[63:32] = {head_event.ox_id, rx_id};
    case (head_event.kind)
      EV_CREDIT: begin
        iu[31:0] = {IU_CREDIT, 4'h0, head_event.ccw_index, 8'(head_event.window)};
        iu_bytes = 5'd8;
      end
      EV_RETRY: begin
        iu[31:0] = {IU_RETRY, 4'h0, head_event.ccw_index, 8'h0};
        iu_bytes = 5'd8;
      end
      default: begin
        iu[31:0]   = {IU_STATUS, head_event.status, head_event.ccw_index, 8'h0};
        iu[95:64]  = head_event.sense;
        iu[127:96] = {head_event.device, 16'h0};
        iu_bytes   = 5'd16;
      end
    endcase
    iu_final = head_source != 3'd4 && head_event.kind == EV_STATUS;
  end

  always_ff @(posedge clk) begin
    if (rst || !front_up) ft_iu_valid <= 1'b0;
    else if (read) ft_iu_valid <= 1'b1;
    else if (ft_iu_ready) ft_iu_valid <= 1'b0;
    if (read) begin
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
  assign ev_discard = (!front_up || was_down) && (|ev_valid || queued != '0 || ft_iu_valid);
endmodule
