module l1d_reload_link (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic          rl_valid,
  input  logic [42:5]   rl_addr,
  input  logic          rl_last,
  input  logic [255:0]  rl_data,
  output logic          ready,

  input  logic          walk_next,
  input  logic          change_waiting,

  output logic          awaiting_last,
  output logic          beat_valid,
  output logic          beat_last,
  output logic [42:5]   beat_addr,
  output logic [255:0]  beat_data
);

  logic accept;
  logic beat_kept;
  logic awaiting_next;
  logic ready_next;
  logic beat_clk;

  // a first beat while a fill is open, or a last beat with none open, is accepted and dropped
  assign accept = rl_valid & ready;
  assign beat_kept = accept & (rl_last == awaiting_last);
  assign awaiting_next = beat_kept ? ~rl_last : awaiting_last;

  // ready stays high for an open fill's last beat while a way-disable change waits
  assign ready_next = ~walk_next & ~(change_waiting & ~awaiting_next);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      awaiting_last <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready <= ready_next;
      awaiting_last <= awaiting_next;
      beat_valid <= beat_kept;
    end
  end

  // beat register at the top of the spine
  l1d_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last <= rl_last;
    beat_addr <= rl_addr;
    beat_data <= rl_data;
  end

endmodule
