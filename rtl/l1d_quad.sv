module l1d_quad (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [1:0]   cfg_way_disable,
  input  logic         rd0_valid,
  input  logic [6:0]   rd0_set,
  input  logic [29:0]  rd0_tag,
  input  logic [7:0]   rd0_bank_mask,
  input  logic [5:0]   rd0_offset,
  input  logic [2:0]   rd0_size,
  input  logic         rd1_valid,
  input  logic [6:0]   rd1_set,
  input  logic [29:0]  rd1_tag,
  input  logic [7:0]   rd1_bank_mask,
  input  logic [5:0]   rd1_offset,
  input  logic [2:0]   rd1_size,
  input  logic         wr_valid,
  input  logic [2:0]   wr_kind,
  input  logic [6:0]   wr_set,
  input  logic [29:0]  wr_tag,
  input  logic         wr_select,
  input  logic         wr_way,
  input  logic         wr_half,
  input  logic [2:0]   wr_bank,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_be,
  input  logic         wr_poison,
  output logic [1:0]   res0_hit,
  output logic [1:0]   res1_hit,
  output logic [1:0]   res0_perr,
  output logic [1:0]   res1_perr,
  output logic [255:0] res0_data,
  output logic [255:0] res1_data
);

  localparam logic [2:0] KIND_STORE = 3'd0;
  localparam logic [2:0] KIND_FILL_FIRST = 3'd1;
  localparam logic [2:0] KIND_FILL_LAST = 3'd2;
  localparam logic [2:0] KIND_DATA_READ = 3'd3;
  localparam logic [2:0] KIND_DATA_WRITE = 3'd4;
  localparam logic [2:0] KIND_TAG_READ = 3'd5;
  localparam logic [2:0] KIND_TAG_WRITE = 3'd6;
  localparam logic [2:0] KIND_CLEAR = 3'd7;

  logic [1:0]         rd_valid_q;
  logic [1:0][6:0]    rd_set_q;
  logic [1:0][29:0]   rd_tag_q;
  logic [1:0][7:0]    rd_bank_mask_q;
  logic [1:0][5:0]    rd_offset_q;
  logic [1:0][2:0]    rd_size_q;
  logic               wr_valid_q;
  logic [2:0]         wr_kind_q;
  logic [6:0]         wr_set_q;
  logic [29:0]        wr_tag_q;
  logic               wr_select_q;
  logic               wr_way_q;
  logic               wr_half_q;
  logic [2:0]         wr_bank_q;
  logic [255:0]       wr_data_q;
  logic [31:0]        wr_be_q;
  logic               wr_poison_q;
  logic [1:0]         way_disable_q;
  logic               port_clk;

  logic               op_store;
  logic               op_fill_first;
  logic               op_fill_last;
  logic               op_data_read;
  logic               op_data_write;
  logic               op_tag_read;
  logic               op_tag_write;
  logic               op_clear;
  logic [1:0]         way_onehot;
  logic [1:0]         way_enabled;
  logic               fill_row_ready;
  logic               fill_data;
  logic               data_write;
  logic [7:0]         bank_onehot;

  logic [7:0]         use_port0;
  logic [7:0]         use_port1;
  logic [1:0][7:0]    read_enable;
  logic [7:0][6:0]    read_row;
  logic [1:0]         copy_read;
  logic [1:0]         copy_write_word;
  logic [1:0][6:0]    copy_row;
  logic [1:0][29:0]   compare_tag;

  logic [1:0][31:0]   lookup_expected;
  logic [1:0][1:0]    lookup_load_enable;
  logic [1:0][1:0]    lookup_check;
  logic [1:0]         lookup_store_enable;
  logic [1:0]         lookup_force_way;
  logic [1:0]         lookup_tag_copy;
  logic [1:0]         lookup_result;
  logic [1:0][1:0]    lookup_half;
  logic [1:0][4:0]    lookup_offset;
  logic [1:0][2:0]    lookup_size;
  logic               lookup_fill_first;
  logic [1:0]         lookup_write_way;
  logic [7:0]         lookup_write_bank;
  logic [6:0]         lookup_write_row;
  logic [3:0][63:0]   write_data;
  logic [3:0][7:0]    write_byte_enable;
  logic               write_clk;

  logic [1:0][1:0]    match;
  logic [1:0][1:0]    parity_odd;
  logic [1:0][63:0]   tag_row;
  logic [1:0]         store_way;
  logic [1:0]         write_way_enable;
  logic [1:0][7:0]    write_clock_enable;
  logic [1:0][1:0]    way_select;
  logic [1:0][1:0][63:0] even_result;
  logic [1:0][1:0][63:0] odd_result;
  logic [63:0]        tag_word;
  logic [1:0][255:0]  selected;

  logic [1:0][255:0]  align_data;
  logic [1:0][1:0]    align_hit;
  logic [1:0][1:0]    align_perr;
  logic [1:0][4:0]    align_offset;
  logic [1:0][2:0]    align_size;
  logic [1:0]         align_active;
  logic [1:0]         align_clk;
  logic [1:0][255:0]  aligned;
  logic [1:0][255:0]  res_data;
  logic [1:0]         res_active;
  logic [1:0]         res_clk;

  assign scan_out = '0;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= '0;
      wr_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= {rd1_valid, rd0_valid};
      wr_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_set_q <= {rd1_set, rd0_set};
    rd_tag_q <= {rd1_tag, rd0_tag};
    rd_bank_mask_q <= {rd1_bank_mask, rd0_bank_mask};
    rd_offset_q <= {rd1_offset, rd0_offset};
    rd_size_q <= {rd1_size, rd0_size};
    wr_kind_q <= wr_kind;
    wr_set_q <= wr_set;
    wr_tag_q <= wr_tag;
    wr_select_q <= wr_select;
    wr_way_q <= wr_way;
    wr_half_q <= wr_half;
    wr_bank_q <= wr_bank;
    wr_poison_q <= wr_poison;
    way_disable_q <= cfg_way_disable;
  end

  l1d_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (wr_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    wr_data_q <= wr_data;
    wr_be_q <= wr_be;
  end

  // operation decode
  assign op_store = wr_valid_q & (wr_kind_q == KIND_STORE);
  assign op_fill_first = wr_valid_q & (wr_kind_q == KIND_FILL_FIRST);
  assign op_fill_last = wr_valid_q & (wr_kind_q == KIND_FILL_LAST);
  assign op_data_read = wr_valid_q & wr_select_q & (wr_kind_q == KIND_DATA_READ);
  assign op_data_write = wr_valid_q & wr_select_q & (wr_kind_q == KIND_DATA_WRITE);
  assign op_tag_read = wr_valid_q & wr_select_q & (wr_kind_q == KIND_TAG_READ);
  assign op_tag_write = wr_valid_q & wr_select_q & (wr_kind_q == KIND_TAG_WRITE);
  assign op_clear = wr_valid_q & (wr_kind_q == KIND_CLEAR);

  assign way_onehot = {wr_way_q, ~wr_way_q};
  assign way_enabled = ~way_disable_q;
  assign fill_data = wr_select_q & (op_fill_first | (op_fill_last & fill_row_ready));
  assign data_write = op_store | fill_data | op_data_write;

  // data array reads, both ways of every bank a load touches
  for (genvar bank = 0; bank < 8; bank++) begin : g_read
    assign bank_onehot[bank] = wr_bank_q == bank;
    assign use_port0[bank] = rd_valid_q[0] & rd_bank_mask_q[0][bank];
    assign use_port1[bank] = rd_valid_q[1] & rd_bank_mask_q[1][bank] & ~use_port0[bank];
    assign read_row[bank] = ({7{use_port0[bank]}} & rd_set_q[0])
                          | ({7{use_port1[bank]}} & rd_set_q[1])
                          | ({7{~use_port0[bank] & ~use_port1[bank]}} & wr_set_q);

    for (genvar way = 0; way < 2; way++) begin : g_way
      assign read_enable[way][bank] = use_port0[bank] | use_port1[bank] | (op_data_read & way_onehot[way] & bank_onehot[bank]);
    end
  end

  // tag array access
  assign copy_read[0] = rd_valid_q[0] | op_store | op_fill_first | (op_tag_read & ~wr_way_q);
  assign copy_read[1] = rd_valid_q[1] | op_store | (op_tag_read & wr_way_q);
  assign copy_write_word = {2{op_tag_write}} & way_onehot;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    assign copy_row[copy] = wr_valid_q ? wr_set_q : rd_set_q[copy];
    assign compare_tag[copy] = op_store ? wr_tag_q : rd_tag_q[copy];
  end

  l1d_quad_tag u_tag (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .copy_read         (copy_read),
    .copy_write_word   (copy_write_word),
    .copy_row          (copy_row),
    .write_word        (wr_data_q[63:0]),
    .clear             (op_clear),
    .fill_last         (op_fill_last),
    .fill_way          ({2{wr_select_q}} & way_onehot),
    .fill_tag          (wr_tag_q),
    .fill_poison       (wr_poison_q),
    .fill_first_lookup (lookup_fill_first),
    .expected          (lookup_expected),
    .fill_row_ready    (fill_row_ready),
    .match             (match),
    .parity_odd        (parity_odd),
    .row               (tag_row)
  );

  // lookup stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_load_enable <= '0;
      lookup_check <= '0;
      lookup_store_enable <= '0;
      lookup_force_way <= '0;
      lookup_tag_copy <= '0;
      lookup_result <= '0;
      lookup_fill_first <= 1'b0;
      lookup_write_way <= '0;
    end else begin
      lookup_load_enable[0] <= {2{rd_valid_q[0]}} & way_enabled;
      lookup_load_enable[1] <= {2{rd_valid_q[1]}} & way_enabled;
      lookup_check[0] <= {2{rd_valid_q[0] | op_store}} & way_enabled;
      lookup_check[1] <= {2{rd_valid_q[1] | op_store}} & way_enabled;
      lookup_store_enable <= {2{op_store}} & way_enabled & ~({2{wr_select_q}} & way_onehot);
      lookup_force_way <= {2{op_data_read}} & way_onehot;
      lookup_tag_copy <= {2{op_tag_read}} & way_onehot;
      lookup_result <= {rd_valid_q[1], rd_valid_q[0] | op_data_read | op_tag_read};
      lookup_fill_first <= op_fill_first;
      lookup_write_way <= {2{fill_data | op_data_write}} & way_onehot;
    end
  end

  always_ff @(posedge clk) begin
    lookup_expected[0] <= {~^compare_tag[0], 1'b1, compare_tag[0]};
    lookup_expected[1] <= {~^compare_tag[1], 1'b1, compare_tag[1]};
    if (op_data_read || op_tag_read) begin
      lookup_half[0] <= {wr_bank_q[2], ~wr_bank_q[2]};
      lookup_offset[0] <= {op_data_read ? wr_bank_q[1:0] : 2'b00, 3'b000};
      lookup_size[0] <= 3'd3;
    end else begin
      lookup_half[0] <= {rd_offset_q[0][5], ~rd_offset_q[0][5]};
      lookup_offset[0] <= rd_offset_q[0][4:0];
      lookup_size[0] <= rd_size_q[0];
    end
    lookup_half[1] <= {rd_offset_q[1][5], ~rd_offset_q[1][5]};
    lookup_offset[1] <= rd_offset_q[1][4:0];
    lookup_size[1] <= rd_size_q[1];
    lookup_write_bank <= op_data_write ? bank_onehot : {{4{wr_half_q}}, {4{~wr_half_q}}};
    lookup_write_row <= wr_set_q;
  end

  // write data held for the write and for forwarding one slot later
  l1d_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (data_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= op_data_write ? {4{wr_data_q[63:0]}} : wr_data_q;
    write_byte_enable <= op_store ? wr_be_q : '1;
  end

  // way selection
  assign store_way = lookup_store_enable & (match[0] | match[1]);
  assign write_way_enable = lookup_write_way | store_way;
  assign way_select[0] = (lookup_load_enable[0] & match[0]) | lookup_force_way;
  assign way_select[1] = lookup_load_enable[1] & match[1];

  // Array write clocks open on the registered decode. A store's way comes
  // from the tag compare late in the cycle, so a store opens both enabled ways
  // of its banks and the hit stays on the arrays' write enables.
  for (genvar way = 0; way < 2; way++) begin : g_write_clock
    assign write_clock_enable[way] = lookup_write_bank & {8{lookup_write_way[way] | lookup_store_enable[way]}};
  end

  l1d_quad_channel u_channel_even (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_enable        ({read_enable[1][6], read_enable[1][4], read_enable[1][2], read_enable[1][0],
                          read_enable[0][6], read_enable[0][4], read_enable[0][2], read_enable[0][0]}),
    .read_row           ({read_row[6], read_row[4], read_row[2], read_row[0]}),
    .write_row          (lookup_write_row),
    .write_data         ({write_data[2], write_data[0]}),
    .write_byte_enable  ({write_byte_enable[2], write_byte_enable[0]}),
    .write_clock_enable ({write_clock_enable[1][6], write_clock_enable[1][4], write_clock_enable[1][2], write_clock_enable[1][0],
                          write_clock_enable[0][6], write_clock_enable[0][4], write_clock_enable[0][2], write_clock_enable[0][0]}),
    .write_bank_enable  ({lookup_write_bank[6], lookup_write_bank[4], lookup_write_bank[2], lookup_write_bank[0]}),
    .write_way_enable   (write_way_enable),
    .way_select         (way_select),
    .half_select        (lookup_half),
    .read_result        (even_result)
  );

  l1d_quad_channel u_channel_odd (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_enable        ({read_enable[1][7], read_enable[1][5], read_enable[1][3], read_enable[1][1],
                          read_enable[0][7], read_enable[0][5], read_enable[0][3], read_enable[0][1]}),
    .read_row           ({read_row[7], read_row[5], read_row[3], read_row[1]}),
    .write_row          (lookup_write_row),
    .write_data         ({write_data[3], write_data[1]}),
    .write_byte_enable  ({write_byte_enable[3], write_byte_enable[1]}),
    .write_clock_enable ({write_clock_enable[1][7], write_clock_enable[1][5], write_clock_enable[1][3], write_clock_enable[1][1],
                          write_clock_enable[0][7], write_clock_enable[0][5], write_clock_enable[0][3], write_clock_enable[0][1]}),
    .write_bank_enable  ({lookup_write_bank[7], lookup_write_bank[5], lookup_write_bank[3], lookup_write_bank[1]}),
    .write_way_enable   (write_way_enable),
    .way_select         (way_select),
    .half_select        (lookup_half),
    .read_result        (odd_result)
  );

  // tag array reads share the port 0 result path
  assign tag_word = ({64{lookup_tag_copy[0]}} & tag_row[0]) | ({64{lookup_tag_copy[1]}} & tag_row[1]);

  assign selected[0] = {odd_result[0][1], even_result[0][1], odd_result[0][0], even_result[0][0] | tag_word};
  assign selected[1] = {odd_result[1][1], even_result[1][1], odd_result[1][0], even_result[1][0]};

  // align stage
  // The active flags are set in reset so that the gated data registers, which
  // have no reset, load zeros and no stale bytes reach the spine OR. The
  // alignment controls are reset so that the first result after reset is known.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_hit <= '0;
      align_perr <= '0;
      align_offset <= '0;
      align_size <= '0;
      align_active <= '1;
    end else begin
      align_hit[0] <= lookup_load_enable[0] & match[0];
      align_hit[1] <= lookup_load_enable[1] & match[1];
      align_perr[0] <= lookup_check[0] & parity_odd[0];
      align_perr[1] <= lookup_check[1] & parity_odd[1];
      align_offset <= lookup_offset;
      align_size <= lookup_size;
      align_active <= lookup_result;
    end
  end

  l1d_clock_gate u_align_gate0 (
    .clk       (clk),
    .enable    (lookup_result[0] | align_active[0]),
    .scan_en   (scan_en),
    .gated_clk (align_clk[0])
  );

  l1d_clock_gate u_align_gate1 (
    .clk       (clk),
    .enable    (lookup_result[1] | align_active[1]),
    .scan_en   (scan_en),
    .gated_clk (align_clk[1])
  );

  always_ff @(posedge align_clk[0]) begin
    align_data[0] <= selected[0];
  end

  always_ff @(posedge align_clk[1]) begin
    align_data[1] <= selected[1];
  end

  l1d_quad_align u_align0 (
    .half_line (align_data[0]),
    .offset    (align_offset[0]),
    .size      (align_size[0]),
    .aligned   (aligned[0])
  );

  l1d_quad_align u_align1 (
    .half_line (align_data[1]),
    .offset    (align_offset[1]),
    .size      (align_size[1]),
    .aligned   (aligned[1])
  );

  // result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res0_hit <= '0;
      res1_hit <= '0;
      res0_perr <= '0;
      res1_perr <= '0;
      res_active <= '1;
    end else begin
      res0_hit <= align_hit[0];
      res1_hit <= align_hit[1];
      res0_perr <= align_perr[0];
      res1_perr <= align_perr[1];
      res_active <= align_active;
    end
  end

  l1d_clock_gate u_result_gate0 (
    .clk       (clk),
    .enable    (align_active[0] | res_active[0]),
    .scan_en   (scan_en),
    .gated_clk (res_clk[0])
  );

  l1d_clock_gate u_result_gate1 (
    .clk       (clk),
    .enable    (align_active[1] | res_active[1]),
    .scan_en   (scan_en),
    .gated_clk (res_clk[1])
  );

  always_ff @(posedge res_clk[0]) begin
    res_data[0] <= aligned[0];
  end

  always_ff @(posedge res_clk[1]) begin
    res_data[1] <= aligned[1];
  end

  assign res0_data = res_data[0];
  assign res1_data = res_data[1];

endmodule
