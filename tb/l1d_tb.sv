`timescale 1ns/1ps

module l1d_tb;
  import l1d_reference::*;

  // clocks and resets
  real  clk_period;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // fabric clock at 2.0 ns, with a phase unrelated to clk
  initial begin
    hclk = 1'b0;
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // design ports
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         load_valid [2];
  logic [42:0]  load_address [2];
  logic [2:0]   load_size [2];
  logic         response_valid [2];
  logic         response_hit [2];
  logic         response_replay [2];
  logic [255:0] response_data [2];
  logic         st_valid;
  logic [42:5]  st_addr;
  logic [255:0] st_data;
  logic [31:0]  st_be;
  logic         st_ready;
  logic         rl_valid;
  logic [42:5]  rl_addr;
  logic         rl_last;
  logic [255:0] rl_data;
  logic         rl_ready;
  logic         wt_valid;
  logic [42:5]  wt_addr;
  logic [255:0] wt_data;
  logic [31:0]  wt_be;
  logic         wt_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  l1d dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ld0_valid       (load_valid[0]),
    .ld0_addr        (load_address[0]),
    .ld0_size        (load_size[0]),
    .ld0_resp_valid  (response_valid[0]),
    .ld0_resp_hit    (response_hit[0]),
    .ld0_resp_replay (response_replay[0]),
    .ld0_resp_data   (response_data[0]),
    .ld1_valid       (load_valid[1]),
    .ld1_addr        (load_address[1]),
    .ld1_size        (load_size[1]),
    .ld1_resp_valid  (response_valid[1]),
    .ld1_resp_hit    (response_hit[1]),
    .ld1_resp_replay (response_replay[1]),
    .ld1_resp_data   (response_data[1]),
    .st_valid        (st_valid),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_be           (st_be),
    .st_ready        (st_ready),
    .rl_valid        (rl_valid),
    .rl_addr         (rl_addr),
    .rl_last         (rl_last),
    .rl_data         (rl_data),
    .rl_ready        (rl_ready),
    .wt_valid        (wt_valid),
    .wt_addr         (wt_addr),
    .wt_data         (wt_data),
    .wt_be           (wt_be),
    .wt_ready        (wt_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp)
  );

  // run state
  reference_model model;
  string test;
  int    seed;
  int    cycle;
  int    errors;
  int    checked_loads;
  int    checked_hits;
  int    checked_beats;
  int    watchdog_cycles;
  int    trace_set;
  bit [63:0] random_state;

  // traffic plans
  typedef struct {
    int        at;
    bit [37:0] address;
    bit [31:0] enables;
  } store_request;

  typedef struct {
    int        at;
    bit [36:0] line;
    bit        first_half;
    int        gap;
    bit        lone_last;
    bit        during_walk;
    bit        stray_first;
    bit        stray_last;
    bit [36:0] stray_line;
  } reload_request;

  typedef struct {
    load_record record;
    bit         optional;
  } expected_response;

  bit               plan_valid [int];
  bit [42:0]        plan_address [int];
  bit [2:0]         plan_size [int];
  store_request     store_plan [$];
  reload_request    reload_plan [$];
  expected_response expected [$];

  // random sources of traffic
  bit        random_loads;
  bit        random_stores;
  bit        random_reloads;
  int        load_percent;
  int        store_percent;
  int        reload_percent;
  int        wt_ready_percent;
  bit [36:0] pool [$];

  // reload link
  int            reload_phase;
  reload_request reload_current;
  bit [511:0]    reload_line_data;
  int            reload_presented;
  int            reload_last_at;
  bit            hold_new_fills;

  // observation history, indexed by cycle modulo 64
  bit rl_ready_history [64];
  bit st_ready_history [64];
  bit rst_n_history [64];
  int release_cycle;
  int reset_edges;
  int low_run;
  int walk_due_since;
  bit wt_waiting;
  bit [42:5]  wt_address_held;
  bit [255:0] wt_data_held;
  bit [31:0]  wt_be_held;

  // array access windows for replay and load checks
  int        array_from;
  int        array_until;
  bit        array_write_busy;
  bit [6:0]  array_write_set;
  bit        array_data_known;
  bit        array_data_tag;
  bit [1:0]  array_data_loose;
  bit        ahb_aborted;
  int        ahb_wait_states;
  bit [63:0] array_before;
  bit        array_before_known;
  bit        side_busy;
  bit        started;

  // workload figures
  int load_bytes;
  bit count_load_bytes;
  int stores_counted;
  bit count_stores;
  int latency_low [4];
  int latency_high [4];

  // parity events per slot
  bit [3:0] parity_sure_slot [64];
  bit [3:0] parity_maybe_slot [64];

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    $display("test %s: %0d loads checked, %0d hits, %0d write-through beats, %0d errors",
             test, checked_loads, checked_hits, checked_beats, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // random numbers, independent of the simulator's own generator
  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // addresses
  function automatic bit [36:0] line_of(bit [29:0] tag, bit [6:0] set);
    return {tag, set};
  endfunction

  function automatic bit [42:0] address_of(bit [36:0] line, bit [5:0] offset);
    return {line, offset};
  endfunction

  function automatic bit [5:0] aligned_offset(bit [2:0] size);
    bit [5:0] offset;
    offset = 6'(random_below(64));
    return offset & ~6'((1 << size) - 1);
  endfunction

  // store data differs from memory at every enabled byte, so a merge is never ambiguous
  bit store_invert;

  function automatic bit [255:0] store_data(bit [37:0] address, bit [31:0] enables);
    bit [255:0] current;
    bit [255:0] value;
    current = model.current_half(address);
    for (int index = 0; index < 32; index++) begin
      bit [7:0] change;
      change = store_invert ? 8'hFF : 8'(random32());
      if (change == 8'h00)
        change = 8'hA5;
      value[8*index +: 8] = enables[index] ? current[8*index +: 8] ^ change : 8'(random32());
    end
    return value;
  endfunction

  function automatic bit [31:0] random_enables();
    bit [31:0] enables;
    case (random_below(4))
      0: enables = '1;
      1: enables = 32'h1 << random_below(32);
      2: enables = 32'hFF << (8 * random_below(4));
      default: enables = random32();
    endcase
    if (enables == 32'h0)
      enables = 32'h1;
    return enables;
  endfunction

  // a trace of one set, or of every set with +trace_set=128
  function automatic bit traced(bit [6:0] set);
    return trace_set == 128 || int'(set) == trace_set;
  endfunction

  // history helpers
  function automatic bit ready_low_any(int first, int last);
    for (int index = first; index <= last; index++)
      if (index >= 0 && index < cycle && index > cycle - 60 && !rl_ready_history[index % 64])
        return 1;
    return 0;
  endfunction

  function automatic bit ready_low_all(int first, int last);
    for (int index = first; index <= last; index++)
      if (index < 0 || index >= cycle || index <= cycle - 60 || rl_ready_history[index % 64] ||
          !rst_n_history[index % 64])
        return 0;
    return 1;
  endfunction

  // response check of one load
  task automatic check_response(load_record record, bit hit, bit replay, bit [255:0] data);
    int bytes;
    bit allowed;
    int set;
    bytes = 1 << record.size;
    set = record.address[12:6];
    checked_loads++;
    if (traced(7'(set)))
      $display("trace %0d: port %0d load %h size %0d from %0d hit %b replay %b way %0d data %h", cycle,
               record.port, record.address, record.size, record.cycle, hit, replay, record.way, data);

    if (hit && replay)
      fail($sformatf("port %0d load %h: hit and replay together", record.port, record.address));
    if (!hit && data != '0)
      fail($sformatf("port %0d load %h: data %h without hit", record.port, record.address, data));

    if (replay) begin
      allowed = record.replay_required || record.replay_allowed || record.unchecked;
      allowed |= ready_low_any(record.cycle - 1, record.cycle + 1);
      allowed |= model.store_may_be_unslotted(record.store_sequence, record.cycle + 1, cycle);
      allowed |= record.cycle + 1 >= array_from && record.cycle + 1 <= array_until + 2;
      if (!allowed)
        fail($sformatf("port %0d load %h size %0d from cycle %0d: replay that no rule allows",
                       record.port, record.address, record.size, record.cycle));
      parity_maybe_slot[(record.cycle + 1) % 64] |= record.parity_quadrants;
      return;
    end

    if (record.replay_required)
      fail($sformatf("port %0d load %h from cycle %0d: %s, but no replay", record.port, record.address,
                     record.cycle, record.replay_reason));
    else if (ready_low_all(record.cycle - 4, record.cycle + 4))
      fail($sformatf("port %0d load %h from cycle %0d: inside the tag clear walk, but no replay",
                     record.port, record.address, record.cycle));
    parity_sure_slot[(record.cycle + 1) % 64] |= record.parity_quadrants;
    if (record.unchecked)
      return;

    if (hit && !record.hit_possible)
      fail($sformatf("port %0d load %h from cycle %0d: hit on a line that is not in the cache",
                     record.port, record.address, record.cycle));
    else if (!hit && record.hit_certain && record.hit_expected)
      fail($sformatf("port %0d load %h from cycle %0d: miss on a line held in way %0d",
                     record.port, record.address, record.cycle, record.way));
    else if (hit) begin
      checked_hits++;
      for (int index = 0; index < 32; index++)
        if (index >= bytes && data[8*index +: 8] != 8'h00) begin
          fail($sformatf("port %0d load %h size %0d: byte %0d above the load is %h", record.port,
                         record.address, record.size, index, data[8*index +: 8]));
          break;
        end
        else if (index < bytes && record.data_known[index] && data[8*index +: 8] != record.data[8*index +: 8]) begin
          fail($sformatf("port %0d load %h size %0d from cycle %0d (way %0d): data %h, expected %h",
                         record.port, record.address, record.size, record.cycle, record.way,
                         data, record.data));
          break;
        end
      if (record.way >= 0) begin
        int quadrant;
        int latency;
        quadrant = record.way / 2;
        latency = cycle - record.cycle;
        if (latency < latency_low[quadrant])
          latency_low[quadrant] = latency;
        if (latency > latency_high[quadrant])
          latency_high[quadrant] = latency;
      end
      if (count_load_bytes)
        load_bytes += bytes;
    end
  endtask

  task automatic check_responses(bit ignore);
    expected_response keep [$];
    bit seen [2];
    seen[0] = 0;
    seen[1] = 0;
    foreach (expected[index]) begin
      expected_response item;
      int port;
      item = expected[index];
      port = item.record.port;
      if (item.record.cycle + 6 > cycle) begin
        if (response_valid[port] && !seen[port] && !ignore && !item.optional) begin
          fail($sformatf("port %0d load %h from cycle %0d answered after %0d cycles", port,
                         item.record.address, item.record.cycle, cycle - item.record.cycle));
          seen[port] = 1;
        end
        keep.push_back(item);
      end
      else if (response_valid[port] && !seen[port]) begin
        seen[port] = 1;
        check_response(item.record, response_hit[port], response_replay[port], response_data[port]);
      end
      else if (!item.optional && !ignore)
        fail($sformatf("port %0d load %h from cycle %0d: no response after 6 cycles", port,
                       item.record.address, item.record.cycle));
    end
    expected = keep;
    for (int port = 0; port < 2; port++)
      if (response_valid[port] && !seen[port] && !ignore)
        fail($sformatf("port %0d response with no load 6 cycles earlier", port));
  endtask

  // everything seen at one clk edge, in slot order
  task automatic monitor();
    bit in_reset;
    bit ignore_responses;
    bit beat_real;
    bit beat_first;
    bit beat_dropped;
    bit store_now;
    int first_index;
    int slot;

    in_reset = !rst_n;
    ignore_responses = cycle < 3;
    rl_ready_history[cycle % 64] = rl_ready;
    st_ready_history[cycle % 64] = st_ready;
    rst_n_history[cycle % 64] = rst_n;

    // reset
    if (in_reset) begin
      if (reset_edges == 0) begin
        ignore_responses = 1;
        model.core_reset(cycle);
        expected.delete();
        if (reload_phase == 1 || reload_phase == 3)
          reload_presented = cycle + 1;
      end
      reset_edges++;
      low_run = 0;
      wt_waiting = 0;
      if (cycle >= 2 && (st_ready !== 1'b0 || rl_ready !== 1'b0))
        fail($sformatf("st_ready %b rl_ready %b while rst_n is low", st_ready, rl_ready));
    end
    else if (reset_edges > 0) begin
      reset_edges = 0;
      release_cycle = cycle;
      walk_due_since = cycle;
    end

    // responses
    check_responses(ignore_responses);
    slot = (cycle - 5) % 64;
    if (cycle >= 6) begin
      model.parity_slot(parity_sure_slot[slot], parity_maybe_slot[slot]);
      parity_sure_slot[slot] = 4'h0;
      parity_maybe_slot[slot] = 4'h0;
    end

    // tag clear walk seen through rl_ready
    if (!in_reset) begin
      if (!rl_ready) begin
        low_run++;
        if (!model.walk_expected)
          fail("rl_ready low with no walk or way-disable change due");
      end
      else begin
        if (model.walk_expected && low_run >= 100) begin
          if (low_run < WALK_CYCLES)
            fail($sformatf("tag clear walk held rl_ready low for %0d cycles only", low_run));
          model.walk_finished();
        end
        low_run = 0;
      end
      if (low_run >= 7 && st_ready_history[(cycle - 3) % 64])
        fail("st_ready high inside the tag clear walk");
      if (model.walk_expected && cycle - walk_due_since == 700)
        fail("tag clear walk did not finish within 700 cycles");
    end
    if (!model.walk_expected)
      walk_due_since = cycle;

    // write-through link
    if (wt_valid) begin
      if (wt_waiting && rst_n && (wt_addr != wt_address_held || wt_data != wt_data_held || wt_be != wt_be_held))
        fail("write-through beat changed before it was accepted");
      model.beat_presented(cycle);
      if (wt_ready && traced(wt_addr[12:6]))
        $display("trace %0d: write-through %h be %h", cycle, wt_addr, wt_be);
      if (wt_ready) begin
        string message;
        message = model.beat_accepted(wt_addr, wt_data, wt_be, cycle);
        checked_beats++;
        if (message != "")
          fail(message);
      end
    end
    else if (wt_waiting && rst_n)
      fail("wt_valid dropped before the beat was accepted");
    wt_waiting = wt_valid && !wt_ready && rst_n;
    wt_address_held = wt_addr;
    wt_data_held = wt_data;
    wt_be_held = wt_be;

    // what this edge accepts
    beat_real = 0;
    beat_first = 0;
    beat_dropped = 0;
    if (rl_valid && rl_ready && !in_reset) begin
      beat_first = !rl_last;
      if (beat_first) begin
        beat_real = !model.fill_open && model.victim(rl_addr[12:6]) >= 0;
        beat_dropped = !model.fill_open && !beat_real;
      end
      else
        beat_real = model.fill_open;
    end
    store_now = st_valid && st_ready && !in_reset;

    // loads presented in this cycle
    first_index = expected.size();
    for (int port = 0; port < 2; port++)
      if (load_valid[port] && !in_reset) begin
        expected_response item;
        item.record = model.load_presented(port, load_address[port], load_size[port],
                                           load_valid[0], load_address[0], load_size[0],
                                           beat_real, store_now, st_addr, cycle);
        item.optional = cycle < release_cycle + 4;
        item.record.replay_allowed |= beat_dropped;
        if (array_write_busy && array_write_set == load_address[port][12:6])
          item.record.unchecked = 1;
        expected.push_back(item);
      end

    // reload beat
    if (rl_valid && rl_ready && !in_reset && traced(rl_addr[12:6]))
      $display("trace %0d: beat %h last %b way %0d open %b", cycle, rl_addr, rl_last,
               rl_last ? model.fill_way : model.victim(rl_addr[12:6]), model.fill_open);
    if (rl_valid && rl_ready && !in_reset) begin
      if (reload_phase == 1 && !rl_last) begin
        model.first_beat(rl_addr, rl_data, reload_presented, cycle);
        reload_phase = 2;
        reload_last_at = cycle + 1 + reload_current.gap;
      end
      else if (reload_phase == 3 && rl_last) begin
        model.last_beat(rl_addr, rl_data, cycle);
        reload_phase = 0;
      end
      else if (reload_phase != 2 || rl_last || !reload_current.stray_first)
        fail("reload beat accepted that the link did not offer");
    end

    // store
    if (store_now) begin
      model.store_accepted(st_addr, st_data, st_be, cycle);
      if (traced(st_addr[12:6]))
        $display("trace %0d: store %0d %h be %h way %0d data %h", cycle, model.store_count - 1, st_addr, st_be,
                 model.stores[$].way, st_data);
      void'(store_plan.pop_front());
      if (count_stores)
        stores_counted++;
    end
    for (int index = first_index; index < expected.size(); index++)
      expected[index].record.store_sequence = model.store_count - 1;
  endtask

  // inputs for the next cycle
  task automatic drive();
    int next;
    next = cycle + 1;

    // loads
    if (random_loads && !plan_valid.exists(2 * next) && !plan_valid.exists(2 * next + 1))
      random_load_pair(next);
    for (int port = 0; port < 2; port++) begin
      int key;
      key = 2 * next + port;
      if (plan_valid.exists(key)) begin
        load_valid[port] <= 1'b1;
        load_address[port] <= plan_address[key];
        load_size[port] <= plan_size[key];
        plan_valid.delete(key);
        plan_address.delete(key);
        plan_size.delete(key);
      end
      else
        load_valid[port] <= 1'b0;
    end

    // stores, held until accepted
    if (random_stores && store_plan.size() == 0 && random_below(100) < store_percent && pool.size() > 0) begin
      store_request request;
      request.at = next;
      request.address = {pool[random_below(pool.size())], 1'(random_below(2))};
      request.enables = random_enables();
      store_plan.push_back(request);
    end
    if (store_plan.size() > 0 && store_plan[0].at <= next) begin
      if (!st_valid || st_addr != store_plan[0].address || (st_valid && st_ready && rst_n)) begin
        st_valid <= 1'b1;
        st_addr <= store_plan[0].address;
        st_be <= store_plan[0].enables;
        st_data <= store_data(store_plan[0].address, store_plan[0].enables);
      end
    end
    else if (!st_valid || (st_ready && rst_n)) begin
      st_valid <= 1'b0;
      st_data <= '0;
      st_be <= '0;
    end

    // reload link
    if (random_reloads && reload_plan.size() == 0 && reload_phase == 0 && random_below(100) < reload_percent &&
        pool.size() > 0) begin
      reload_request request;
      request.at = next;
      request.line = pool[random_below(pool.size())];
      request.first_half = 1'(random_below(2));
      request.gap = random_below(3) == 0 ? random_below(6) : 0;
      request.lone_last = 0;
      request.during_walk = 0;
      request.stray_first = 0;
      request.stray_last = 0;
      request.stray_line = '0;
      reload_plan.push_back(request);
    end
    case (reload_phase)
      0: begin
        rl_valid <= 1'b0;
        if (reload_plan.size() > 0 && reload_plan[0].at <= next &&
            (!hold_new_fills || reload_plan[0].lone_last || reload_plan[0].during_walk)) begin
          reload_current = reload_plan.pop_front();
          reload_line_data = model.l2_line(reload_current.line);
          rl_valid <= 1'b1;
          rl_addr <= {reload_current.line, reload_current.first_half};
          rl_data <= reload_line_data[256*reload_current.first_half +: 256];
          if (reload_current.lone_last) begin
            rl_last <= 1'b1;
            reload_phase = 3;
          end
          else begin
            rl_last <= 1'b0;
            reload_phase = 1;
            reload_presented = next;
          end
        end
      end
      2: begin
        rl_valid <= 1'b0;
        if (next >= reload_last_at) begin
          rl_valid <= 1'b1;
          rl_last <= 1'b1;
          rl_addr <= {reload_current.stray_last ? reload_current.stray_line : reload_current.line,
                      !reload_current.first_half};
          rl_data <= reload_line_data[256*(!reload_current.first_half) +: 256];
          reload_phase = 3;
        end
        else if (reload_current.stray_first && next == reload_last_at - reload_current.gap) begin
          bit [511:0] stray_data;
          stray_data = model.l2_line(reload_current.stray_line);
          rl_valid <= 1'b1;
          rl_last <= 1'b0;
          rl_addr <= {reload_current.stray_line, reload_current.first_half};
          rl_data <= stray_data[256*reload_current.first_half +: 256];
        end
      end
      default: ;
    endcase

    // write-through backpressure
    wt_ready <= random_below(100) < wt_ready_percent;
  endtask

  always @(posedge clk) begin
    monitor();
    drive();
    cycle = cycle + 1;
    if (errors >= 20)
      finish_run();
  end

  // random loads over the pool of lines
  function automatic void random_load_pair(int at);
    for (int port = 0; port < 2; port++)
      if (random_below(100) < load_percent && pool.size() > 0) begin
        bit [2:0] size;
        size = 3'(random_below(6));
        plan_valid[2 * at + port] = 1;
        plan_address[2 * at + port] = address_of(pool[random_below(pool.size())], aligned_offset(size));
        plan_size[2 * at + port] = size;
      end
  endfunction

  // plan helpers for directed sequences
  function automatic void plan_load(int at, int port, bit [42:0] address, bit [2:0] size);
    if (at <= cycle)
      fail($sformatf("bench planned a load for cycle %0d too late", at));
    plan_valid[2 * at + port] = 1;
    plan_address[2 * at + port] = address;
    plan_size[2 * at + port] = size;
  endfunction

  function automatic void plan_store(int at, bit [37:0] address, bit [31:0] enables);
    store_request request;
    request.at = at;
    request.address = address;
    request.enables = enables;
    store_plan.push_back(request);
  endfunction

  function automatic void plan_reload(int at, bit [36:0] line, bit first_half, int gap);
    reload_request request;
    request.at = at;
    request.line = line;
    request.first_half = first_half;
    request.gap = gap;
    request.lone_last = 0;
    request.during_walk = 0;
    request.stray_first = 0;
    request.stray_last = 0;
    request.stray_line = '0;
    reload_plan.push_back(request);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_reloads();
    int start;
    start = cycle;
    while (reload_plan.size() > 0 || reload_phase != 0) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail("reloads not accepted within 2000 cycles");
        return;
      end
    end
  endtask

  // all traffic answered and every store written through
  task automatic wait_quiet();
    int start;
    int saved;
    start = cycle;
    saved = wt_ready_percent;
    while (store_plan.size() > 0 || st_valid) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail("stores not accepted within 2000 cycles");
        break;
      end
    end
    wait_reloads();
    wt_ready_percent = 100;
    start = cycle;
    while (plan_valid.size() > 0 || expected.size() > 0 || model.stores.size() > 0 || model.walk_expected) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("not quiet after 2000 cycles: %0d stores not written through, walk due %b",
                       model.stores.size(), model.walk_expected));
        break;
      end
    end
    wt_ready_percent = saved;
    wait_cycles(2);
  endtask

  // fills a line and waits for it
  task automatic fill(bit [36:0] line, bit first_half);
    plan_reload(cycle + 1, line, first_half, 0);
    wait_reloads();
    wait_cycles(3);
  endtask

  // loads of a line on both ports, all sizes, one per cycle
  task automatic check_line(bit [36:0] line);
    int at;
    at = cycle + 2;
    for (int size = 0; size < 6; size++) begin
      plan_load(at, 0, address_of(line, aligned_offset(3'(size))), 3'(size));
      plan_load(at, 1, address_of(line, aligned_offset(3'(size))), 3'(size));
      at++;
    end
    wait_cycles(at - cycle + 8);
  endtask

  // last rising hclk edge, for placing a reset against an address phase
  real hclk_rise;

  always @(posedge hclk)
    hclk_rise = $realtime;

  // AHB-Lite master on hclk
  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] write_data, bit [2:0] size,
                              output bit [31:0] read_data, output bit error);
    bit waited_error;
    ahb_aborted = 0;
    read_data = 32'h0;
    error = 1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_abort();
        return;
      end
    end while (!(ahb_hreadyout === 1'b1));
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? write_data : 32'h0;
    waited_error = 0;
    ahb_wait_states = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_abort();
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hresp === 1'b1)
        waited_error = 1;
      ahb_wait_states++;
      if (ahb_wait_states == 1000) begin
        fail($sformatf("AHB %s %h: no response after 1000 wait states", write ? "write" : "read", address));
        finish_run();
      end
    end
    error = ahb_hresp === 1'b1;
    read_data = ahb_hrdata;
    if (error && !waited_error)
      fail($sformatf("AHB %h: ERROR without its first cycle", address));
    if (!error && waited_error)
      fail($sformatf("AHB %h: ERROR first cycle ended as OKAY", address));
  endtask

  // a fabric reset ends the transfer, as it would reset the master
  task automatic ahb_abort();
    ahb_aborted = 1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  endtask

  function automatic bit core_reset_near();
    return !rst_n || cycle < release_cycle + 12;
  endfunction

  function automatic bit core_reset_settled();
    return !rst_n && reset_edges > 8;
  endfunction

  // register write with its effect on the model
  task automatic register_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] read_data;
    bit error;
    bit core;
    bit near;
    bit settled;
    register_kind_t kind;
    kind = register_kind(address);
    core = kind == REGISTER_CORE_WRITE_ONLY || kind == REGISTER_CORE_READ_ONLY;
    near = core_reset_near();
    settled = core_reset_settled();
    if (address == ARRAY_COMMAND) begin
      array_from = cycle;
      array_until = 1 << 30;
      if (value == 32'd2) begin
        array_write_busy = 1;
        array_write_set = model.register_array_select[6:0];
      end
    end
    if (address == ARRAY_COMMAND && value == 32'd1)
      array_before = model.array_word(model.register_array_select, array_before_known);
    ahb_transfer(1, address, value, 3'd2, read_data, error);
    if (address == ARRAY_COMMAND) begin
      array_until = cycle;
      if (trace_set >= 0)
        $display("trace %0d: array command %0d select %h from cycle %0d", cycle, value, model.register_array_select,
                 array_from);
    end
    array_write_busy = 0;
    if (ahb_aborted)
      return;
    near |= core_reset_near();
    if (kind == REGISTER_UNMAPPED || kind == REGISTER_FABRIC_READ_ONLY || kind == REGISTER_CORE_READ_ONLY) begin
      fail($sformatf("bench wrote register %h that takes no write", address));
      return;
    end
    if (core && settled && !error)
      fail($sformatf("AHB write %h: OKAY while the core domain is in reset", address));
    if (error && !(core && near)) begin
      fail($sformatf("AHB write %h = %h: ERROR response", address, value));
      return;
    end
    if (error)
      return;
    case (address)
      WAY_DISABLE: model.way_disable_written(value[7:0]);
      ARRAY_SELECT: model.register_array_select = value;
      ARRAY_DATA_LO, ARRAY_DATA_HI: begin
        if (address == ARRAY_DATA_LO)
          model.register_array_data[31:0] = value;
        else
          model.register_array_data[63:32] = value;
        array_data_known = 1;
        array_data_tag = 0;
      end
      ARRAY_COMMAND: begin
        if (value == 32'd1) begin
          bit known;
          model.register_array_data = model.array_word(model.register_array_select, known);
          array_data_loose = model.array_loose(model.register_array_select);
          array_data_known = known && array_before_known && array_before == model.register_array_data;
          array_data_tag = model.register_array_select[16] && array_before == model.register_array_data;
        end
        else if (value == 32'd2)
          model.array_write(model.register_array_select, model.register_array_data, cycle);
      end
      PARITY_CLEAR: model.parity_cleared(value[3:0]);
      default: ;
    endcase
  endtask

  // register read checked against the model
  task automatic register_read(bit [11:0] address, output bit [31:0] value);
    bit error;
    bit core;
    bit near;
    bit settled;
    register_kind_t kind;
    kind = register_kind(address);
    core = kind == REGISTER_CORE_READ_ONLY;
    near = core_reset_near();
    settled = core_reset_settled();
    ahb_transfer(0, address, 32'h0, 3'd2, value, error);
    if (ahb_aborted)
      return;
    near |= core_reset_near();
    if (kind == REGISTER_UNMAPPED || kind == REGISTER_CORE_WRITE_ONLY) begin
      fail($sformatf("bench read register %h that gives no read", address));
      return;
    end
    if (core && settled && !error)
      fail($sformatf("AHB read %h: OKAY while the core domain is in reset", address));
    if (error) begin
      if (!(core && near))
        fail($sformatf("AHB read %h: ERROR response", address));
      return;
    end
    case (address)
      WAY_DISABLE:
        if (value[7:0] != model.register_way_disable)
          fail($sformatf("WAY_DISABLE reads %h, expected %h", value, model.register_way_disable));
      STATUS:
        if ((settled && core_reset_settled() && value[0] != 1'b0) || (!near && value[0] != 1'b1))
          fail($sformatf("STATUS reads %h with rst_n %b", value, rst_n));
      ARRAY_SELECT:
        if ((value & ARRAY_SELECT_FIELDS) != (model.register_array_select & ARRAY_SELECT_FIELDS))
          fail($sformatf("ARRAY_SELECT reads %h, expected %h", value, model.register_array_select));
      ARRAY_DATA_LO, ARRAY_DATA_HI: begin
        bit [31:0] expected_word;
        bit [63:0] word;
        expected_word = address == ARRAY_DATA_LO ? model.register_array_data[31:0] : model.register_array_data[63:32];
        word = model.register_array_data;
        if (address == ARRAY_DATA_LO)
          word[31:0] = value;
        else
          word[63:32] = value;
        if (array_data_tag && !array_data_known) begin
          if (!model.tag_word_matches(model.register_array_data, array_data_loose, word))
            fail($sformatf("tag array word half %h reads %h, expected %h", address, value, expected_word));
        end
        else if ((array_data_known || array_data_tag) && value != expected_word)
          fail($sformatf("%s reads %h, expected %h (select %h)", address == ARRAY_DATA_LO ? "ARRAY_DATA_LO" :
                         "ARRAY_DATA_HI", value, expected_word, model.register_array_select));
      end
      default:
        if (!model.parity_count_ok((address - PARITY_COUNT0) / 4, int'(value[15:0])))
          fail($sformatf("PARITY_COUNT%0d reads %0d, expected %0d to %0d", (address - PARITY_COUNT0) / 4,
                         value[15:0], model.parity_sure[(address - PARITY_COUNT0) / 4],
                         model.parity_sure[(address - PARITY_COUNT0) / 4] + model.parity_maybe[(address - PARITY_COUNT0) / 4]));
    endcase
  endtask

  // every AHB transfer runs in one process, so its checks are built once
  typedef enum int {
    REQUEST_WRITE,
    REQUEST_READ,
    REQUEST_ERROR_WRITE,
    REQUEST_ERROR_READ,
    REQUEST_RAW_WRITE,
    REQUEST_RAW_READ
  } request_kind_t;

  bit            request_busy;
  request_kind_t request_kind;
  bit [11:0]     request_address;
  bit [31:0]     request_data;
  bit [2:0]      request_size;
  bit [31:0]     request_result;
  bit            request_error;
  int            request_wait_states;

  task automatic request(request_kind_t kind, bit [11:0] address, bit [31:0] data, bit [2:0] size);
    while (request_busy)
      @(posedge hclk);
    request_kind = kind;
    request_address = address;
    request_data = data;
    request_size = size;
    request_busy = 1;
    while (request_busy)
      @(posedge hclk);
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] value);
    request(REQUEST_WRITE, address, value, 3'd2);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    request(REQUEST_READ, address, 32'h0, 3'd2);
    value = request_result;
  endtask

  task automatic expect_error(bit write, bit [11:0] address, bit [2:0] size);
    request(write ? REQUEST_ERROR_WRITE : REQUEST_ERROR_READ, address, 32'hDEAD_BEEF, size);
  endtask

  task automatic raw_write(bit [11:0] address, bit [31:0] value, output bit error);
    request(REQUEST_RAW_WRITE, address, value, 3'd2);
    error = request_error;
  endtask

  task automatic raw_read(bit [11:0] address, output bit [31:0] value, output bit error);
    request(REQUEST_RAW_READ, address, 32'h0, 3'd2);
    value = request_result;
    error = request_error;
  endtask

  // wrong-direction accesses take no wait state, unknown commands one
  task automatic ignored_write(bit [11:0] address, bit [31:0] value);
    bit error;
    int expected_waits;
    string response;
    expected_waits = address == ARRAY_COMMAND ? 1 : 0;
    raw_write(address, value, error);
    response = error ? "ERROR" : "OKAY";
    if (error || request_wait_states != expected_waits)
      fail($sformatf("AHB write of %h to %h: %s after %0d wait states, expected OKAY after %0d and no effect", value,
                     address, response, request_wait_states, expected_waits));
  endtask

  task automatic zero_read(bit [11:0] address);
    bit [31:0] value;
    bit error;
    string response;
    raw_read(address, value, error);
    response = error ? "ERROR" : "OKAY";
    if (error || value != 32'h0 || request_wait_states != 0)
      fail($sformatf("AHB read of write-only %h: %s %h after %0d wait states, expected OKAY and 0 at once", address,
                     response, value, request_wait_states));
  endtask

  initial begin
    bit [31:0] value;
    bit error;
    request_busy = 0;
    forever begin
      @(posedge hclk);
      if (request_busy) begin
        case (request_kind)
          REQUEST_WRITE: register_write(request_address, request_data);
          REQUEST_READ: register_read(request_address, value);
          REQUEST_ERROR_WRITE, REQUEST_ERROR_READ: register_error(request_kind == REQUEST_ERROR_WRITE, request_address, request_size);
          default: begin
            ahb_transfer(request_kind == REQUEST_RAW_WRITE, request_address, request_data, request_size, value, error);
            request_error = error;
          end
        endcase
        request_result = value;
        request_wait_states = ahb_wait_states;
        request_busy = 0;
      end
    end
  end

  // a transfer that must end in ERROR
  task automatic register_error(bit write, bit [11:0] address, bit [2:0] size);
    bit [31:0] value;
    bit error;
    ahb_transfer(write, address, 32'hDEAD_BEEF, size, value, error);
    if (!error)
      fail($sformatf("AHB %s %h size %0d: OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  // direct array access
  task automatic array_read(bit tag, int way, int bank, int set, output bit [63:0] word);
    bit [31:0] select;
    bit [31:0] value;
    select = {15'h0, tag, 1'b0, 3'(way), 1'b0, 3'(bank), 1'b0, 7'(set)};
    write_register(ARRAY_SELECT, select);
    write_register(ARRAY_COMMAND, 32'd1);
    read_register(ARRAY_DATA_LO, value);
    word[31:0] = value;
    read_register(ARRAY_DATA_HI, value);
    word[63:32] = value;
  endtask

  task automatic array_write(bit tag, int way, int bank, int set, bit [63:0] word);
    bit [31:0] select;
    select = {15'h0, tag, 1'b0, 3'(way), 1'b0, 3'(bank), 1'b0, 7'(set)};
    write_register(ARRAY_SELECT, select);
    write_register(ARRAY_DATA_LO, word[31:0]);
    write_register(ARRAY_DATA_HI, word[63:32]);
    write_register(ARRAY_COMMAND, 32'd2);
  endtask

  // both tag copies of a row in every quadrant against the model
  task automatic check_tag_rows(int set);
    bit [63:0] word;
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int copy = 0; copy < 2; copy++)
        array_read(1, 2 * quadrant + copy, 0, set, word);
  endtask

  task automatic check_parity_counts();
    bit [31:0] value;
    for (int quadrant = 0; quadrant < 4; quadrant++)
      read_register(12'(PARITY_COUNT0 + 4 * quadrant), value);
  endtask

  // way-disable change, with no first beat offered while the mask is uncertain
  task automatic change_way_disable(bit [7:0] mask);
    hold_new_fills = 1;
    while (reload_phase == 1)
      @(negedge clk);
    write_register(WAY_DISABLE, {24'h0, mask});
    while (model.walk_expected)
      @(negedge clk);
    hold_new_fills = 0;
  endtask

  // traffic stops, every store drains, and the verdict is printed
  task automatic end_run();
    random_loads = 0;
    random_stores = 0;
    random_reloads = 0;
    wait_quiet();
    finish_run();
  endtask

  // side activity started with fork
  task automatic wait_side();
    while (side_busy)
      @(negedge clk);
  endtask

  // resets
  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_walk();
    int start;
    start = cycle;
    while (model.walk_expected) begin
      @(negedge clk);
      if (cycle - start > 1000)
        return;
    end
    wait_cycles(2);
  endtask

  task automatic start_up();
    wait_cycles(6);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_walk();
    fill_after_reset(test_line(127, 127));
  endtask

  // the first fill completed after a core reset is installed invalid, and its loads miss
  task automatic fill_after_reset(bit [36:0] line);
    fill(line, 1'b0);
    if (!model.last_fill_poisoned)
      fail($sformatf("first fill after a core reset, of line %h, is valid in the model", line));
    check_line(line);
  endtask

  // lines: tag from a base, set and index so that lines 8 KB apart share a set
  function automatic bit [36:0] test_line(int set, int index);
    return line_of(30'h0123_400 + 30'(index), 7'(set));
  endfunction

  // fill a set with lines index .. index + count - 1
  task automatic fill_set(int set, int index, int count);
    int at;
    at = cycle + 1;
    for (int step = 0; step < count; step++)
      plan_reload(at, test_line(set, index + step), 1'(step % 2), step % 3 == 2 ? 1 : 0);
    wait_reloads();
    wait_cycles(3);
  endtask

  // sustained traffic: a load phase, a store phase and a mixed phase for activity
  task automatic run_workload();
    int start;
    int load_phase_cycles;
    int store_window;
    real load_rate;
    real store_rate;
    watchdog_cycles = 14000;

    // every way of eight sets
    for (int set = 16; set < 24; set++)
      fill_set(set, 0, 8);

    // load phase: two 32-byte hits every cycle, measured over this phase only
    load_phase_cycles = 1200;
    load_bytes = 0;
    count_load_bytes = 1;
    start = cycle + 2;
    for (int step = 0; step < load_phase_cycles; step++) begin
      int set0;
      int set1;
      bit half0;
      bit half1;
      set0 = 16 + random_below(8);
      set1 = 16 + random_below(8);
      half0 = 1'(random_below(2));
      half1 = set0 == set1 ? 1'(random_below(2)) : !half0;
      plan_load(start + step, 0, address_of(test_line(set0, random_below(8)), {half0, 5'h0}), 3'd5);
      plan_load(start + step, 1, address_of(test_line(set1, random_below(8)), {half1, 5'h0}), 3'd5);
    end
    wait_cycles(load_phase_cycles + 10);
    count_load_bytes = 0;
    load_rate = real'(load_bytes) / real'(load_phase_cycles);

    // store phase: a new half line every cycle with wt_ready high, measured after the queues settle
    wait_quiet();
    wt_ready_percent = 100;
    start = cycle + 2;
    for (int step = 0; step < 700; step++)
      plan_store(start + step, {test_line(16 + step % 8, (step / 8) % 8), 1'((step / 64) % 2)}, random_enables());
    store_window = 600;
    wait_cycles(start + 50 - cycle);
    stores_counted = 0;
    count_stores = 1;
    wait_cycles(store_window);
    count_stores = 0;
    store_rate = real'(stores_counted) / real'(store_window);
    wait_quiet();

    // mixed phase: every port busy at once
    pool.delete();
    for (int set = 16; set < 24; set++)
      for (int index = 0; index < 10; index++)
        pool.push_back(test_line(set, index));
    load_percent = 90;
    store_percent = 40;
    reload_percent = 15;
    wt_ready_percent = 85;
    random_loads = 1;
    random_stores = 1;
    random_reloads = 1;
    side_busy = 1;
    fork
      begin
        background_registers(1500);
        side_busy = 0;
      end
    join_none
    wait_cycles(1500);
    random_loads = 0;
    random_stores = 0;
    random_reloads = 0;
    wait_side();
    wait_quiet();

    $display("FIGURE load_bytes_per_cycle %0.3f", load_rate);
    $display("FIGURE stores_per_cycle %0.3f", store_rate);
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      if (latency_high[quadrant] == 0)
        fail($sformatf("no load hit in quadrant %0d", quadrant));
      else if (latency_low[quadrant] != latency_high[quadrant])
        fail($sformatf("quadrant %0d latency varies from %0d to %0d", quadrant, latency_low[quadrant],
                       latency_high[quadrant]));
      $display("FIGURE load_latency_q%0d_cycles %0d", quadrant, latency_high[quadrant]);
    end
    if (load_rate < 64.0)
      fail($sformatf("load phase gave %0.3f bytes per cycle, 64 expected", load_rate));
    if (store_rate < 1.0)
      fail($sformatf("store phase gave %0.3f stores per cycle, 1.0 expected", store_rate));
  endtask

  // register reads and array reads alongside traffic
  task automatic background_registers(int cycles);
    int stop;
    bit [31:0] value;
    bit [63:0] word;
    stop = cycle + cycles;
    while (cycle < stop) begin
      case (random_below(5))
        0: check_parity_counts();
        1: array_read(0, random_below(8), random_below(8), pool.size() > 0 ? int'(pool[random_below(pool.size())][6:0]) : 0, word);
        2: array_read(1, random_below(8), 0, pool.size() > 0 ? int'(pool[random_below(pool.size())][6:0]) : 0, word);
        3: read_register(WAY_DISABLE, value);
        default: read_register(STATUS, value);
      endcase
    end
  endtask

  // paired loads of every size, bank conflicts, both ways of every quadrant
  task automatic run_loads();
    int at;
    watchdog_cycles = 6000;
    fill_set(5, 0, 8);
    fill_set(77, 0, 8);
    for (int index = 0; index < 8; index++)
      check_line(test_line(5, index));

    // lines 8 KB apart in one set and bank, both ways of each quadrant
    at = cycle + 2;
    for (int first = 0; first < 8; first++)
      for (int second = 0; second < 8; second++)
        if (first != second) begin
          bit [5:0] offset;
          offset = 6'(8 * random_below(8));
          plan_load(at, 0, address_of(test_line(5, first), offset), 3'd3);
          plan_load(at, 1, address_of(test_line(5, second), offset), 3'd3);
          at++;
          offset = {1'(random_below(2)), 5'h0};
          plan_load(at, 0, address_of(test_line(5, first), offset), 3'd5);
          plan_load(at, 1, address_of(test_line(5, second), offset), 3'd5);
          at++;
        end
    wait_cycles(at - cycle + 8);

    // bank conflicts across sets, and sharing banks within a set
    at = cycle + 2;
    for (int step = 0; step < 300; step++) begin
      bit [2:0] size0;
      bit [2:0] size1;
      size0 = 3'(random_below(6));
      size1 = 3'(random_below(6));
      plan_load(at, 0, address_of(test_line(random_below(2) == 0 ? 5 : 77, random_below(8)), aligned_offset(size0)), size0);
      plan_load(at, 1, address_of(test_line(random_below(2) == 0 ? 5 : 77, random_below(8)), aligned_offset(size1)), size1);
      at++;
    end
    wait_cycles(at - cycle + 8);

    // misses
    at = cycle + 2;
    for (int step = 0; step < 20; step++) begin
      plan_load(at, step % 2, address_of(test_line(5, 20 + step), aligned_offset(3'd5)), 3'd5);
      at++;
    end
    wait_cycles(at - cycle + 8);
  endtask

  // stores: forwarding, loads behind queued stores, same-line streams, throughput
  task automatic run_stores();
    int at;
    int stalls;
    watchdog_cycles = 9000;
    fill_set(9, 0, 8);
    fill_set(40, 0, 8);

    // a store, then loads of its row in each following cycle
    for (int delay = 0; delay < 8; delay++) begin
      bit [36:0] line;
      line = test_line(9, delay);
      at = cycle + 2;
      plan_store(at, {line, 1'(delay % 2)}, random_enables());
      for (int step = 0; step < 10; step++) begin
        plan_load(at + step, 0, address_of(line, {1'(delay % 2), 2'(random_below(4)), 3'h0}), 3'd3);
        plan_load(at + step, 1, address_of(line, {1'(delay % 2), 5'h0}), 3'd5);
      end
      wait_cycles(20);
    end

    // every bit of both halves of every way inverted twice, with loads of the half in the cycles around each
    // store, so that forwarding of each bit is seen rising and falling
    store_invert = 1;
    for (int round = 0; round < 32; round++) begin
      bit [36:0] line;
      bit half;
      line = test_line(9, round % 8);
      half = 1'(round / 8 % 2);
      at = cycle + 2;
      plan_store(at, {line, half}, '1);
      for (int step = 0; step < 6; step++) begin
        plan_load(at + step, 0, address_of(line, {half, 5'h0}), 3'd5);
        plan_load(at + step, 1, address_of(line, {half, 5'h0}), 3'd5);
      end
      wait_cycles(14);
    end
    store_invert = 0;

    // loads of the half lines of stores that wait for a gather buffer entry
    wt_ready_percent = 0;
    at = cycle + 2;
    for (int step = 0; step < 12; step++)
      plan_store(at + step, {test_line(40, step % 8), 1'(step / 8)}, random_enables());
    for (int step = 0; step < 40; step++) begin
      plan_load(at + step, 0, address_of(test_line(40, step % 8), {1'(step / 8 % 2), 5'h0}), 3'd5);
      plan_load(at + step, 1, address_of(test_line(40, (step + 3) % 8), {1'((step + 3) / 8 % 2), 2'(step), 3'h0}), 3'd3);
    end
    wait_cycles(45);
    wt_ready_percent = 100;
    at = cycle + 2;
    for (int step = 0; step < 30; step++)
      plan_load(at + step, step % 2, address_of(test_line(40, step % 8), {1'(step / 8 % 2), 5'h0}), 3'd5);
    wait_quiet();

    // a lone store at the head of the store queue holds back port 0 loads of its set and half
    wt_ready_percent = 0;
    at = cycle + 2;
    for (int step = 0; step < 3; step++)
      plan_store(at + step, {test_line(9, step), 1'b1}, random_enables());
    plan_store(at + 3, {test_line(40, 2), 1'b0}, '1);
    for (int step = 0; step < 12; step++)
      plan_load(at + 4 + step, 0, address_of(test_line(40, 2), 6'(8 * (step % 4))), 3'd3);
    wait_cycles(20);
    wt_ready_percent = 100;
    wait_quiet();

    // same-line streams with idle cycles and write-through backpressure
    for (int round = 0; round < 24; round++) begin
      bit [36:0] line;
      line = round % 3 == 0 ? test_line(9, round % 8) : test_line(40, 20 + round);
      wt_ready_percent = round % 4 == 0 ? 100 : 30 + 10 * (round % 5);
      at = cycle + 2;
      for (int step = 0; step < 8; step++) begin
        bit half;
        half = step == 1 || step == 4 || step == 5 ? 1'b1 : 1'b0;
        plan_store(at, {line, half}, random_enables());
        at += 1 + (round % 4 == 1 ? 0 : random_below(3));
      end
      for (int step = 0; step < 12; step++)
        plan_load(cycle + 2 + 2 * step, step % 2, address_of(line, aligned_offset(3'd4)), 3'd4);
      wait_cycles(at - cycle + 4);
    end
    wait_quiet();

    // one store per cycle with wt_ready high
    wt_ready_percent = 100;
    at = cycle + 2;
    for (int step = 0; step < 160; step++)
      plan_store(at + step, {test_line(9 + 31 * (step % 2), step / 2 % 8), 1'(step / 16 % 2)}, random_enables());
    wait_cycles(at + 20 - cycle);
    stalls = 0;
    for (int step = 0; step < 120; step++) begin
      @(negedge clk);
      if (!st_ready)
        stalls++;
    end
    if (stalls > 0)
      fail($sformatf("st_ready low in %0d of 120 cycles of a store stream with wt_ready high", stalls));
    wait_quiet();

    // stores to absent lines do not allocate
    at = cycle + 2;
    plan_store(at, {test_line(9, 30), 1'b0}, '1);
    plan_load(at + 12, 0, address_of(test_line(9, 30), 6'h0), 3'd5);
    wait_quiet();
    wait_cycles(20);
  endtask

  // reloads: back to back into one set, loads after each beat, duplicates, lone last beat
  task automatic run_fills();
    int at;
    bit [63:0] word;
    watchdog_cycles = 8000;
    fill_set(9, 0, 8);

    // back-to-back reloads into one set with loads in every slot around them
    for (int round = 0; round < 6; round++) begin
      at = cycle + 3;
      plan_reload(at, test_line(9, 8 + 2 * round), 1'(round % 2), 0);
      plan_reload(at, test_line(9, 9 + 2 * round), 1'((round + 1) % 2), round / 2);
      for (int step = -1; step < 12; step++) begin
        plan_load(at + step, 0, address_of(test_line(9, random_below(10 + 2 * round)), aligned_offset(3'd5)), 3'd5);
        plan_load(at + step, 1, address_of(test_line(9, 8 + 2 * round + step % 2), aligned_offset(3'd3)), 3'd3);
      end
      wait_reloads();
      wait_cycles(14);
      for (int index = 0; index < 10 + 2 * round; index++)
        check_line(test_line(9, index));
    end
    check_tag_rows(9);

    // one line filled again lands in another way and leaves no copy behind
    fill(test_line(30, 0), 0);
    fill(test_line(30, 1), 1);
    fill(test_line(30, 2), 0);
    for (int round = 0; round < 4; round++) begin
      fill(test_line(30, 0), 1'(round % 2));
      check_tag_rows(30);
      check_line(test_line(30, 0));
      plan_store(cycle + 2, {test_line(30, 0), 1'(round % 2)}, random_enables());
      wait_quiet();
      wait_cycles(4);
      check_line(test_line(30, 0));
    end

    // a last beat with no open fill is dropped
    begin
      reload_request request;
      request.at = cycle + 1;
      request.line = test_line(31, 5);
      request.first_half = 1'b1;
      request.gap = 0;
      request.lone_last = 1;
      request.during_walk = 0;
      request.stray_first = 0;
      request.stray_last = 0;
      request.stray_line = '0;
      reload_plan.push_back(request);
    end
    wait_reloads();
    check_tag_rows(31);
    check_line(test_line(31, 5));
    fill(test_line(31, 6), 0);
    check_line(test_line(31, 6));
    check_line(test_line(31, 5));

    // a first beat inside the window is dropped, and the line comes from the first beat
    fill(test_line(34, 0), 0);
    fill(test_line(35, 0), 1);
    for (int round = 0; round < 2; round++) begin
      at = cycle + 2;
      plan_reload(at, test_line(34, 1 + round), 1'(round), 4);
      reload_plan[$].stray_first = round == 0;
      reload_plan[$].stray_last = round == 1;
      reload_plan[$].stray_line = test_line(35, 5 + round);
      for (int step = 0; step < 10; step++) begin
        plan_load(at + step, 0, address_of(test_line(34, step % 2), aligned_offset(3'd3) & 6'h1F), 3'd3);
        plan_load(at + step, 1, address_of(test_line(35, 0), 6'h20), 3'd5);
      end
      wait_reloads();
      wait_cycles(12);
      check_line(test_line(34, 1 + round));
      check_line(test_line(35, 0));
      check_line(test_line(35, 5 + round));
    end
    check_tag_rows(34);
    check_tag_rows(35);

    // reloads with idle cycles between the beats and loads throughout
    for (int round = 0; round < 4; round++) begin
      at = cycle + 2;
      plan_reload(at, test_line(33, round), 1'(round % 2), 3 + round);
      for (int step = 0; step < 12; step++)
        plan_load(at + step, step % 2, address_of(test_line(33, round), aligned_offset(3'd4)), 3'd4);
      wait_reloads();
      wait_cycles(12);
    end

    // every set takes two lines in two ways
    at = cycle + 1;
    for (int set = 0; set < 128; set++) begin
      plan_reload(at, test_line(set, 50), 1'b0, 0);
      plan_reload(at, test_line(set, 51), 1'b1, 0);
    end
    wait_reloads();
    at = cycle + 2;
    for (int set = 0; set < 128; set++) begin
      plan_load(at + set, 0, address_of(test_line(set, 50), 6'h00), 3'd5);
      plan_load(at + set, 1, address_of(test_line(set, 51), 6'h20), 3'd5);
    end
    wait_cycles(at + 128 - cycle + 8);
  endtask

  // one poison case: store timing against the first beat
  task automatic expect_poison(bit expected, string name);
    wait_reloads();
    wait_quiet();
    if (model.last_fill_poisoned != expected)
      fail($sformatf("poison case %s: the fill was %s, the case needs it %s", name,
                     model.last_fill_poisoned ? "poisoned" : "clean", expected ? "poisoned" : "clean"));
  endtask

  task automatic run_poison();
    int at;
    bit [36:0] line;
    watchdog_cycles = 9000;

    // store in the input register when the first beat arrives
    line = test_line(50, 0);
    at = cycle + 2;
    plan_store(at, {line, 1'b0}, '1);
    plan_reload(at + 1, line, 1'b0, 0);
    expect_poison(1, "input register");
    check_line(line);

    // store and first beat in the same cycle
    line = test_line(50, 1);
    at = cycle + 2;
    plan_store(at, {line, 1'b1}, random_enables());
    plan_reload(at, line, 1'b0, 0);
    expect_poison(1, "same cycle");
    check_line(line);

    // store accepted one cycle before the last beat
    line = test_line(50, 2);
    at = cycle + 2;
    plan_reload(at, line, 1'b1, 2);
    plan_store(at + 2, {line, 1'b1}, random_enables());
    expect_poison(1, "before the last beat");
    check_line(line);

    // store accepted with the last beat is not held in the window
    line = test_line(50, 3);
    at = cycle + 2;
    plan_reload(at, line, 1'b0, 0);
    plan_store(at + 1, {line, 1'b0}, random_enables());
    expect_poison(0, "with the last beat");
    check_line(line);

    // store written through before the first beat
    line = test_line(50, 4);
    at = cycle + 2;
    plan_store(at, {line, 1'b1}, random_enables());
    plan_reload(at + 30, line, 1'b1, 0);
    expect_poison(0, "written through");
    check_line(line);

    // store waiting in the store queue behind a full gather buffer
    wt_ready_percent = 0;
    line = test_line(50, 5);
    at = cycle + 2;
    for (int step = 0; step < 4; step++)
      plan_store(at + step, {test_line(51, step), 1'b0}, random_enables());
    plan_store(at + 4, {line, 1'b0}, random_enables());
    while (store_plan.size() > 0 || st_valid)
      @(negedge clk);
    plan_reload(cycle + 1, line, 1'b0, 0);
    wait_reloads();
    wt_ready_percent = 100;
    expect_poison(1, "store queue");
    check_line(line);

    // store in the gather buffer or the write-through queue
    for (int hold = 1; hold < 12; hold += 5) begin
      wt_ready_percent = 0;
      line = test_line(50, 6 + hold);
      at = cycle + 2;
      plan_store(at, {line, 1'b1}, random_enables());
      plan_reload(at + hold, line, 1'(hold % 2), hold % 3);
      wait_reloads();
      wait_cycles(3);
      wt_ready_percent = 100;
      expect_poison(1, "gather or write-through");
      check_line(line);
    end

    // first beat offered during a walk while its line's store leaves
    line = test_line(52, 0);
    wt_ready_percent = 0;
    plan_store(cycle + 2, {line, 1'b0}, random_enables());
    wait_cycles(6);
    hold_new_fills = 1;
    side_busy = 1;
    fork
      begin
        write_register(WAY_DISABLE, 32'h80);
        side_busy = 0;
      end
    join_none
    while (rl_ready || !model.walk_expected)
      @(negedge clk);
    begin
      reload_request request;
      request.at = cycle + 1;
      request.line = line;
      request.first_half = 1'b0;
      request.gap = 0;
      request.lone_last = 0;
      request.during_walk = 1;
      request.stray_first = 0;
      request.stray_last = 0;
      request.stray_line = '0;
      reload_plan.push_back(request);
    end
    wait_cycles(10);
    wt_ready_percent = 100;
    wait_side();
    wait_walk();
    hold_new_fills = 0;
    expect_poison(1, "offered during a walk");
    check_line(line);
    change_way_disable(8'h00);
    fill(line, 1'b1);
    check_line(line);
  endtask

  // way disable in traffic, between two beats, and a planted entry in a disabled way
  task automatic run_repair();
    int at;
    bit [36:0] line;
    bit [63:0] word;
    watchdog_cycles = 30000;

    // changes in traffic
    pool.delete();
    for (int index = 0; index < 12; index++) begin
      pool.push_back(test_line(60, index));
      pool.push_back(test_line(61, index));
    end
    load_percent = 60;
    store_percent = 25;
    reload_percent = 20;
    wt_ready_percent = 70;
    random_loads = 1;
    random_stores = 1;
    random_reloads = 1;
    wait_cycles(300);
    change_way_disable(8'h04);
    wait_cycles(400);
    change_way_disable(8'h81);
    wait_cycles(400);
    random_loads = 0;
    random_stores = 0;
    random_reloads = 0;
    wait_quiet();
    fill_set(62, 0, 10);
    check_tag_rows(62);
    change_way_disable(8'h00);

    // a change between the two beats of a fill waits for the last beat
    fill_set(63, 0, 8);
    line = test_line(63, 8);
    plan_reload(cycle + 2, line, 1'b0, 80);
    while (reload_phase != 2)
      @(negedge clk);
    hold_new_fills = 1;
    write_register(WAY_DISABLE, 32'h01);
    wait_reloads();
    wait_walk();
    hold_new_fills = 0;
    for (int index = 0; index < 9; index++)
      check_line(test_line(63, index));
    check_tag_rows(63);
    fill_set(63, 10, 3);
    check_tag_rows(63);
    change_way_disable(8'h00);

    // an entry planted in a disabled way never hits, takes no store and reports no parity error
    change_way_disable(8'h20);
    line = test_line(70, 0);
    for (int bank = 0; bank < 8; bank++)
      array_write(0, 5, bank, 70, {random32(), random32()});
    array_write(1, 4, 0, 70, {make_entry(line[36:7], 1'b1), 32'h0});
    array_write(1, 5, 0, 70, {make_entry(line[36:7], 1'b1), 32'h0});
    check_line(line);
    plan_store(cycle + 2, {line, 1'b0}, '1);
    wait_quiet();
    array_read(0, 5, 1, 70, word);
    check_line(line);
    array_write(1, 4, 0, 70, {make_entry(line[36:7], 1'b1) ^ 32'h8000_0000, 32'h0});
    check_line(line);
    check_line(test_line(70, 1));
    check_parity_counts();
    change_way_disable(8'h00);

    // every way disabled: beats are dropped
    change_way_disable(8'hFF);
    fill(test_line(71, 0), 1'b0);
    check_line(test_line(71, 0));
    change_way_disable(8'h00);
    fill(test_line(71, 0), 1'b1);
    check_line(test_line(71, 0));

    check_victims();
  endtask

  // the tag row of copy 0 that holds a line's way
  task automatic check_victim_row(bit [36:0] line);
    bit [63:0] word;
    int way;
    way = model.resident_way(line);
    if (way >= 0)
      array_read(1, 2 * (way / 2), 0, int'(line[6:0]), word);
  endtask

  // victims for every pointer value under several masks, read back from the tag rows
  task automatic check_victims();
    bit [7:0] masks [6];
    int at;
    masks = '{8'h30, 8'h70, 8'hF3, 8'h0F, 8'hFE, 8'h5A};

    // set 8 * group + pointer starts from that pointer
    for (int group = 0; group < 6; group++)
      for (int pointer = 0; pointer < 8; pointer++)
        for (int step = 0; step < pointer; step++)
          plan_reload(cycle + 1, test_line(8 * group + pointer, 100 + step), 1'(step % 2), 0);
    wait_reloads();
    for (int set = 0; set < 48; set++)
      if (model.round_robin[set] != 3'(set % 8))
        fail($sformatf("set %0d starts from pointer %0d, the case needs %0d", set, model.round_robin[set], set % 8));

    for (int group = 0; group < 6; group++) begin
      change_way_disable(masks[group]);
      for (int pointer = 0; pointer < 8; pointer++)
        plan_reload(cycle + 1, test_line(8 * group + pointer, 110), 1'(pointer % 2), 0);
      wait_reloads();
      at = cycle + 2;
      for (int pointer = 0; pointer < 8; pointer++)
        plan_load(at + pointer, pointer % 2, address_of(test_line(8 * group + pointer, 110), 6'h0), 3'd5);
      wait_cycles(16);
      for (int pointer = 0; pointer < 8; pointer++)
        check_victim_row(test_line(8 * group + pointer, 110));
    end

    // a fill with every way disabled moves no pointer, and every set's next victim is read back
    change_way_disable(8'hFF);
    for (int set = 0; set < 128; set++)
      plan_reload(cycle + 1, test_line(set, 111), 1'(set % 2), 0);
    wait_reloads();
    change_way_disable(8'h00);
    for (int set = 0; set < 128; set++)
      plan_reload(cycle + 1, test_line(set, 112), 1'(set % 2), 0);
    wait_reloads();
    at = cycle + 2;
    for (int set = 0; set < 128; set++)
      plan_load(at + set, set % 2, address_of(test_line(set, 112), 6'h0), 3'd5);
    wait_cycles(136);
    for (int set = 0; set < 128; set++)
      check_victim_row(test_line(set, 112));
  endtask

  // tag parity errors planted by tag array writes
  task automatic run_parity();
    bit [36:0] line;
    int at;
    watchdog_cycles = 8000;
    fill_set(80, 0, 8);
    line = test_line(80, 2);
    check_tag_rows(80);
    check_parity_counts();

    // copy 0 of quadrant 1 bad in way 2: port 0 misses, port 1 hits
    array_write(1, 2, 0, 80, model.tag_row[1][0][80] ^ 64'h0000_0000_8000_0000);
    at = cycle + 2;
    plan_load(at, 0, address_of(line, 6'h0), 3'd5);
    plan_load(at + 2, 1, address_of(line, 6'h20), 3'd5);
    plan_load(at + 4, 0, address_of(line, 6'h8), 3'd3);
    plan_load(at + 4, 1, address_of(line, 6'h8), 3'd3);
    plan_load(at + 6, 0, address_of(test_line(80, 5), 6'h0), 3'd5);
    wait_cycles(16);
    check_parity_counts();

    // a store writes the way that matches in copy 1 and counts the copy 0 error
    plan_store(cycle + 2, {line, 1'b0}, random_enables());
    wait_quiet();
    plan_load(cycle + 2, 1, address_of(line, 6'h0), 3'd5);
    wait_cycles(10);
    check_parity_counts();
    write_register(PARITY_CLEAR, 32'h2);
    check_parity_counts();

    // two quadrants in one cycle, and two ports of one quadrant count once
    array_write(1, 7, 0, 80, model.tag_row[3][1][80] ^ 64'h8000_0000_0000_0000);
    at = cycle + 2;
    plan_load(at, 0, address_of(test_line(80, 0), 6'h0), 3'd5);
    plan_load(at, 1, address_of(test_line(80, 1), 6'h20), 3'd5);
    wait_cycles(10);
    check_parity_counts();
    array_write(1, 3, 0, 80, model.tag_row[1][1][80] ^ 64'h8000_0000_0000_0000);
    at = cycle + 2;
    for (int step = 0; step < 5; step++) begin
      plan_load(at + step, 0, address_of(test_line(80, step), 6'h0), 3'd5);
      plan_load(at + step, 1, address_of(test_line(80, step), 6'h0), 3'd5);
    end
    wait_cycles(14);
    check_parity_counts();
    write_register(PARITY_CLEAR, 32'hF);
    check_parity_counts();
    plan_load(cycle + 2, 1, address_of(line, 6'h0), 3'd5);
    wait_cycles(10);
    check_parity_counts();

    // count reads back to back, each taken while the previous acknowledge is still seen high
    for (int quadrant = 0; quadrant < 4; quadrant += 2)
      pipelined_count_reads(quadrant);
  endtask

  // two reads with no idle cycle between them, driven here at falling hclk edges while no other transfer is
  // pending; the edge that ends the first also samples the second address phase
  task automatic pipelined_count_reads(int quadrant);
    bit [31:0] value [2];
    bit error [2];
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = 12'(PARITY_COUNT0 + 4 * quadrant);
    @(negedge hclk);
    ahb_haddr = 12'(PARITY_COUNT0 + 4 * (quadrant + 1));
    for (int index = 0; index < 2; index++) begin
      int waits;
      waits = 0;
      while (ahb_hreadyout !== 1'b1 && waits < 1000) begin
        @(negedge hclk);
        waits++;
      end
      value[index] = ahb_hrdata;
      error[index] = ahb_hresp === 1'b1;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end
    for (int index = 0; index < 2; index++)
      if (error[index] || !model.parity_count_ok(quadrant + index, int'(value[index][15:0])))
        fail($sformatf("back-to-back read of PARITY_COUNT%0d: %s %0d, expected %0d", quadrant + index,
                       error[index] ? "ERROR" : "OKAY", value[index][15:0], model.parity_sure[quadrant + index]));
  endtask

  // direct array access, in traffic and against an open fill
  task automatic run_array();
    bit [31:0] value;
    bit [63:0] word;
    bit [36:0] line;
    watchdog_cycles = 9000;

    // fabric registers and errors
    write_register(ARRAY_SELECT, 32'h0001_5A3C);
    read_register(ARRAY_SELECT, value);
    write_register(ARRAY_DATA_LO, 32'h1234_5678);
    write_register(ARRAY_DATA_HI, 32'h9ABC_DEF0);
    read_register(ARRAY_DATA_LO, value);
    read_register(ARRAY_DATA_HI, value);
    read_register(WAY_DISABLE, value);
    read_register(STATUS, value);
    expect_error(0, 12'h008, 3'd2);
    expect_error(1, 12'h034, 3'd2);
    expect_error(0, 12'h100, 3'd2);
    expect_error(1, 12'hFFC, 3'd2);
    expect_error(0, WAY_DISABLE, 3'd0);
    expect_error(1, ARRAY_SELECT, 3'd1);
    read_register(ARRAY_SELECT, value);

    // wrong-direction accesses and unknown commands complete with OKAY and no effect
    ignored_write(STATUS, 32'h0);
    for (int quadrant = 0; quadrant < 4; quadrant++)
      ignored_write(12'(PARITY_COUNT0 + 4 * quadrant), 32'hFFFF);
    ignored_write(ARRAY_COMMAND, 32'h0);
    ignored_write(ARRAY_COMMAND, 32'h3);
    ignored_write(ARRAY_COMMAND, 32'hFFFF_FFFF);
    read_register(STATUS, value);
    check_parity_counts();
    read_register(ARRAY_DATA_LO, value);
    read_register(ARRAY_DATA_HI, value);
    zero_read(ARRAY_COMMAND);
    zero_read(PARITY_CLEAR);

    // reads of filled rows and a data word written into a resident line
    fill_set(90, 0, 8);
    for (int way = 0; way < 8; way++)
      array_read(0, way, way, 90, word);
    check_tag_rows(90);
    array_write(0, 3, 2, 90, 64'h0123_4567_89AB_CDEF);
    array_read(0, 3, 2, 90, word);
    check_line(test_line(90, 3));

    // a line planted by tag and data writes
    line = test_line(91, 0);
    for (int bank = 0; bank < 8; bank++)
      array_write(0, 4, bank, 91, {random32(), random32()});
    array_write(1, 4, 0, 91, {32'h0, make_entry(line[36:7], 1'b1)});
    array_write(1, 5, 0, 91, {32'h0, make_entry(line[36:7], 1'b1)});
    check_line(line);
    check_tag_rows(91);

    // reads in traffic
    pool.delete();
    for (int index = 0; index < 10; index++)
      pool.push_back(test_line(90, index));
    load_percent = 70;
    store_percent = 30;
    reload_percent = 10;
    wt_ready_percent = 80;
    random_loads = 1;
    random_stores = 1;
    random_reloads = 1;
    background_registers(1200);
    random_loads = 0;
    random_stores = 0;
    random_reloads = 0;
    wait_quiet();

    // a tag write waits while a fill is open
    line = test_line(92, 0);
    plan_reload(cycle + 2, line, 1'b1, 60);
    while (reload_phase != 2)
      @(negedge clk);
    array_write(1, 0, 0, 92, {make_entry(30'h2A5_5A5A, 1'b1), 32'h0});
    if (reload_phase != 0)
      fail("tag array write completed while a fill was open");
    wait_reloads();
    check_tag_rows(92);
    check_line(line);

    // tag copies written and read back one at a time
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int copy = 0; copy < 2; copy++) begin
        bit [29:0] tag;
        tag = 30'h1B0_0000 + 30'(4 * quadrant + 2 * copy);
        array_write(1, 2 * quadrant + copy, 0, 93, {make_entry(tag + 30'd1, 1'b1), make_entry(tag, 1'b1)});
      end
    check_tag_rows(93);
    for (int quadrant = 0; quadrant < 4; quadrant++)
      check_line(line_of(30'h1B0_0000 + 30'(4 * quadrant), 7'd93));
  endtask

  // core reset alone: in traffic, between beats, as a beat is offered, and the first cycle after
  task automatic run_core_reset();
    bit [36:0] line;
    bit [31:0] value;
    int at;
    watchdog_cycles = 24000;

    // in traffic
    pool.delete();
    for (int index = 0; index < 10; index++) begin
      pool.push_back(test_line(100, index));
      pool.push_back(test_line(101, index));
    end
    load_percent = 70;
    store_percent = 40;
    reload_percent = 20;
    wt_ready_percent = 60;
    random_loads = 1;
    random_stores = 1;
    random_reloads = 1;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(250 + random_below(100));
      core_reset_pulse(2 + 3 * round);
      wait_walk();
    end
    wait_cycles(200);
    random_loads = 0;
    random_stores = 0;
    random_reloads = 0;
    wait_quiet();

    // between the two beats, and the next fill of that set starts again at way 0
    for (int round = 0; round < 2; round++) begin
      int set;
      set = round == 0 ? 102 : 1;
      fill_set(set, 0, round == 0 ? 8 : 3);
      line = test_line(set, 8);
      plan_reload(cycle + 2, line, 1'b0, 30);
      while (reload_phase != 2)
        @(negedge clk);
      core_reset_pulse(3);
      plan_reload(cycle + 2, test_line(set, 9), 1'b1, 0);
      wait_walk();
      wait_reloads();
      check_line(line);
      check_line(test_line(set, 9));
      check_tag_rows(set);
      fill(test_line(set, 9), 1'b0);
      check_line(test_line(set, 9));
    end

    // a tag write waiting behind an open fill and cut by a core reset is never carried out
    line = test_line(105, 0);
    plan_reload(cycle + 2, line, 1'b0, 60);
    while (reload_phase != 2)
      @(negedge clk);
    side_busy = 1;
    fork
      begin
        array_write(1, 2, 0, 105, {make_entry(30'h15A_A5A5, 1'b1), make_entry(30'h0A5_5A5A, 1'b1)});
        side_busy = 0;
      end
    join_none
    while (array_until != 1 << 30)
      @(negedge clk);
    wait_cycles(12);
    if (reload_phase != 2)
      fail("fill closed before the tag write was cut");
    core_reset_pulse(3);
    wait_side();
    wait_walk();
    wait_reloads();
    check_tag_rows(105);

    // in the cycle a first beat is offered
    line = test_line(103, 0);
    plan_reload(cycle + 1, line, 1'b0, 0);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_walk();
    wait_reloads();
    check_line(line);
    fill(line, 1'b1);
    check_line(line);

    // a core register while the core domain is held in reset
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(12);
    read_register(12'h024, value);
    read_register(STATUS, value);
    ignored_write(12'h02C, 32'h1);
    ignored_write(ARRAY_COMMAND, 32'h5);
    zero_read(PARITY_CLEAR);
    @(negedge clk);

    // every port in the first cycle after release
    line = test_line(103, 1);
    at = cycle + 1;
    plan_load(at, 0, address_of(test_line(103, 0), 6'h0), 3'd5);
    plan_load(at, 1, address_of(line, 6'h0), 3'd5);
    plan_store(at, {test_line(103, 0), 1'b0}, random_enables());
    plan_reload(at, line, 1'b1, 0);
    for (int step = 1; step < 12; step++)
      plan_load(at + step, step % 2, address_of(test_line(103, 0), 6'h0), 3'd4);
    rst_n = 1'b1;
    read_register(PARITY_COUNT0, value);
    wait_walk();
    wait_quiet();
    check_line(line);
    check_line(test_line(103, 0));
    check_tag_rows(103);
    fill(line, 1'b0);
    check_line(line);

    // a reset released for one edge and asserted again, then loads around the final release
    // only loads from the third edge on are answered, as the synchronizer releases at the second
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(1);
    rst_n = 1'b0;
    wait_cycles(3);
    at = cycle + 1;
    for (int step = 0; step < 4; step++)
      plan_load(at + step, 0, address_of(test_line(103, 0), 6'h0), 3'd5);
    wait_cycles(1);
    rst_n = 1'b1;
    wait_cycles(6);
    for (int step = 0; step < 4; step++) begin
      if (response_valid[0] !== (step >= 2))
        fail($sformatf("load at clk edge %0d after the core reset release: response valid %b, expected %b", step + 1,
                       response_valid[0], step >= 2));
      wait_cycles(1);
    end
    wait_walk();

    // a core register access pending when the reset asserts
    side_busy = 1;
    fork
      begin
        read_register(12'h028, value);
        side_busy = 0;
      end
    join_none
    wait_cycles(2);
    core_reset_pulse(4);
    wait_side();
    wait_walk();
    check_parity_counts();

    // stores held in the cache are lost, and the l2 never sees them
    wt_ready_percent = 0;
    at = cycle + 2;
    for (int step = 0; step < 6; step++)
      plan_store(at + step, {test_line(104, step), 1'b0}, random_enables());
    wait_cycles(12);
    core_reset_pulse(2);
    wt_ready_percent = 100;
    wait_walk();
    wait_quiet();
    fill(test_line(104, 0), 1'b0);
    check_line(test_line(104, 0));
    fill(test_line(104, 0), 1'b1);
    check_line(test_line(104, 0));

    // a first beat waits out a walk while the l2 takes a store to its line, then a core reset
    // the reload's data predates the store, so the fill completed after the reset must not hit
    line = test_line(106, 0);
    wt_ready_percent = 0;
    plan_store(cycle + 2, {line, 1'b0}, '1);
    wait_cycles(8);
    if (model.stores.size() != 1)
      fail("store to the reloaded line is not held before the first beat");
    hold_new_fills = 1;
    side_busy = 1;
    fork
      begin
        write_register(WAY_DISABLE, 32'h40);
        side_busy = 0;
      end
    join_none
    while (rl_ready || !model.walk_expected)
      @(negedge clk);
    plan_reload(cycle + 1, line, 1'b1, 0);
    reload_plan[$].during_walk = 1;
    wait_cycles(4);
    wt_ready_percent = 100;
    wait_cycles(6);
    wait_side();
    if (reload_phase != 1 || rl_ready || model.stores.size() != 0)
      fail("the l2 has not taken the store while the first beat waits");
    if (model.l2_line(line) == reload_line_data)
      fail("the reload's data already holds the store");
    core_reset_pulse(3);
    wait_walk();
    hold_new_fills = 0;
    wait_reloads();
    wait_cycles(3);
    if (!model.last_fill_poisoned)
      fail("the fill that waited across the core reset was installed valid");
    at = cycle + 2;
    for (int step = 0; step < 4; step++)
      plan_load(at + step, step % 2, address_of(line, 6'(8 * step)), 3'd3);
    wait_cycles(14);
    check_line(line);
    check_tag_rows(106);
    fill(line, 1'b0);
    at = cycle + 2;
    for (int step = 0; step < 4; step++)
      plan_load(at + step, step % 2, address_of(line, 6'(8 * step)), 3'd3);
    plan_load(at + 4, 0, address_of(line, 6'h0), 3'd5);
    plan_load(at + 4, 1, address_of(line, 6'h0), 3'd5);
    wait_cycles(16);
    check_line(line);
    change_way_disable(8'h00);

    // writes cut by a core reset
    writes_cut_by_core_reset();
  endtask

  // the selected array word, read without the model's check
  task automatic array_word_seen(output bit [63:0] word);
    bit [31:0] value;
    bit error;
    write_register(ARRAY_COMMAND, 32'd1);
    raw_read(ARRAY_DATA_LO, value, error);
    word[31:0] = value;
    raw_read(ARRAY_DATA_HI, value, error);
    word[63:32] = value;
  endtask

  // A write whose address phase is sampled up to 0.25 ns past the earliest offset after rst_n falls, in a core reset
  // low for the given number of clk edges. Its request reaches the core only after rst_n falls, so an ERROR answer
  // means it is never carried out. Whether a late request can slip through depends on the offset less the time from
  // the fall to the next rising clk edge, so rst_n falls at a falling clk edge to keep that time fixed.
  task automatic core_reset_under_write(bit [11:0] address, bit [31:0] value, real earliest, int edges,
                                        output bit error, output real offset);
    bit  answer;
    int  lead;
    real sampled;
    lead = -1;

    // falling clk edges for the request and the reset
    while (lead < 0) begin
      @(negedge clk);
      sampled = hclk_rise + 4.0;
      if ($realtime - hclk_rise > 0.05 && $realtime - hclk_rise < 1.95)
        for (int step = 3; step >= 0; step--) begin
          offset = sampled - $realtime - step * clk_period;
          if (offset >= earliest && offset < earliest + 0.25)
            lead = step;
        end
    end

    // the address phase is sampled at the second hclk edge from here
    side_busy = 1;
    fork
      begin
        raw_write(address, value, answer);
        side_busy = 0;
      end
    join_none
    wait_cycles(lead);
    rst_n = 1'b0;
    offset = sampled - $realtime;
    wait_cycles(edges);
    rst_n = 1'b1;
    wait_side();
    error = answer;
    wait_walk();
  endtask

  // array writes and a PARITY_CLEAR sampled 0 to 3 ns after rst_n falls, in core resets of two and three edges
  task automatic writes_cut_by_core_reset();
    bit [31:0] data_select;
    bit [31:0] tag_select;
    bit [63:0] old_word;
    bit [63:0] new_word;
    bit [63:0] tag_word;
    bit [63:0] word;
    bit [31:0] value;
    bit        error;
    real       offset;
    int        cases;
    int        data_wrong;
    int        tag_wrong;
    string     data_cases;
    string     tag_cases;
    data_select = {15'h0, 1'b0, 1'b0, 3'd5, 1'b0, 3'd3, 1'b0, 7'd107};
    tag_select = {15'h0, 1'b1, 1'b0, 3'd6, 1'b0, 3'd0, 1'b0, 7'd107};
    old_word = 64'h0F1E_2D3C_4B5A_6978;
    new_word = ~old_word;
    tag_word = {make_entry(30'h2C3_0107, 1'b1), make_entry(30'h2C3_0106, 1'b1)};
    cases = 0;
    data_wrong = 0;
    tag_wrong = 0;
    data_cases = "";
    tag_cases = "";
    array_write(0, 5, 3, 107, old_word);

    for (int edges = 2; edges <= 3; edges++)
      for (int step = 0; step < 12; step++) begin
        cases++;

        // data word: the old value after ERROR, the new one after OKAY
        write_register(ARRAY_SELECT, data_select);
        write_register(ARRAY_DATA_LO, new_word[31:0]);
        write_register(ARRAY_DATA_HI, new_word[63:32]);
        core_reset_under_write(ARRAY_COMMAND, 32'd2, 0.25 * step, edges, error, offset);
        array_word_seen(word);
        if (word != (error ? old_word : new_word)) begin
          data_wrong++;
          data_cases = {data_cases, $sformatf(" %0.2f/%0d", offset, edges)};
        end
        if (word != old_word)
          array_write(0, 5, 3, 107, old_word);

        // tag row: cleared by the walk either way
        write_register(ARRAY_SELECT, tag_select);
        write_register(ARRAY_DATA_LO, tag_word[31:0]);
        write_register(ARRAY_DATA_HI, tag_word[63:32]);
        core_reset_under_write(ARRAY_COMMAND, 32'd2, 0.25 * step, edges, error, offset);
        array_word_seen(word);
        if (word != 64'h0) begin
          tag_wrong++;
          tag_cases = {tag_cases, $sformatf(" %0.2f/%0d", offset, edges)};
          array_write(1, 6, 0, 107, 64'h0);
        end

        // A clear carried out after the release lands during the walk, before any lookup can count an event and
        // while the counts are still zero from the reset, so only its answer and the next count read are checked.
        core_reset_under_write(PARITY_CLEAR, 32'hF, 0.25 * step, edges, error, offset);
        if (!error)
          model.parity_cleared(4'hF);
        read_register(PARITY_COUNT0, value);
      end

    if (data_wrong > 0)
      fail($sformatf("data write cut by a core reset: carried out against its answer in %0d of %0d cases (offset ns/clk edges:%s)",
                     data_wrong, cases, data_cases));
    if (tag_wrong > 0)
      fail($sformatf("tag row write cut by a core reset: row set after the walk in %0d of %0d cases (offset ns/clk edges:%s)",
                     tag_wrong, cases, tag_cases));
  endtask

  // a fabric reset alone keeps the mask, a reset of both domains clears it
  task automatic fabric_reset_pulse(int cycles, real delay = 0.3);
    @(posedge hclk);
    #delay;
    hresetn = 1'b0;
    model.fabric_reset(!rst_n);
    array_data_known = 1;
    array_data_tag = 0;
    repeat (cycles) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
  endtask

  // A core reset, and a fabric reset placed against its release, returning the cycles from the release
  // to the end of the walk. A delay of 0 or more asserts hresetn that many hclk cycles after rst_n rises.
  // A delay of -2 or -3 asserts it first and releases rst_n after 1 or 2 more hclk edges, so that both
  // resets are seen together at 3 or 4 edges.
  function automatic int fabric_edges_before_release(int delay);
    return -1 - delay;
  endfunction

  task automatic core_reset_walk(int delay, bit clears, output int walk);
    int released;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    if (delay < -1) begin
      @(posedge hclk);
      #0.3;
      hresetn = 1'b0;
      model.fabric_reset(0);
      repeat (fabric_edges_before_release(delay)) @(posedge hclk);
      #0.3;
    end
    @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    if (delay == 0) begin
      hresetn = 1'b0;
      model.fabric_reset(0);
    end
    if (delay > 0) begin
      repeat (delay) @(posedge hclk);
      #0.3;
      hresetn = 1'b0;
      model.fabric_reset(0);
    end
    if (delay != -1) begin
      array_data_known = 1;
      array_data_tag = 0;
    end
    if (clears)
      model.fabric_reset(1);
    if (delay != -1) begin
      repeat (4) @(posedge hclk);
      #0.3;
      hresetn = 1'b1;
    end
    while (!rl_ready && cycle - released < 1000)
      @(negedge clk);
    walk = cycle - released;
    wait_walk();
    repeat (3) @(posedge hclk);
  endtask

  task automatic run_fabric_reset();
    bit [31:0] value;
    bit [63:0] word;
    bit error;
    int walk_control;
    int walk;
    watchdog_cycles = 12000;
    change_way_disable(8'h04);
    pool.delete();
    for (int index = 0; index < 12; index++)
      pool.push_back(test_line(110, index));
    load_percent = 70;
    store_percent = 30;
    reload_percent = 20;
    wt_ready_percent = 80;
    random_loads = 1;
    random_stores = 1;
    random_reloads = 1;
    wait_cycles(300);

    // in traffic, with a core register access pending
    side_busy = 1;
    fork
      begin
        read_register(PARITY_COUNT0, value);
        side_busy = 0;
      end
    join_none
    repeat (2) @(posedge hclk);
    fabric_reset_pulse(5);
    wait_side();

    // transfers sampled in the two edges after hresetn rises are ignored, so the first one starts after them
    @(posedge hclk);
    #0.1;
    raw_write(ARRAY_SELECT, 32'h0000_1234, error);
    if (error)
      fail("AHB write in the first cycle after the fabric reset ended in ERROR");
    model.register_array_select = 32'h0000_1234;
    read_register(ARRAY_SELECT, value);
    read_register(WAY_DISABLE, value);
    read_register(ARRAY_DATA_LO, value);
    check_parity_counts();
    read_register(STATUS, value);

    // address phases at the first and second hclk edges after hresetn rises are ignored, driven here at
    // falling edges while no other transfer is pending
    fabric_reset_pulse(3);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = ARRAY_SELECT;
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("AHB write at hclk edge %0d after hresetn rises: hreadyout %b hresp %b", edge_index,
                       ahb_hreadyout, ahb_hresp));
      ahb_hwdata = 32'h0000_0040 + 32'(edge_index);
      ahb_haddr = ARRAY_DATA_LO;
      ahb_hsel = edge_index == 1;
      ahb_htrans = edge_index == 1 ? 2'b10 : 2'b00;
    end
    read_register(ARRAY_SELECT, value);
    read_register(ARRAY_DATA_LO, value);
    wait_cycles(300);
    random_loads = 0;
    random_stores = 0;
    random_reloads = 0;
    wait_quiet();
    fill_set(111, 0, 10);
    check_tag_rows(111);

    // an array read held by a walk and cut by a fabric reset leaves no data, and the next read is answered
    write_register(ARRAY_SELECT, {15'h0, 1'b0, 1'b0, 3'd3, 1'b0, 3'd1, 1'b0, 7'd111});
    hold_new_fills = 1;
    write_register(WAY_DISABLE, 32'h06);
    while (rl_ready || !model.walk_expected)
      @(negedge clk);
    side_busy = 1;
    fork
      begin
        write_register(ARRAY_COMMAND, 32'd1);
        side_busy = 0;
      end
    join_none
    wait_cycles(30);
    if (!model.walk_expected)
      fail("walk ended before the array read was cut");
    fabric_reset_pulse(4);
    wait_side();
    wait_walk();
    hold_new_fills = 0;
    wait_cycles(20);
    read_register(ARRAY_DATA_LO, value);
    read_register(ARRAY_DATA_HI, value);
    array_read(0, 3, 1, 111, word);
    array_read(1, 6, 0, 111, word);

    // a fabric reset that starts as a core reset ends, or one to five hclk cycles later, keeps the mask
    change_way_disable(8'h20);
    core_reset_walk(-1, 0, walk_control);
    for (int delay = 5; delay >= 0; delay--) begin
      core_reset_walk(delay, 0, walk);
      if (walk != walk_control)
        fail($sformatf("fabric reset %0d hclk cycles after the core reset: walk of %0d cycles, expected %0d", delay,
                       walk, walk_control));
      read_register(WAY_DISABLE, value);
    end

    // both resets seen at three hclk edges keep the mask, at four clear it
    core_reset_walk(-2, 0, walk);
    if (walk != walk_control)
      fail($sformatf("both resets at three hclk edges: walk of %0d cycles, expected %0d", walk, walk_control));
    read_register(WAY_DISABLE, value);
    core_reset_walk(-3, 1, walk);
    read_register(WAY_DISABLE, value);
    change_way_disable(8'h81);

    // a reset of both domains clears the mask
    @(negedge clk);
    rst_n = 1'b0;
    fabric_reset_pulse(4);
    wait_cycles(2);
    rst_n = 1'b1;
    wait_walk();
    read_register(WAY_DISABLE, value);
    fill_set(112, 0, 8);
    check_tag_rows(112);

    // a WAY_DISABLE write cut in its data phase
    mask_write_cut_by_fabric_reset();
  endtask

  // a fabric reset inside the data phase of a WAY_DISABLE write aborts it: the mask keeps its value and no walk starts
  task automatic mask_write_cut_by_fabric_reset();
    bit [31:0] value;
    bit        error;
    bit        walk;
    int        cases;
    int        mask_wrong;
    int        walk_wrong;
    string     mask_cases;
    string     walk_cases;
    cases = 0;
    mask_wrong = 0;
    walk_wrong = 0;
    mask_cases = "";
    walk_cases = "";

    for (int length = 2; length <= 4; length++)
      for (int step = 0; step < 6; step++) begin
        real   delay;
        string label;
        delay = 0.2 + 0.34 * step;
        label = $sformatf(" %0.2f/%0d", delay, length);
        cases++;
        @(posedge hclk);
        #0.1;
        side_busy = 1;
        fork
          begin
            write_register(WAY_DISABLE, 32'h04);
            side_busy = 0;
          end
        join_none

        // address phase on the bus
        @(posedge hclk);
        @(negedge hclk);
        if (!(ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == WAY_DISABLE && ahb_hreadyout === 1'b1))
          fail("bench placed no WAY_DISABLE address phase before the fabric reset");

        // A walk that starts anyway is taken as the write's, so that the case is reported once, here, and not in
        // every cycle of the walk.
        walk = 0;
        fork
          fabric_reset_pulse(length, delay);
          repeat (24) begin
            @(negedge clk);
            if (!rl_ready && !model.walk_expected) begin
              walk = 1;
              model.way_disable_written(8'h04);
            end
          end
        join
        wait_side();

        // mask and walk
        raw_read(WAY_DISABLE, value, error);
        if (value[7:0] != 8'h00) begin
          mask_wrong++;
          mask_cases = {mask_cases, label};
        end
        if (walk) begin
          walk_wrong++;
          walk_cases = {walk_cases, label};
        end
        if (walk || value[7:0] != 8'h00) begin
          wait_walk();
          change_way_disable(8'h00);
        end
      end

    // lines still valid
    check_line(test_line(112, 3));

    if (mask_wrong > 0)
      fail($sformatf("WAY_DISABLE took a write cut by a fabric reset in %0d of %0d cases (delay ns/hclk cycles:%s)",
                     mask_wrong, cases, mask_cases));
    if (walk_wrong > 0)
      fail($sformatf("walk after a fabric reset cut a WAY_DISABLE write in %0d of %0d cases (delay ns/hclk cycles:%s)",
                     walk_wrong, cases, walk_cases));
  endtask

  // constrained random traffic on every port
  task automatic run_random();
    int cycles;
    watchdog_cycles = 14000;
    pool.delete();
    for (int index = 0; index < 12; index++) begin
      pool.push_back(test_line(3, index));
      pool.push_back(test_line(67, index));
      pool.push_back(test_line(68, index));
    end
    for (int index = 0; index < 16; index++)
      pool.push_back(test_line(20 + 4 * index, random_below(4)));
    load_percent = 75;
    store_percent = seed % 2 == 0 ? 50 : 35;
    reload_percent = 15;
    wt_ready_percent = seed % 2 == 0 ? 35 : 75;
    random_loads = 1;
    random_stores = 1;
    random_reloads = 1;
    for (int round = 0; round < 4; round++) begin
      side_busy = 1;
      fork
        begin
          background_registers(1400);
          side_busy = 0;
        end
      join_none
      wait_cycles(1400);
      wait_side();
      if (round == 1)
        change_way_disable(8'(1 << random_below(8)));
      if (round == 2)
        change_way_disable(8'h00);
    end
    random_loads = 0;
    random_stores = 0;
    random_reloads = 0;
    wait_quiet();
    check_tag_rows(3);
    check_tag_rows(67);
  endtask

  // run
  initial begin
    model = new();
    cycle = 0;
    errors = 0;
    checked_loads = 0;
    checked_hits = 0;
    checked_beats = 0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    for (int port = 0; port < 2; port++) begin
      load_valid[port] = 1'b0;
      load_address[port] = '0;
      load_size[port] = '0;
    end
    st_valid = 1'b0;
    st_addr = '0;
    st_data = '0;
    st_be = '0;
    rl_valid = 1'b0;
    rl_addr = '0;
    rl_last = 1'b0;
    rl_data = '0;
    wt_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    random_loads = 0;
    random_stores = 0;
    random_reloads = 0;
    store_invert = 0;
    load_percent = 0;
    store_percent = 0;
    reload_percent = 0;
    wt_ready_percent = 100;
    reload_phase = 0;
    reload_presented = 0;
    reload_last_at = 0;
    hold_new_fills = 0;
    release_cycle = 0;
    reset_edges = 0;
    low_run = 0;
    walk_due_since = 0;
    wt_waiting = 0;
    array_from = -100;
    array_until = -100;
    array_write_busy = 0;
    array_write_set = '0;
    array_data_known = 1;
    array_data_tag = 0;
    array_data_loose = 2'b00;
    array_before = '0;
    array_before_known = 0;
    started = 0;
    ahb_aborted = 0;
    ahb_wait_states = 0;
    side_busy = 0;
    load_bytes = 0;
    count_load_bytes = 0;
    stores_counted = 0;
    count_stores = 0;
    for (int index = 0; index < 64; index++) begin
      rl_ready_history[index] = 0;
      st_ready_history[index] = 0;
      rst_n_history[index] = 0;
      parity_sure_slot[index] = 4'h0;
      parity_maybe_slot[index] = 4'h0;
    end
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      latency_low[quadrant] = 1000;
      latency_high[quadrant] = 0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_set=%d", trace_set))
      trace_set = -1;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 20);
    watchdog_cycles = 20000;

    case (test)
      "workload", "loads", "stores", "fills", "poison", "repair", "parity", "array", "core_reset", "fabric_reset",
      "random": ;
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
    start_up();
    started = 1;
  end

  // every test in its own process, which keeps each one a separate function after Verilator inlines the tasks
  initial begin
    @(posedge started);
    if (test == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    @(posedge started);
    if (test == "loads") begin
      run_loads();
      end_run();
    end
  end

  initial begin
    @(posedge started);
    if (test == "stores") begin
      run_stores();
      end_run();
    end
  end

  initial begin
    @(posedge started);
    if (test == "fills") begin
      run_fills();
      end_run();
    end
  end

  initial begin
    @(posedge started);
    if (test == "poison") begin
      run_poison();
      end_run();
    end
  end

  initial begin
    @(posedge started);
    if (test == "repair") begin
      run_repair();
      end_run();
    end
  end

  initial begin
    @(posedge started);
    if (test == "parity") begin
      run_parity();
      end_run();
    end
  end

  initial begin
    @(posedge started);
    if (test == "array") begin
      run_array();
      end_run();
    end
  end

  initial begin
    @(posedge started);
    if (test == "core_reset") begin
      run_core_reset();
      end_run();
    end
  end

  initial begin
    @(posedge started);
    if (test == "fabric_reset") begin
      run_fabric_reset();
      end_run();
    end
  end

  initial begin
    @(posedge started);
    if (test == "random") begin
      run_random();
      end_run();
    end
  end


  // watchdog
  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
    finish_run();
  end

endmodule
