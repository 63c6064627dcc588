module l1d_clear_walk (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic [7:0]  way_disable,
  input  logic        awaiting_last,
  input  logic        reload_ready,
  input  logic        beat_valid,
  input  logic        fill_open,

  output logic [7:0]  mask,
  output logic        active,
  output logic        walk_next,
  output logic        change_waiting,
  output logic        clear_valid,
  output logic [6:0]  clear_set,
  output logic        pointer_clear
);

  logic       change;
  logic       start;
  logic       finish;
  logic [7:0] count;
  logic       after_reset;

  // a change waits for an open fill and a beat already accepted
  assign change = way_disable != mask;
  assign change_waiting = change & ~active;
  assign start = change & (active | (~awaiting_last & ~reload_ready & ~beat_valid & ~fill_open));
  assign finish = active & (count == 8'd127);
  assign walk_next = ~core_rst_n | start | (active & ~finish);

  // The count starts at 255 after a core reset because the quadrants leave reset one cycle after the
  // spine. The first slot of that walk carries no clear and would otherwise be lost.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active <= 1'b1;
      count <= 8'd255;
    end else if (start) begin
      active <= 1'b1;
      count <= 8'd0;
    end else if (active) begin
      active <= ~finish;
      count <= count + 8'd1;
    end
  end

  // The mask is cleared in reset, and a synchronized mask that differs restarts the walk. Loading the
  // synchronizer output during reset would keep an unknown value in four-state simulation.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mask <= 8'h00;
    end else if (start) begin
      mask <= way_disable;
    end
  end

  assign clear_valid = active & ~count[7];
  assign clear_set = count[6:0];

  // only the walk that follows a core reset zeroes the replacement pointers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      after_reset <= 1'b1;
    end else if (finish) begin
      after_reset <= 1'b0;
    end
  end

  assign pointer_clear = clear_valid & after_reset;

endmodule
