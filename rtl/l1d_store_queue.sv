module l1d_store_queue (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               st_valid,
  input  logic [42:5]        st_addr,
  input  logic [255:0]       st_data,
  input  logic [31:0]        st_be,
  output logic               ready,

  input  logic               walk_next,
  input  logic               grant,

  output logic               candidate_valid,
  output logic [42:5]        candidate_addr,
  output logic [255:0]       candidate_data,
  output logic [31:0]        candidate_be,

  output logic [2:0]         waiting_valid,
  output logic [2:0][42:5]   waiting_addr
);

  logic               accept;
  logic               input_valid;
  logic [42:5]        input_addr;
  logic [255:0]       input_data;
  logic [31:0]        input_be;
  logic               input_clk;

  logic [1:0]         queue_valid;
  logic [42:5]        head_addr;
  logic [255:0]       head_data;
  logic [31:0]        head_be;
  logic [42:5]        tail_addr;
  logic [255:0]       tail_data;
  logic [31:0]        tail_be;
  logic [1:0]         queue_load;
  logic [1:0]         queue_clk;

  logic               pop;
  logic               push;
  logic [1:0]         count;
  logic [1:0]         count_next;
  logic               ready_next;

  // input register at the bottom edge
  assign accept = st_valid & ready;

  l1d_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_addr <= st_addr;
    input_data <= st_data;
    input_be <= st_be;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // oldest waiting store bids for the slot
  assign candidate_valid = queue_valid[0] | input_valid;
  assign candidate_addr = queue_valid[0] ? head_addr : input_addr;
  assign candidate_data = queue_valid[0] ? head_data : input_data;
  assign candidate_be = queue_valid[0] ? head_be : input_be;

  // two-place queue, head in place 0
  assign pop = grant & queue_valid[0];
  assign push = input_valid & ~(grant & ~queue_valid[0]);
  assign count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
  assign count_next = count - {1'b0, pop} + {1'b0, push};

  assign queue_load[0] = (pop & queue_valid[1]) | (push & (~queue_valid[0] | (pop & ~queue_valid[1])));
  assign queue_load[1] = push & ((queue_valid[0] & ~queue_valid[1] & ~pop) | (queue_valid[1] & pop));

  l1d_clock_gate u_queue0_gate (
    .clk       (clk),
    .enable    (queue_load[0]),
    .scan_en   (scan_en),
    .gated_clk (queue_clk[0])
  );

  l1d_clock_gate u_queue1_gate (
    .clk       (clk),
    .enable    (queue_load[1]),
    .scan_en   (scan_en),
    .gated_clk (queue_clk[1])
  );

  always_ff @(posedge queue_clk[0]) begin
    head_addr <= queue_valid[1] ? tail_addr : input_addr;
    head_data <= queue_valid[1] ? tail_data : input_data;
    head_be <= queue_valid[1] ? tail_be : input_be;
  end

  always_ff @(posedge queue_clk[1]) begin
    tail_addr <= input_addr;
    tail_data <= input_data;
    tail_be <= input_be;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queue_valid <= 2'b00;
    end else begin
      queue_valid[0] <= count_next != 2'd0;
      queue_valid[1] <= count_next == 2'd2;
    end
  end

  // the store in the input register and one accepted now must both find a place
  assign ready_next = ~walk_next & ({1'b0, count_next} + {2'b00, accept} <= 3'd1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // stores not yet slotted, for the load replay check
  assign waiting_valid = {queue_valid[1], queue_valid[0], input_valid};
  assign waiting_addr = {tail_addr, head_addr, input_addr};

endmodule
