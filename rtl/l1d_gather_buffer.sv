module l1d_gather_buffer #(
  parameter int ENTRIES = 2
) (
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

  input  logic [42:5]               candidate_addr,
  input  logic [255:0]              candidate_data,
  input  logic [31:0]               candidate_be,
  input  logic                      grant,
  output logic                      place,

  input  logic                      queue_space,
  output logic                      drain,
  output logic [42:5]               drain_addr,
  output logic [255:0]              drain_data,
  output logic [31:0]               drain_be,

  output logic [ENTRIES-1:0]        entry_valid,
  output logic [ENTRIES-1:0][42:5]  entry_addr
);

  logic [ENTRIES-1:0][255:0]  entry_data;
  logic [ENTRIES-1:0][31:0]   entry_be;

  logic [1:0]    head;
  logic [1:0]    tail;
  logic [1:0]    youngest;
  logic [1:0]    head_next;
  logic [1:0]    tail_next;
  logic [2:0]    count;
  logic          youngest_open;

  logic          match;
  logic          oldest_closed;
  logic          youngest_draining;
  logic          merge;
  logic          allocate;
  logic [255:0]  masked_data;

  // pointers
  assign youngest = (tail == 2'd0) ? 2'(ENTRIES - 1) : tail - 2'd1;
  assign head_next = (head == 2'(ENTRIES - 1)) ? 2'd0 : head + 2'd1;
  assign tail_next = (tail == 2'(ENTRIES - 1)) ? 2'd0 : tail + 2'd1;

  // close and drain
  // A store to another half line closes the youngest entry in the cycle it arrives, so that entry can
  // drain at the same edge and free the place the store takes.
  assign match = (count != 3'd0) & (entry_addr[youngest] == candidate_addr);
  assign oldest_closed = (count > 3'd1) | ~youngest_open;
  assign drain = (count != 3'd0) & queue_space & (oldest_closed | (grant & ~match));
  assign youngest_draining = (count == 3'd1) & queue_space & ~youngest_open;
  assign place = (match & ~youngest_draining) | (count < 3'(ENTRIES)) | ((count != 3'd0) & queue_space & (oldest_closed | ~match));

  assign merge = grant & match & ~youngest_draining;
  assign allocate = grant & ~merge;

  assign drain_addr = entry_addr[head];
  assign drain_data = entry_data[head];
  assign drain_be = entry_be[head];

  // control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      youngest_open <= 1'b0;
      entry_valid <= '0;
    end else begin
      if (drain) begin
        head <= head_next;
      end
      if (allocate) begin
        tail <= tail_next;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate && tail == 2'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (drain && head == 2'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      count <= count + {2'b00, allocate} - {2'b00, drain};
      youngest_open <= grant;
    end
  end

  // bytes without an enable are kept at zero
  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      masked_data[8*byte_index +: 8] = candidate_data[8*byte_index +: 8] & {8{candidate_be[byte_index]}};
    end
  end

  // entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic          allocate_here;
    logic          merge_here;
    logic          control_clk;
    logic [31:0]   byte_clk;
    logic [42:5]   addr;
    logic [31:0]   be;
    logic [255:0]  data;

    assign allocate_here = allocate & (tail == 2'(entry));
    assign merge_here = merge & (youngest == 2'(entry));

    l1d_clock_gate u_control_gate (
      .clk       (clk),
      .enable    (allocate_here | merge_here),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk) begin
      addr <= candidate_addr;
      be <= allocate_here ? candidate_be : be | candidate_be;
    end

    assign entry_addr[entry] = addr;
    assign entry_be[entry] = be;
    assign entry_data[entry] = data;

    for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_byte
      l1d_clock_gate u_byte_gate (
        .clk       (clk),
        .enable    (allocate_here | (merge_here & candidate_be[byte_index])),
        .scan_en   (scan_en),
        .gated_clk (byte_clk[byte_index])
      );

      logic [7:0] data_byte;

      always_ff @(posedge byte_clk[byte_index]) begin
        data_byte <= masked_data[8*byte_index +: 8];
      end

      assign data[8*byte_index +: 8] = data_byte;
    end
  end

endmodule
