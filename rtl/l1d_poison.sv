module l1d_poison #(
  parameter int HELD = 7
) (
  input  logic                    clk,
  input  logic                    core_rst_n,

  input  logic                    rl_valid,
  input  logic                    rl_last,
  input  logic [42:6]             rl_line,
  input  logic                    awaiting_last,
  input  logic                    last_slot,

  input  logic [HELD-1:0]         held_valid,
  input  logic [HELD-1:0][42:6]   held_line,

  output logic                    poison
);

  logic              watch_valid;
  logic [42:6]       watch_line;
  logic [HELD-1:0]   hit;
  logic              check;
  logic              gathered;

  // The check runs one cycle late against the places that held stores in the previous cycle. The
  // store input register is left out because its store arrived at the last edge, and a write-through
  // beat taken at that edge is counted through the departed entry.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      watch_valid <= 1'b0;
    end else begin
      watch_valid <= (rl_valid & ~rl_last) | awaiting_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!awaiting_last) begin
      watch_line <= rl_line;
    end
  end

  for (genvar place = 0; place < HELD; place++) begin : g_place
    assign hit[place] = held_valid[place] & (held_line[place] == watch_line);
  end

  assign check = watch_valid & (|hit);

  // gathered from the first presentation until the last beat takes its slot
  // A core reset sets the flag rather than clearing it. A first beat presented before the reset may
  // predate a store that the L2 took just before it, and that store is no longer held, so the first
  // fill completed after a reset is installed invalid.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      gathered <= 1'b1;
    end else if (last_slot) begin
      gathered <= 1'b0;
    end else begin
      gathered <= gathered | check;
    end
  end

  assign poison = gathered | check;

endmodule
