`timescale 1ns/1ps

module sram_clock_tb;

  localparam realtime CLK_HALF = 5.0;
  localparam int ARRAYS = 16;
  localparam int MESSAGE_LIMIT = 4;

  localparam logic [2:0] KIND_STORE = 3'd0;
  localparam logic [2:0] KIND_FILL_FIRST = 3'd1;
  localparam logic [2:0] KIND_FILL_LAST = 3'd2;
  localparam logic [2:0] KIND_DATA_READ = 3'd3;
  localparam logic [2:0] KIND_DATA_WRITE = 3'd4;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [1:0]    cfg_way_disable = '0;
  logic          rd0_valid = 1'b0;
  logic [6:0]    rd0_set = '0;
  logic [29:0]   rd0_tag = '0;
  logic [7:0]    rd0_bank_mask = '0;
  logic [5:0]    rd0_offset = '0;
  logic [2:0]    rd0_size = '0;
  logic          rd1_valid = 1'b0;
  logic [6:0]    rd1_set = '0;
  logic [29:0]   rd1_tag = '0;
  logic [7:0]    rd1_bank_mask = '0;
  logic [5:0]    rd1_offset = '0;
  logic [2:0]    rd1_size = '0;
  logic          wr_valid = 1'b0;
  logic [2:0]    wr_kind = '0;
  logic [6:0]    wr_set = '0;
  logic [29:0]   wr_tag = '0;
  logic          wr_select = 1'b0;
  logic          wr_way = 1'b0;
  logic          wr_half = 1'b0;
  logic [2:0]    wr_bank = '0;
  logic [255:0]  wr_data = '0;
  logic [31:0]   wr_be = '0;
  logic          wr_poison = 1'b0;

  logic [7:0]    scan_out;
  logic [1:0]    res0_hit;
  logic [1:0]    res1_hit;
  logic [1:0]    res0_perr;
  logic [1:0]    res1_perr;
  logic [255:0]  res0_data;
  logic [255:0]  res1_data;

  l1d_quad dut (.*);

  always #CLK_HALF clk = ~clk;

  // array pins, index way * 8 + line bank
  logic [ARRAYS-1:0] read_clock;
  logic [ARRAYS-1:0] write_clock;
  logic [ARRAYS-1:0] read_enable;

  `define SRAM_PROBE(index, channel, way, bank) \
    assign read_clock[index] = dut.u_channel_``channel``.u_way``way``_bank``bank``.u_macro.rclk; \
    assign write_clock[index] = dut.u_channel_``channel``.u_way``way``_bank``bank``.u_macro.wclk; \
    assign read_enable[index] = dut.u_channel_``channel``.u_way``way``_bank``bank``.u_macro.ren_in;

  `SRAM_PROBE(0, even, 0, 0)
  `SRAM_PROBE(1, odd, 0, 0)
  `SRAM_PROBE(2, even, 0, 1)
  `SRAM_PROBE(3, odd, 0, 1)
  `SRAM_PROBE(4, even, 0, 2)
  `SRAM_PROBE(5, odd, 0, 2)
  `SRAM_PROBE(6, even, 0, 3)
  `SRAM_PROBE(7, odd, 0, 3)
  `SRAM_PROBE(8, even, 1, 0)
  `SRAM_PROBE(9, odd, 1, 0)
  `SRAM_PROBE(10, even, 1, 1)
  `SRAM_PROBE(11, odd, 1, 1)
  `SRAM_PROBE(12, even, 1, 2)
  `SRAM_PROBE(13, odd, 1, 2)
  `SRAM_PROBE(14, even, 1, 3)
  `SRAM_PROBE(15, odd, 1, 3)

  // expected array accesses from the port inputs
  function automatic logic [ARRAYS-1:0] requested_reads();
    logic [7:0] banks = '0;
    logic [ARRAYS-1:0] arrays = '0;
    if (rd0_valid) begin
      banks |= rd0_bank_mask;
    end
    if (rd1_valid) begin
      banks |= rd1_bank_mask;
    end
    arrays = {banks, banks};
    if (wr_valid && wr_select && wr_kind == KIND_DATA_READ) begin
      arrays[{wr_way, wr_bank}] = 1'b1;
    end
    return arrays;
  endfunction

  function automatic logic [ARRAYS-1:0] requested_writes(logic row_held);
    logic [7:0] half = wr_half ? 8'hF0 : 8'h0F;
    logic [ARRAYS-1:0] arrays = '0;
    if (wr_valid) begin
      case (wr_kind)
        KIND_STORE: begin
          arrays[7:0] = cfg_way_disable[0] ? 8'h00 : half;
          arrays[15:8] = cfg_way_disable[1] ? 8'h00 : half;
        end
        KIND_FILL_FIRST, KIND_FILL_LAST: begin
          if (wr_select && (wr_kind == KIND_FILL_FIRST || row_held)) begin
            arrays[8 * wr_way +: 8] = half;
          end
        end
        KIND_DATA_WRITE: begin
          if (wr_select) begin
            arrays[{wr_way, wr_bank}] = 1'b1;
          end
        end
        default: ;
      endcase
    end
    return arrays;
  endfunction

  // Arrays are read one edge and written two edges after the port registers
  // sample the operation, so the expectations are delayed to match.
  logic [ARRAYS-1:0] read_due = '0;
  logic [ARRAYS-1:0] read_expected = '0;
  logic [ARRAYS-1:0] write_due = '0;
  logic [ARRAYS-1:0] write_due_late = '0;
  logic [ARRAYS-1:0] write_expected = '0;
  logic              scan_expected = 1'b0;
  logic              row_held = 1'b0;

  always @(posedge clk) begin
    read_expected <= read_due;
    write_expected <= write_due_late;
    write_due_late <= write_due;
    scan_expected <= scan_en;
    if (!rst_n) begin
      read_due <= '0;
      write_due <= '0;
      row_held <= 1'b0;
    end else begin
      read_due <= requested_reads();
      write_due <= requested_writes(row_held);
      if (wr_valid && wr_kind == KIND_FILL_FIRST) begin
        row_held <= 1'b1;
      end else if (wr_valid && wr_kind == KIND_FILL_LAST) begin
        row_held <= 1'b0;
      end
    end
  end

  // edge counting
  bit    checking = 0;
  int    read_edges [ARRAYS];
  int    write_edges [ARRAYS];
  int    unknown_clocks = 0;
  int    unread_edges = 0;

  for (genvar index = 0; index < ARRAYS; index++) begin : g_array
    // ren_in is read before the edge's register updates, as the array samples it.
    always @(posedge read_clock[index]) begin
      read_edges[index]++;
      if (checking && !scan_en && read_enable[index] !== 1'b1) begin
        unread_edges++;
      end
    end

    always @(posedge write_clock[index]) begin
      write_edges[index]++;
    end

    always @(read_clock[index] or write_clock[index]) begin
      if (checking && ($isunknown(read_clock[index]) || $isunknown(write_clock[index]))) begin
        unknown_clocks++;
      end
    end
  end

  // per case results
  string case_name;
  string failed_cases = "";
  int    cases = 0;
  int    failures = 0;
  int    case_cycles;
  int    case_errors;
  int    case_read_edges;
  int    case_write_edges;
  int    case_unread_edges;
  int    case_unknown_clocks;
  int    total_edges = 0;
  int    edge_number = 0;
  int    read_wanted;
  int    write_wanted;

  task automatic mismatch(string text);
    if (case_errors < MESSAGE_LIMIT) begin
      $display("sram-clock: %s: edge %0d: %s", case_name, edge_number, text);
    end
    case_errors++;
  endtask

  // Edges are counted from one falling edge to the next, so a second rise
  // within a cycle shows as a count of two.
  always @(negedge clk) begin
    if (checking) begin
      edge_number++;
      case_cycles++;
      for (int index = 0; index < ARRAYS; index++) begin
        read_wanted = scan_expected | read_expected[index];
        write_wanted = scan_expected | write_expected[index];
        if (read_edges[index] != read_wanted) begin
          mismatch($sformatf("way %0d bank %0d rclk edges %0d, expected %0d",
                             index / 8, index % 8, read_edges[index], read_wanted));
        end
        if (write_edges[index] != write_wanted) begin
          mismatch($sformatf("way %0d bank %0d wclk edges %0d, expected %0d",
                             index / 8, index % 8, write_edges[index], write_wanted));
        end
        if ($isunknown(read_clock[index]) || $isunknown(write_clock[index])) begin
          unknown_clocks++;
        end
        case_read_edges += read_edges[index];
        case_write_edges += write_edges[index];
        read_edges[index] = 0;
        write_edges[index] = 0;
      end
      case_unread_edges += unread_edges;
      case_unknown_clocks += unknown_clocks;
      unread_edges = 0;
      unknown_clocks = 0;
    end
  end

  task automatic start_case(string name);
    case_name = name;
    case_cycles = 0;
    case_errors = 0;
    case_read_edges = 0;
    case_write_edges = 0;
    case_unread_edges = 0;
    case_unknown_clocks = 0;
  endtask

  task automatic finish_case(string expectation);
    cases++;
    total_edges += case_read_edges + case_write_edges;
    if (case_errors == 0 && case_unread_edges == 0 && case_unknown_clocks == 0) begin
      $display("sram-clock: %s: %0d cycles, %0d rclk and %0d wclk edges, %s: pass",
               case_name, case_cycles, case_read_edges, case_write_edges, expectation);
    end else begin
      failures++;
      failed_cases = {failed_cases, " ", case_name};
      $display({"sram-clock: %s: %0d cycles, %0d rclk and %0d wclk edges, %0d mismatches, ",
                "%0d rclk edges with ren_in low, %0d unknown clock values: FAIL"},
               case_name, case_cycles, case_read_edges, case_write_edges, case_errors,
               case_unread_edges, case_unknown_clocks);
    end
  endtask

  // The checker runs on the falling edge, and inputs change just after it.
  task automatic next_cycle(int count = 1);
    repeat (count) begin
      @(negedge clk);
      #1;
    end
  endtask

  // Every write-bus input other than wr_valid is ignored while it is low,
  // so idle cycles hold a data write on them and alternate its half.
  task automatic idle(int count);
    rd0_valid = 1'b0;
    rd1_valid = 1'b0;
    wr_valid = 1'b0;
    wr_kind = KIND_DATA_WRITE;
    wr_select = 1'b1;
    repeat (count) begin
      wr_half = ~wr_half;
      rd0_bank_mask = ~rd0_bank_mask;
      next_cycle();
    end
  endtask

  task automatic load_pair(logic [6:0] set0, logic [7:0] mask0, logic [6:0] set1, logic [7:0] mask1);
    rd0_valid = 1'b1;
    rd0_set = set0;
    rd0_bank_mask = mask0;
    rd0_offset = {mask0[7:4] != 0, 5'd0};
    rd0_size = 3'd3;
    rd1_valid = 1'b1;
    rd1_set = set1;
    rd1_bank_mask = mask1;
    rd1_offset = {mask1[7:4] != 0, 5'd0};
    rd1_size = 3'd3;
    next_cycle();
  endtask

  task automatic load(logic [6:0] set, logic [7:0] mask);
    rd0_valid = 1'b1;
    rd0_set = set;
    rd0_bank_mask = mask;
    rd0_offset = {mask[7:4] != 0, 5'd0};
    rd0_size = 3'd3;
    rd1_valid = 1'b0;
    next_cycle();
  endtask

  task automatic write_bus(logic [2:0] kind, logic select, logic way, logic half, logic [2:0] bank);
    rd0_valid = 1'b0;
    rd1_valid = 1'b0;
    wr_valid = 1'b1;
    wr_kind = kind;
    wr_set = 7'd37;
    wr_tag = 30'h2A5C_3E19;
    wr_select = select;
    wr_way = way;
    wr_half = half;
    wr_bank = bank;
    wr_data = {8{32'hC3A5_5A3C}};
    wr_be = 32'h0F0F_FF00;
    next_cycle();
  endtask

  initial begin
    // checks start in the last reset cycle, once the gate enables are known
    next_cycle(3);
    start_case("idle");
    for (int index = 0; index < ARRAYS; index++) begin
      read_edges[index] = 0;
      write_edges[index] = 0;
    end
    checking = 1;
    next_cycle();
    rst_n = 1'b1;
    idle(8);
    finish_case("none expected");

    start_case("loads");
    load_pair(7'd3, 8'h01, 7'd3, 8'h02);
    load_pair(7'd9, 8'h0C, 7'd100, 8'h30);
    load_pair(7'd17, 8'hF0, 7'd17, 8'h0F);
    load_pair(7'd50, 8'h40, 7'd51, 8'h40);
    load_pair(7'd64, 8'h03, 7'd64, 8'hC0);
    load_pair(7'd127, 8'h10, 7'd0, 8'h08);
    idle(1);
    load(7'd22, 8'h20);
    load_pair(7'd22, 8'h20, 7'd23, 8'h01);
    idle(3);
    finish_case("each touched bank read once in both ways, no wclk");

    start_case("store");
    write_bus(KIND_STORE, 1'b0, 1'b0, 1'b1, 3'd0);
    idle(4);
    finish_case("half 1 of both ways written once");

    start_case("store_way_disabled");
    cfg_way_disable = 2'b10;
    write_bus(KIND_STORE, 1'b0, 1'b0, 1'b0, 3'd0);
    idle(4);
    cfg_way_disable = 2'b00;
    finish_case("half 0 of way 0 written once");

    start_case("fill");
    write_bus(KIND_FILL_FIRST, 1'b1, 1'b1, 1'b0, 3'd0);
    write_bus(KIND_FILL_LAST, 1'b1, 1'b1, 1'b1, 3'd0);
    idle(4);
    finish_case("way 1 half 0 then half 1 written once");

    start_case("lone_last_beat");
    write_bus(KIND_FILL_LAST, 1'b1, 1'b0, 1'b1, 3'd0);
    idle(4);
    finish_case("no held row, none expected");

    start_case("array_access");
    write_bus(KIND_DATA_READ, 1'b1, 1'b1, 1'b0, 3'd5);
    write_bus(KIND_DATA_WRITE, 1'b1, 1'b0, 1'b0, 3'd3);
    write_bus(KIND_DATA_WRITE, 1'b0, 1'b1, 1'b0, 3'd6);
    idle(4);
    finish_case("way 1 bank 5 read once, way 0 bank 3 written once");

    start_case("scan");
    scan_en = 1'b1;
    idle(3);
    scan_en = 1'b0;
    idle(3);
    finish_case("every array clock on each scan edge, none after");

    checking = 0;
    if (failures == 0) begin
      $display("SRAM-CLOCK PASS: %0d cases, %0d array clock edges as specified", cases, total_edges);
    end else begin
      $display("SRAM-CLOCK FAIL: %0d of %0d cases:%s", failures, cases, failed_cases);
    end
    $finish;
  end

endmodule
