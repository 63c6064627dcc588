module l1d_quad_tag (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           copy_read,
  input  logic [1:0]           copy_write_word,
  input  logic [1:0][6:0]      copy_row,
  input  logic [63:0]          write_word,
  input  logic                 clear,
  input  logic                 fill_last,
  input  logic [1:0]           fill_way,
  input  logic [29:0]          fill_tag,
  input  logic                 fill_poison,
  input  logic                 fill_first_lookup,
  input  logic [1:0][31:0]     expected,
  output logic                 fill_row_ready,
  output logic [1:0][1:0]      match,
  output logic [1:0][1:0]      parity_odd,
  output logic [1:0][63:0]     row
);

  logic        held_valid;
  logic [63:0] held_row;
  logic        held_clk;
  logic [63:0] fill_source;
  logic        fill_valid;
  logic [31:0] fill_entry;
  logic [63:0] fill_row;
  logic        fill_write;
  logic [1:0]  copy_write;
  logic [1:0][63:0] copy_data;

  // held row for the last beat of a fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= (held_valid | fill_first_lookup) & ~fill_last;
    end
  end

  l1d_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (fill_first_lookup),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_row <= row[0];
  end

  // take the row straight from copy 0 when the first beat was in the previous slot
  assign fill_row_ready = held_valid | fill_first_lookup;
  assign fill_source = fill_first_lookup ? row[0] : held_row;

  // new entry and duplicate removal
  assign fill_valid = ~fill_poison;
  assign fill_entry = {^fill_tag ^ fill_valid, fill_valid, fill_tag};

  for (genvar way = 0; way < 2; way++) begin : g_fill
    logic [31:0] source_entry;
    logic        duplicate;

    assign source_entry = fill_source[32 * way +: 32];
    assign duplicate = source_entry[30] & (source_entry[29:0] == fill_tag);

    assign fill_row[32 * way +: 32] = fill_way[way] ? fill_entry
                                    : duplicate ? {~source_entry[31], 1'b0, source_entry[29:0]}
                                    : source_entry;
  end

  // both copies take every fill and clear
  assign fill_write = fill_last & fill_row_ready;

  for (genvar copy = 0; copy < 2; copy++) begin : g_write
    assign copy_write[copy] = fill_write | clear | copy_write_word[copy];
    assign copy_data[copy] = ({64{fill_write}} & fill_row) | ({64{copy_write_word[copy]}} & write_word);
  end

  l1d_tag_ram u_copy0 (
    .clk          (clk),
    .enable       (copy_read[0] | copy_write[0]),
    .write_enable (copy_write[0]),
    .row          (copy_row[0]),
    .write_data   (copy_data[0]),
    .read_data    (row[0])
  );

  l1d_tag_ram u_copy1 (
    .clk          (clk),
    .enable       (copy_read[1] | copy_write[1]),
    .write_enable (copy_write[1]),
    .row          (copy_row[1]),
    .write_data   (copy_data[1]),
    .read_data    (row[1])
  );

  // compare and parity per way
  for (genvar copy = 0; copy < 2; copy++) begin : g_compare_copy
    for (genvar way = 0; way < 2; way++) begin : g_compare_way
      assign match[copy][way] = row[copy][32 * way +: 32] == expected[copy];
      assign parity_odd[copy][way] = ^row[copy][32 * way +: 32];
    end
  end

endmodule
