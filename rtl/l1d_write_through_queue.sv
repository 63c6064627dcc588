module l1d_write_through_queue (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic [42:5]       push_addr,
  input  logic [255:0]      push_data,
  input  logic [31:0]       push_be,
  output logic              space,

  output logic              head_valid,
  output logic [42:5]       head_addr,
  output logic [255:0]      head_data,
  output logic [31:0]       head_be,
  input  logic              wt_ready,

  output logic [1:0]        entry_valid,
  output logic [1:0][42:6]  entry_line,
  output logic              departed_valid,
  output logic [42:6]       departed_line
);

  logic          tail_valid;
  logic [42:5]   tail_addr;
  logic [255:0]  tail_data;
  logic [31:0]   tail_be;

  logic          pop;
  logic          head_load;
  logic          tail_load;
  logic          head_clk;
  logic          tail_clk;

  // the write side sees only the registered occupancy
  assign space = ~tail_valid;

  // read side
  assign pop = head_valid & wt_ready;
  assign head_load = (push & (~head_valid | (pop & ~tail_valid))) | (pop & tail_valid);
  assign tail_load = push & head_valid & ~(pop & ~tail_valid);

  l1d_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  l1d_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_addr <= tail_valid ? tail_addr : push_addr;
    head_data <= tail_valid ? tail_data : push_data;
    head_be <= tail_valid ? tail_be : push_be;
  end

  always_ff @(posedge tail_clk) begin
    tail_addr <= push_addr;
    tail_data <= push_data;
    tail_be <= push_be;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~pop) | tail_valid | push;
      tail_valid <= (tail_valid & ~pop) | (push & head_valid & ~pop);
    end
  end

  // last beat taken by the L2, kept one cycle for the fill poison check
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      departed_valid <= 1'b0;
    end else begin
      departed_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    departed_line <= head_addr[42:6];
  end

  assign entry_valid = {tail_valid, head_valid};
  assign entry_line = {tail_addr[42:6], head_addr[42:6]};

endmodule
