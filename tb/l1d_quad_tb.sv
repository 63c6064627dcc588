`timescale 1ns/1ps

module l1d_quad_tb;

  localparam logic [2:0] KIND_FILL_FIRST = 3'd1;
  localparam logic [2:0] KIND_FILL_LAST = 3'd2;
  localparam logic [2:0] KIND_DATA_READ = 3'd3;
  localparam logic [2:0] KIND_DATA_WRITE = 3'd4;
  localparam logic [2:0] KIND_TAG_READ = 3'd5;
  localparam logic [2:0] KIND_TAG_WRITE = 3'd6;
  localparam logic [2:0] KIND_CLEAR = 3'd7;

  // clock and reset
  real  clk_period;
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // design ports
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [1:0]   cfg_way_disable;
  logic         rd_valid [2];
  logic [6:0]   rd_set [2];
  logic [29:0]  rd_tag [2];
  logic [7:0]   rd_bank_mask [2];
  logic [5:0]   rd_offset [2];
  logic [2:0]   rd_size [2];
  logic         wr_valid;
  logic [2:0]   wr_kind;
  logic [6:0]   wr_set;
  logic [29:0]  wr_tag;
  logic         wr_select;
  logic         wr_way;
  logic         wr_half;
  logic [2:0]   wr_bank;
  logic [255:0] wr_data;
  logic [31:0]  wr_be;
  logic         wr_poison;
  logic [1:0]   res_hit [2];
  logic [1:0]   res_perr [2];
  logic [255:0] res_data [2];

  l1d_quad dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cfg_way_disable (cfg_way_disable),
    .rd0_valid       (rd_valid[0]),
    .rd0_set         (rd_set[0]),
    .rd0_tag         (rd_tag[0]),
    .rd0_bank_mask   (rd_bank_mask[0]),
    .rd0_offset      (rd_offset[0]),
    .rd0_size        (rd_size[0]),
    .rd1_valid       (rd_valid[1]),
    .rd1_set         (rd_set[1]),
    .rd1_tag         (rd_tag[1]),
    .rd1_bank_mask   (rd_bank_mask[1]),
    .rd1_offset      (rd_offset[1]),
    .rd1_size        (rd_size[1]),
    .wr_valid        (wr_valid),
    .wr_kind         (wr_kind),
    .wr_set          (wr_set),
    .wr_tag          (wr_tag),
    .wr_select       (wr_select),
    .wr_way          (wr_way),
    .wr_half         (wr_half),
    .wr_bank         (wr_bank),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .wr_poison       (wr_poison),
    .res0_hit        (res_hit[0]),
    .res1_hit        (res_hit[1]),
    .res0_perr       (res_perr[0]),
    .res1_perr       (res_perr[1]),
    .res0_data       (res_data[0]),
    .res1_data       (res_data[1])
  );

  // run state
  string test;
  int    errors;
  int    cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("test %s: %0d errors", test, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // known words, distinct for every way, bank and row
  function automatic bit [63:0] word_of(int way, int bank, int row);
    return {16'hA5C3, 8'(way), 8'(bank), 8'(row), 8'(row ^ 8'h5A), 8'(way * 16 + bank), 8'h96};
  endfunction

  function automatic bit [29:0] tag_of(bit [29:0] base, int way, int row);
    return base + 30'(way << 24) + 30'(row);
  endfunction

  function automatic bit [31:0] entry_of(bit [29:0] tag, bit valid);
    return {^tag ^ valid, valid, tag};
  endfunction

  // write-bus operation for one slot; the fields stay on the bus after it, as the spine's do
  task automatic write_bus(bit [2:0] kind, int row, bit select, bit way, bit [29:0] tag, bit half, int bank,
                           bit [255:0] data);
    wr_valid = 1'b1;
    wr_kind = kind;
    wr_set = 7'(row);
    wr_select = select;
    wr_way = way;
    wr_tag = tag;
    wr_half = half;
    wr_bank = 3'(bank);
    wr_data = data;
    wr_be = '1;
    wr_poison = 1'b0;
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  // the result of the slot just sampled leaves three edges later
  task automatic wait_result();
    repeat (3) @(negedge clk);
  endtask

  task automatic data_write(int way, int bank, int row, bit [63:0] word);
    write_bus(KIND_DATA_WRITE, row, 1'b1, 1'(way), '0, 1'b0, bank, {192'h0, word});
  endtask

  task automatic data_read(int way, int bank, int row, output bit [63:0] word);
    write_bus(KIND_DATA_READ, row, 1'b1, 1'(way), '0, 1'b0, bank, '0);
    wait_result();
    word = res_data[0][63:0];
  endtask

  task automatic tag_write(int copy, int row, bit [63:0] value);
    write_bus(KIND_TAG_WRITE, row, 1'b1, 1'(copy), '0, 1'b0, 0, {192'h0, value});
  endtask

  task automatic tag_read(int copy, int row, output bit [63:0] value);
    write_bus(KIND_TAG_READ, row, 1'b1, 1'(copy), '0, 1'b0, 0, '0);
    wait_result();
    value = res_data[0][63:0];
  endtask

  task automatic check_data(int way, int bank, int row, bit [63:0] expected, string name);
    bit [63:0] word;
    data_read(way, bank, row, word);
    if (word != expected)
      fail($sformatf("%s: way %0d bank %0d row %0d reads %h, expected %h", name, way, bank, row, word, expected));
  endtask

  task automatic check_tags(int row, bit [63:0] expected, string name);
    bit [63:0] value;
    for (int copy = 0; copy < 2; copy++) begin
      tag_read(copy, row, value);
      if (value != expected)
        fail($sformatf("%s: tag row %0d copy %0d reads %h, expected %h", name, row, copy, value, expected));
    end
  endtask

  // an idle bus holds no operation, whatever its other fields say
  task automatic check_idle_outputs(int cycles, string name);
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      for (int port = 0; port < 2; port++)
        if (res_hit[port] != 2'b00 || res_perr[port] != 2'b00 || res_data[port] != '0)
          fail($sformatf("%s: port %0d hit %b perr %b data %h with no operation", name, port, res_hit[port],
                         res_perr[port], res_data[port]));
    end
  endtask

  // lines of a row set up by array writes: tags in both copies and every data word
  task automatic set_row(int row, bit [29:0] base);
    bit [63:0] value;
    value = {entry_of(tag_of(base, 1, row), 1'b1), entry_of(tag_of(base, 0, row), 1'b1)};
    tag_write(0, row, value);
    tag_write(1, row, value);
    for (int way = 0; way < 2; way++)
      for (int bank = 0; bank < 8; bank++)
        data_write(way, bank, row, word_of(way, bank, row));
  endtask

  // held write-bus fields with wr_valid low
  task automatic run_idle_bus();
    bit [63:0] word;
    set_row(12, 30'h0ABC_0000);
    for (int bank = 0; bank < 8; bank++) begin
      check_data(bank % 2, bank, 12, word_of(bank % 2, bank, 12), "array read");
      check_idle_outputs(8, "after an array read");
    end
    write_bus(KIND_TAG_READ, 12, 1'b1, 1'b1, '0, 1'b0, 0, '0);
    wait_result();
    check_idle_outputs(8, "after a tag read");
  endtask

  // last beats with and without a held row
  task automatic run_fill_rows();
    bit [29:0] tag;
    bit [255:0] half_data;
    bit [63:0] expected;
    for (int row = 30; row <= 50; row += 10)
      write_bus(KIND_CLEAR, row, 1'b0, 1'b0, '0, 1'b0, 0, '0);
    set_row(40, 30'h0DEF_0000);
    set_row(50, 30'h0DEF_0000);

    // a fill of row 30, its beats back to back and then three slots apart
    for (int gap = 0; gap < 4; gap += 3) begin
      tag = 30'h2345_0030 + 30'(gap);
      half_data = {4{64'h0F0F_3030_0000_0000 | 64'(gap)}};
      write_bus(KIND_FILL_FIRST, 30, 1'b1, 1'(gap > 0), tag, 1'b0, 0, half_data);
      repeat (gap) @(negedge clk);
      write_bus(KIND_FILL_LAST, 30, 1'b1, 1'(gap > 0), tag, 1'b1, 0, ~half_data);
      wait_result();
      expected = gap > 0 ? {entry_of(tag, 1'b1), entry_of(30'h2345_0030, 1'b1)} : {32'h0, entry_of(tag, 1'b1)};
      check_tags(30, expected, "fill");
      check_data(gap > 0, 1, 30, half_data[127:64], "fill first beat");
      check_data(gap > 0, 6, 30, ~half_data[191:128], "fill last beat");
    end

    // a last beat after a completed fill, and one after a reset, hold no row and write nothing
    for (int round = 0; round < 2; round++) begin
      int row;
      row = round == 0 ? 40 : 50;
      if (round == 1) begin
        write_bus(KIND_FILL_FIRST, 30, 1'b1, 1'b0, 30'h2345_0099, 1'b0, 0, '0);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
      end
      write_bus(KIND_FILL_LAST, row, 1'b1, 1'b1, 30'h3456_0000 + 30'(row), 1'b1, 0, {4{64'hDEAD_BEEF_0BAD_F00D}});
      wait_result();
      check_tags(row, {entry_of(tag_of(30'h0DEF_0000, 1, row), 1'b1), entry_of(tag_of(30'h0DEF_0000, 0, row), 1'b1)},
                 "last beat with no held row");
      for (int bank = 4; bank < 8; bank++)
        check_data(1, bank, row, word_of(1, bank, row), "last beat with no held row");
    end
  endtask

  // both ports in one bank and different rows, where port 0 must read its own row
  task automatic run_shared_bank();
    set_row(10, 30'h0AAA_0000);
    set_row(20, 30'h0AAA_0000);
    set_row(30, 30'h0AAA_0000);
    for (int bank = 0; bank < 8; bank++)
      for (int way = 0; way < 2; way++) begin
        for (int port = 0; port < 2; port++) begin
          int row;
          row = port == 0 ? 10 : 20;
          rd_valid[port] = 1'b1;
          rd_set[port] = 7'(row);
          rd_tag[port] = tag_of(30'h0AAA_0000, way, row);
          rd_bank_mask[port] = 8'(1 << bank);
          rd_offset[port] = 6'(8 * bank);
          rd_size[port] = 3'd3;
        end
        @(negedge clk);
        rd_valid[0] = 1'b0;
        rd_valid[1] = 1'b0;
        wait_result();
        if (res_hit[0] != 2'(1 << way) || res_data[0] != {192'h0, word_of(way, bank, 10)})
          fail($sformatf("port 0 load of bank %0d way %0d row 10 beside port 1 in row 20: hit %b data %h, expected %h",
                         bank, way, res_hit[0], res_data[0][63:0], word_of(way, bank, 10)));
      end
  endtask

  // run
  initial begin
    errors = 0;
    cycle = 0;
    scan_en = 1'b0;
    scan_in = '0;
    cfg_way_disable = 2'b00;
    rst_n = 1'b0;
    for (int port = 0; port < 2; port++) begin
      rd_valid[port] = 1'b0;
      rd_set[port] = '0;
      rd_tag[port] = '0;
      rd_bank_mask[port] = '0;
      rd_offset[port] = '0;
      rd_size[port] = '0;
    end
    wr_valid = 1'b0;
    wr_kind = '0;
    wr_set = '0;
    wr_tag = '0;
    wr_select = 1'b0;
    wr_way = 1'b0;
    wr_half = 1'b0;
    wr_bank = '0;
    wr_data = '0;
    wr_be = '0;
    wr_poison = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "ports";
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    case (test)
      "ports": begin
        run_idle_bus();
        run_fill_rows();
        run_shared_bank();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (4) @(negedge clk);
    finish_run();
  end

  // watchdog
  initial begin
    #1;
    while (cycle < 5000)
      @(posedge clk);
    fail("watchdog: still running after 5000 cycles");
    finish_run();
  end

endmodule
