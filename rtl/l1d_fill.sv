module l1d_fill (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [42:6]  beat_addr,
  input  logic [7:0]   mask,
  input  logic         pointer_clear,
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
  logic [7:0][2:0]    victim_table;
  logic               all_disabled;
  logic [2:0]         first_victim;
  logic               open_void;
  logic [29:0]        open_tag;
  logic               first_beat;
  logic               last_beat;

  assign first_beat = beat_valid & ~beat_last;
  assign last_beat = beat_valid & beat_last;

  // The victim for each pointer value is registered from the mask to keep the pointer lookup alone
  // in the slot cycle. The mask only changes as a walk starts, long before the next fill.
  always_ff @(posedge clk) begin
    for (int start = 0; start < 8; start++) begin
      victim_table[start] <= 3'(start);
      for (int step = 7; step >= 0; step--) begin
        if (!mask[(start + step) % 8]) begin
          victim_table[start] <= 3'((start + step) % 8);
        end
      end
    end
    all_disabled <= mask == 8'hff;
  end

  assign first_victim = victim_table[pointer[beat_addr[12:6]]];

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
      open_void <= all_disabled;
    end
  end

  // the walk after a core reset zeroes each set's pointer, so no reset is needed
  always_ff @(posedge clk) begin
    for (int row = 0; row < 128; row++) begin
      if (pointer_clear && clear_set == 7'(row)) begin
        pointer[row] <= 3'd0;
      end else if (last_beat && !open_void && open_set == 7'(row)) begin
        pointer[row] <= open_victim + 3'd1;
      end
    end
  end

  // beat in this slot
  assign send = beat_last ? ~open_void : ~all_disabled;
  assign set = beat_last ? open_set : beat_addr[12:6];
  assign tag = beat_last ? open_tag : beat_addr[42:13];
  assign victim = beat_last ? open_victim : first_victim;

endmodule
