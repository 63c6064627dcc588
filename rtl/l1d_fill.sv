module l1d_fill (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [42:6]  beat_addr,
  input  logic [7:0]   mask,
  input  logic         clear_valid,
  input  logic [6:0]   clear_set,

  output logic         send,
  output logic [6:0]   set,
  output logic [29:0]  tag,
  output logic [2:0]   victim,

  output logic         open,
  output logic [6:0]   open_set,
  output logic [2:0]   open_victim
);

  logic [127:0][2:0]  pointer;
  logic [2:0]         start;
  logic [7:0]         enabled;
  logic [7:0]         rotated;
  logic [2:0]         offset;
  logic [2:0]         first_victim;
  logic               first_void;
  logic               open_void;
  logic [29:0]        open_tag;
  logic               first_beat;
  logic               last_beat;

  assign first_beat = beat_valid & ~beat_last;
  assign last_beat = beat_valid & beat_last;

  // victim: the first enabled way at or after the set's pointer
  assign start = pointer[beat_addr[12:6]];
  assign enabled = ~mask;

  for (genvar way = 0; way < 8; way++) begin : g_rotate
    assign rotated[way] = enabled[3'(start + 3'(way))];
  end

  always_comb begin
    offset = 3'd0;
    for (int way = 7; way >= 0; way--) begin
      if (rotated[way]) begin
        offset = 3'(way);
      end
    end
  end

  assign first_victim = start + offset;
  assign first_void = enabled == 8'h00;

  // set, victim and line held between the beats
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      open <= 1'b0;
    end else if (first_beat) begin
      open <= 1'b1;
    end else if (last_beat) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      open_set <= beat_addr[12:6];
      open_tag <= beat_addr[42:13];
      open_victim <= first_victim;
      open_void <= first_void;
    end
  end

  // the walk zeroes each set's pointer, so no reset is needed
  always_ff @(posedge clk) begin
    for (int row = 0; row < 128; row++) begin
      if (clear_valid && clear_set == 7'(row)) begin
        pointer[row] <= 3'd0;
      end else if (last_beat && !open_void && open_set == 7'(row)) begin
        pointer[row] <= open_victim + 3'd1;
      end
    end
  end

  // beat in this slot
  assign send = beat_last ? ~open_void : ~first_void;
  assign set = beat_last ? open_set : beat_addr[12:6];
  assign tag = beat_last ? open_tag : beat_addr[42:13];
  assign victim = beat_last ? open_victim : first_victim;

endmodule
