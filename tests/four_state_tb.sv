`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_HALF = 0.5555;
  localparam realtime HCLK_HALF = 1.0;
  localparam int RESET_HCLK_CYCLES = 6;
  localparam int IDLE_CYCLES = 200;
  localparam int WAIT_LIMIT = 400;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;

  logic          ld0_valid = 1'b0;
  logic [42:0]   ld0_addr = '0;
  logic [2:0]    ld0_size = '0;
  logic          ld1_valid = 1'b0;
  logic [42:0]   ld1_addr = '0;
  logic [2:0]    ld1_size = '0;
  logic          st_valid = 1'b0;
  logic [42:5]   st_addr = '0;
  logic [255:0]  st_data = '0;
  logic [31:0]   st_be = '0;
  logic          rl_valid = 1'b0;
  logic [42:5]   rl_addr = '0;
  logic          rl_last = 1'b0;
  logic [255:0]  rl_data = '0;
  logic          wt_ready = 1'b1;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  logic          scan_en = 1'b0;
  logic [39:0]   scan_in = '0;

  logic          ld0_resp_valid;
  logic          ld0_resp_hit;
  logic          ld0_resp_replay;
  logic [255:0]  ld0_resp_data;
  logic          ld1_resp_valid;
  logic          ld1_resp_hit;
  logic          ld1_resp_replay;
  logic [255:0]  ld1_resp_data;
  logic          st_ready;
  logic          rl_ready;
  logic          wt_valid;
  logic [42:5]   wt_addr;
  logic [255:0]  wt_data;
  logic [31:0]   wt_be;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [39:0]   scan_out;

  l1d dut (.*);

  always #CLK_HALF clk = ~clk;
  always #HCLK_HALF hclk = ~hclk;

  // control outputs
  localparam int SIGNALS = 32;

  bit    checking = 0;
  int    core_cycle = 0;
  int    fabric_cycle = 0;
  string signal_name [SIGNALS];
  int    unknown_count [SIGNALS];
  int    first_cycle [SIGNALS];
  real   first_time [SIGNALS];
  int    problems = 0;
  int    responses = 0;
  int    hits = 0;
  int    beats = 0;

  task automatic check(int index, string name, logic [39:0] value, int cycle);
    signal_name[index] = name;
    if ((^value) === 1'bx) begin
      if (unknown_count[index] == 0) begin
        first_cycle[index] = cycle;
        first_time[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endtask

  // Outputs are sampled on the falling edge, half a cycle after the registers that drive them load.
  always @(negedge clk) begin
    if (checking) begin
      core_cycle++;
      check(0, "ld0_resp_valid", ld0_resp_valid, core_cycle);
      check(1, "ld0_resp_hit", ld0_resp_hit, core_cycle);
      check(2, "ld0_resp_replay", ld0_resp_replay, core_cycle);
      check(3, "ld1_resp_valid", ld1_resp_valid, core_cycle);
      check(4, "ld1_resp_hit", ld1_resp_hit, core_cycle);
      check(5, "ld1_resp_replay", ld1_resp_replay, core_cycle);
      check(6, "st_ready", st_ready, core_cycle);
      check(7, "rl_ready", rl_ready, core_cycle);
      check(8, "wt_valid", wt_valid, core_cycle);
      check(9, "scan_out", scan_out, core_cycle);
      check(10, "u_quad0.res0_hit", dut.u_quad0.res0_hit, core_cycle);
      check(11, "u_quad0.res1_hit", dut.u_quad0.res1_hit, core_cycle);
      check(12, "u_quad0.res0_perr", dut.u_quad0.res0_perr, core_cycle);
      check(13, "u_quad0.res1_perr", dut.u_quad0.res1_perr, core_cycle);
      check(14, "u_quad0.scan_out", dut.u_quad0.scan_out, core_cycle);
      check(15, "u_quad1.res0_hit", dut.u_quad1.res0_hit, core_cycle);
      check(16, "u_quad1.res1_hit", dut.u_quad1.res1_hit, core_cycle);
      check(17, "u_quad1.res0_perr", dut.u_quad1.res0_perr, core_cycle);
      check(18, "u_quad1.res1_perr", dut.u_quad1.res1_perr, core_cycle);
      check(19, "u_quad1.scan_out", dut.u_quad1.scan_out, core_cycle);
      check(20, "u_quad2.res0_hit", dut.u_quad2.res0_hit, core_cycle);
      check(21, "u_quad2.res1_hit", dut.u_quad2.res1_hit, core_cycle);
      check(22, "u_quad2.res0_perr", dut.u_quad2.res0_perr, core_cycle);
      check(23, "u_quad2.res1_perr", dut.u_quad2.res1_perr, core_cycle);
      check(24, "u_quad2.scan_out", dut.u_quad2.scan_out, core_cycle);
      check(25, "u_quad3.res0_hit", dut.u_quad3.res0_hit, core_cycle);
      check(26, "u_quad3.res1_hit", dut.u_quad3.res1_hit, core_cycle);
      check(27, "u_quad3.res0_perr", dut.u_quad3.res0_perr, core_cycle);
      check(28, "u_quad3.res1_perr", dut.u_quad3.res1_perr, core_cycle);
      check(29, "u_quad3.scan_out", dut.u_quad3.scan_out, core_cycle);
      responses += (ld0_resp_valid === 1'b1) + (ld1_resp_valid === 1'b1);
      hits += (ld0_resp_hit === 1'b1) + (ld1_resp_hit === 1'b1);
      beats += (wt_valid === 1'b1 && wt_ready === 1'b1);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      fabric_cycle++;
      check(30, "ahb_hreadyout", ahb_hreadyout, fabric_cycle);
      check(31, "ahb_hresp", ahb_hresp, fabric_cycle);
    end
  end

  // a stalled transfer ends the run
  task automatic problem(string text);
    problems++;
    $display("four-state: %s (%0t)", text, $realtime);
    report();
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // load port tasks
  task automatic load_pair(logic [42:0] address0, logic [42:0] address1, logic [2:0] size);
    @(negedge clk);
    ld0_valid = 1'b1;
    ld0_addr = address0;
    ld0_size = size;
    ld1_valid = 1'b1;
    ld1_addr = address1;
    ld1_size = size;
    @(negedge clk);
    ld0_valid = 1'b0;
    ld1_valid = 1'b0;
  endtask

  task automatic store(logic [42:5] address, logic [255:0] data, logic [31:0] enables);
    int waited = 0;
    @(negedge clk);
    st_valid = 1'b1;
    st_addr = address;
    st_data = data;
    st_be = enables;
    @(posedge clk);
    while (st_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge clk);
    end
    if (waited == WAIT_LIMIT) begin
      problem("st_ready did not rise for a store");
    end
    @(negedge clk);
    st_valid = 1'b0;
  endtask

  task automatic reload_beat(logic [42:5] address, logic last, logic [255:0] data);
    int waited = 0;
    @(negedge clk);
    rl_valid = 1'b1;
    rl_addr = address;
    rl_last = last;
    rl_data = data;
    @(posedge clk);
    while (rl_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge clk);
    end
    if (waited == WAIT_LIMIT) begin
      problem("rl_ready did not rise for a reload beat");
    end
    @(negedge clk);
    rl_valid = 1'b0;
    rl_last = 1'b0;
  endtask

  // single word transfer on the AHB-Lite port
  task automatic ahb_transfer(logic write, logic [11:0] address, logic [31:0] write_data);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge hclk);
    end
    if (waited == WAIT_LIMIT) begin
      problem($sformatf("AHB-Lite access to %h did not complete", address));
    end
    @(negedge hclk);
    ahb_hwdata = 32'h0;
  endtask

  localparam logic [42:0] LINE_ADDRESS = 43'h123_4567_8A40;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // both resets with both clocks running
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #0.3;
    rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1;

    core_cycles(IDLE_CYCLES);

    // a missing pair, a fill of that line, then hits
    load_pair(LINE_ADDRESS, LINE_ADDRESS + 43'd32, 3'd5);
    core_cycles(10);
    reload_beat(LINE_ADDRESS[42:5], 1'b0, {8{32'h0123_4567}});
    reload_beat(LINE_ADDRESS[42:5] + 38'd1, 1'b1, {8{32'h89AB_CDEF}});
    core_cycles(10);
    load_pair(LINE_ADDRESS, LINE_ADDRESS + 43'd8, 3'd3);

    // a store that hits, then a load of it
    store(LINE_ADDRESS[42:5], {8{32'h5555_AAAA}}, 32'h0000_00FF);
    core_cycles(10);
    load_pair(LINE_ADDRESS, LINE_ADDRESS + 43'd40, 3'd2);
    core_cycles(10);

    // fabric registers, then an array read across the handshake
    ahb_transfer(1'b0, 12'h004, 32'h0);
    ahb_transfer(1'b1, 12'h010, 32'h0000_0000);
    ahb_transfer(1'b1, 12'h01C, 32'h0000_0001);
    ahb_transfer(1'b0, 12'h014, 32'h0);
    ahb_transfer(1'b0, 12'h020, 32'h0);
    ahb_transfer(1'b1, 12'h000, 32'h0000_0080);
    core_cycles(IDLE_CYCLES);
    load_pair(LINE_ADDRESS, LINE_ADDRESS + 43'd32, 3'd5);
    core_cycles(20);

    checking = 0;
    report();
  end

  task automatic report();
    int failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] > 0) begin
        failed++;
        $display("four-state: %s unknown in %0d cycles, first in cycle %0d after release (%.3f ns)",
                 signal_name[index], unknown_count[index], first_cycle[index], first_time[index]);
      end
    end
    $display("four-state: %0d load responses, %0d hits, %0d write-through beats", responses, hits, beats);
    if (failed > 0 || problems > 0) begin
      $display("FOUR-STATE FAIL: %0d of %0d control outputs unknown after reset, %0d stalled transfers",
               failed, SIGNALS, problems);
      $fatal(1);
    end
    $display("FOUR-STATE PASS: %0d control outputs known for %0d clk and %0d hclk cycles after reset",
             SIGNALS, core_cycle, fabric_cycle);
    $finish;
  endtask

  // watchdog
  initial begin
    #5000;
    problem("watchdog");
  end

endmodule
