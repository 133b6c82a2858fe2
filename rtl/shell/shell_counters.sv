// Event counters in the engine clock: small prescalers swept into block RAM totals.
module shell_counters #(
  parameter int COUNT = 41
) (
  input  logic             clk,          // engine clock
  input  logic             rst,          // register reset, bridged into this clock
  input  logic [COUNT-1:0] events,
  input  logic             start,
  input  logic [5:0]       index,
  output logic             reply,
  output logic [31:0]      value
);
  // The sweep visits one counter every two clocks, so a prescaler gathers at
  // most 2 * COUNT events between visits and 7 bits hold them.
  localparam int PRE_W  = $clog2(2 * COUNT + 1);
  localparam int GROUPS = (COUNT + 7) / 8;

  logic [PRE_W-1:0] prescale [COUNT];
  logic [31:0]      totals [64];
  logic             clearing;            // totals being zeroed after reset
  logic [5:0]       sweep;
  logic [COUNT-1:0] visit;               // one-hot copy of sweep
  logic [COUNT-1:0] events_late;
  logic             write_phase;
  logic [31:0]      total_read;
  logic [5:0]       host_index;
  logic             host_wanted, host_read, host_sum;
  logic [PRE_W-1:0] host_prescale;
  logic [31:0]      host_total;
  logic             host_collides;
  logic [5:0]       select, select_held;
  logic [PRE_W-1:0] group_pick [GROUPS];
  logic [PRE_W-1:0] picked;

  // SWEEP
  // Even clock: read the total and take the prescaler. Odd clock: write the
  // total back. Block RAM keeps its contents through a reset, so the first
  // pass after reset writes the prescaler alone. Host reads wait for that
  // pass, which takes 2 * COUNT clocks.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep       <= '0;
      visit       <= COUNT'(1);
      write_phase <= 1'b0;
      clearing    <= 1'b1;
    end else begin
      write_phase <= !write_phase;
      if (write_phase) begin
        visit <= {visit[COUNT-2:0], visit[COUNT-1]};
        if (sweep == 6'(COUNT - 1)) begin
          sweep    <= '0;
          clearing <= 1'b0;
        end else begin
          sweep <= sweep + 1'b1;
        end
      end
    end

  always_ff @(posedge clk)
    if (!write_phase) total_read <= totals[sweep];
    else              totals[sweep] <= (clearing ? 32'h0 : total_read) + 32'(picked);

  // PRESCALERS
  // Events are registered on arrival, since some come from across the die,
  // and the sweep position is kept one-hot. Each prescaler then decides on
  // two flip-flops of its own.
  always_ff @(posedge clk or posedge rst)
    if (rst) events_late <= '0;
    else     events_late <= events;

  for (genvar i = 0; i < COUNT; i++) begin : g_prescale
    always_ff @(posedge clk or posedge rst)
      if (rst)
        prescale[i] <= '0;
      else if (!write_phase && visit[i])
        prescale[i] <= PRE_W'(events_late[i]);
      else if (events_late[i])
        prescale[i] <= prescale[i] + 1'b1;
  end

  // PRESCALER MULTIPLEXER
  // Two stages, eight to one into registers and then one group, because a
  // single 41-input multiplexer did not meet the engine clock once placed.
  // The first stage samples the prescalers at the same edge as the sweep
  // clears one, so the value taken is exactly the value cleared.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++)
      group_pick[g] <= (8 * g + int'(select[2:0]) < COUNT) ? prescale[8 * g + int'(select[2:0])] : '0;
    select_held <= select;
  end

  assign picked = (32'(select_held[5:3]) < GROUPS) ? group_pick[select_held[5:3]] : '0;

  // HOST READ
  // A read samples the total and the prescaler at the same edge, always in a
  // write phase so that it shares the prescaler multiplexer with the sweep.
  // It skips a write phase of its own counter, because the two block RAM
  // ports must not meet on one address.
  assign select        = write_phase ? host_index : sweep;
  assign host_collides = !write_phase || sweep == host_index || clearing;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_wanted   <= 1'b0;
      host_index    <= '0;
      host_read     <= 1'b0;
      host_sum      <= 1'b0;
      host_prescale <= '0;
      reply         <= 1'b0;
      value         <= '0;
    end else begin
      host_read <= 1'b0;
      host_sum  <= host_read;
      reply     <= host_sum;
      if (start) begin
        host_wanted <= 1'b1;
        host_index  <= index;
      end else if (host_wanted && !host_collides) begin
        host_wanted <= 1'b0;
        host_read   <= 1'b1;
      end
      if (host_read) host_prescale <= picked;
      if (host_sum) value <= (32'(host_index) < COUNT) ? host_total + 32'(host_prescale) : 32'h0;
    end

  always_ff @(posedge clk)
    if (host_wanted && !host_collides) host_total <= totals[host_index];
endmodule
