module l1d #(
  parameter int GATHER_ENTRIES = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // load port 0
  input  logic          ld0_valid,
  input  logic [42:0]   ld0_addr,
  input  logic [2:0]    ld0_size,
  output logic          ld0_resp_valid,
  output logic          ld0_resp_hit,
  output logic          ld0_resp_replay,
  output logic [255:0]  ld0_resp_data,

  // load port 1
  input  logic          ld1_valid,
  input  logic [42:0]   ld1_addr,
  input  logic [2:0]    ld1_size,
  output logic          ld1_resp_valid,
  output logic          ld1_resp_hit,
  output logic          ld1_resp_replay,
  output logic [255:0]  ld1_resp_data,

  // store
  input  logic          st_valid,
  input  logic [42:5]   st_addr,
  input  logic [255:0]  st_data,
  input  logic [31:0]   st_be,
  output logic          st_ready,

  // reload from the L2
  input  logic          rl_valid,
  input  logic [42:5]   rl_addr,
  input  logic          rl_last,
  input  logic [255:0]  rl_data,
  output logic          rl_ready,

  // write-through to the L2
  output logic          wt_valid,
  output logic [42:5]   wt_addr,
  output logic [255:0]  wt_data,
  output logic [31:0]   wt_be,
  input  logic          wt_ready,

  // ahb-lite
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  // scan
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out
);

  localparam int HELD = GATHER_ENTRIES + 5;

  logic                core_rst_n;
  logic                fabric_rst_n;
  logic [3:0]          quad_rst_n;

  logic [1:0]          pin_valid;
  logic [1:0][42:0]    pin_addr;
  logic [1:0][2:0]     pin_size;
  logic [1:0][7:0]     pin_bank_mask;
  logic [1:0]          load_valid;
  logic [1:0][42:0]    load_addr;
  logic [1:0][2:0]     load_size;
  logic [1:0][7:0]     load_bank_mask;
  logic [1:0]          load_replay;
  logic                conflict;

  logic                store_ready;
  logic                store_valid;
  logic [42:5]         store_addr;
  logic [255:0]        store_data;
  logic [31:0]         store_be;
  logic                store_grant;
  logic [2:0]          waiting_valid;
  logic [2:0][42:5]    waiting_addr;

  logic                          gather_place;
  logic                          drain;
  logic [42:5]                   drain_addr;
  logic [255:0]                  drain_data;
  logic [31:0]                   drain_be;
  logic [GATHER_ENTRIES-1:0]     gather_valid;
  logic [GATHER_ENTRIES-1:0][42:5]  gather_addr;

  logic                wt_space;
  logic                wt_head_valid;
  logic [1:0]          wt_entry_valid;
  logic [1:0][42:6]    wt_entry_line;
  logic                departed_valid;
  logic [42:6]         departed_line;

  logic                reload_ready;
  logic                awaiting_last;
  logic                beat_valid;
  logic                beat_last;
  logic [42:5]         beat_addr;
  logic [255:0]        beat_data;

  logic [7:0]          mask;
  logic                walk_active;
  logic                walk_next;
  logic                change_waiting;
  logic                clear_valid;
  logic [6:0]          clear_set;
  logic                pointer_clear;

  logic                fill_send;
  logic [6:0]          fill_set;
  logic [29:0]         fill_tag;
  logic [2:0]          fill_victim;
  logic                fill_open;
  logic [6:0]          open_set;
  logic [2:0]          open_victim;
  logic                fill_poison;
  logic [HELD-1:0]        held_valid;
  logic [HELD-1:0][42:6]  held_line;

  logic                array_valid;
  logic                array_write;
  logic                array_tag;
  logic [6:0]          array_set;
  logic [2:0]          array_bank;
  logic [2:0]          array_way;
  logic [63:0]         array_wdata;
  logic                array_grant;
  logic                array_done;
  logic [63:0]         array_rdata;
  logic [3:0]          parity_event;
  logic [7:0]          way_disable;

  logic                core_ready;
  logic [7:0]          fabric_way_disable;
  logic                request;
  logic                request_phase;
  logic [2:0]          request_command;
  logic                request_tag;
  logic [6:0]          request_set;
  logic [2:0]          request_bank;
  logic [2:0]          request_way;
  logic [63:0]         request_wdata;
  logic                acknowledge;
  logic                acknowledge_phase;
  logic [63:0]         response_data;

  logic [1:0]          rd_valid;
  logic [1:0][6:0]     rd_set;
  logic [1:0][29:0]    rd_tag;
  logic [1:0][7:0]     rd_bank_mask;
  logic [1:0][5:0]     rd_offset;
  logic [1:0][2:0]     rd_size;
  logic                wr_valid;
  logic [2:0]          wr_kind;
  logic [6:0]          wr_set;
  logic [29:0]         wr_tag;
  logic [3:0]          wr_select;
  logic                wr_way;
  logic                wr_half;
  logic [2:0]          wr_bank;
  logic [255:0]        wr_data;
  logic [31:0]         wr_be;
  logic                wr_poison;

  logic [3:0][1:0]     res0_hit;
  logic [3:0][1:0]     res1_hit;
  logic [3:0][1:0]     res0_perr;
  logic [3:0][1:0]     res1_perr;
  logic [3:0][255:0]   res0_data;
  logic [3:0][255:0]   res1_data;

  logic [1:0]          resp_valid;
  logic [1:0]          resp_hit;
  logic [1:0]          resp_replay;
  logic [1:0][255:0]   resp_data;

  // reset synchronizers
  l1d_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n)
  );

  l1d_reset_sync u_fabric_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .sync_rst_n (fabric_rst_n)
  );

  // One registered copy per quadrant is placed at its pin. The keep attribute stops synthesis from
  // merging the four copies.
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quad_reset
    (* keep *)
    always_ff @(posedge clk) begin
      quad_rst_n[quadrant] <= core_rst_n;
    end
  end

  // load input registers
  assign pin_valid = {ld1_valid, ld0_valid};
  assign pin_addr = {ld1_addr, ld0_addr};
  assign pin_size = {ld1_size, ld0_size};

  for (genvar port = 0; port < 2; port++) begin : g_load
    l1d_load_port u_load_port (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .pin_valid     (pin_valid[port]),
      .pin_addr      (pin_addr[port]),
      .pin_size      (pin_size[port]),
      .pin_bank_mask (pin_bank_mask[port]),
      .valid         (load_valid[port]),
      .addr          (load_addr[port]),
      .size          (load_size[port]),
      .bank_mask     (load_bank_mask[port])
    );
  end

  l1d_bank_conflict u_bank_conflict (
    .clk             (clk),
    .port0_valid     (ld0_valid),
    .port0_set       (ld0_addr[12:6]),
    .port0_bank_mask (pin_bank_mask[0]),
    .port1_valid     (ld1_valid),
    .port1_set       (ld1_addr[12:6]),
    .port1_bank_mask (pin_bank_mask[1]),
    .conflict        (conflict)
  );

  // store input register and queue
  l1d_store_queue u_store_queue (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .st_valid        (st_valid),
    .st_addr         (st_addr),
    .st_data         (st_data),
    .st_be           (st_be),
    .ready           (store_ready),
    .walk_next       (walk_next),
    .grant           (store_grant),
    .candidate_valid (store_valid),
    .candidate_addr  (store_addr),
    .candidate_data  (store_data),
    .candidate_be    (store_be),
    .waiting_valid   (waiting_valid),
    .waiting_addr    (waiting_addr)
  );

  assign st_ready = store_ready & core_rst_n;

  // gather buffer and write-through queue
  l1d_gather_buffer #(
    .ENTRIES (GATHER_ENTRIES)
  ) u_gather_buffer (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .candidate_addr  (store_addr),
    .candidate_data  (store_data),
    .candidate_be    (store_be),
    .grant           (store_grant),
    .place           (gather_place),
    .queue_space     (wt_space),
    .drain           (drain),
    .drain_addr      (drain_addr),
    .drain_data      (drain_data),
    .drain_be        (drain_be),
    .entry_valid     (gather_valid),
    .entry_addr      (gather_addr)
  );

  l1d_write_through_queue u_write_through_queue (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .push           (drain),
    .push_addr      (drain_addr),
    .push_data      (drain_data),
    .push_be        (drain_be),
    .space          (wt_space),
    .head_valid     (wt_head_valid),
    .head_addr      (wt_addr),
    .head_data      (wt_data),
    .head_be        (wt_be),
    .wt_ready       (wt_ready),
    .entry_valid    (wt_entry_valid),
    .entry_line     (wt_entry_line),
    .departed_valid (departed_valid),
    .departed_line  (departed_line)
  );

  assign wt_valid = wt_head_valid & core_rst_n;

  // reload link
  l1d_reload_link u_reload_link (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .rl_valid       (rl_valid),
    .rl_addr        (rl_addr),
    .rl_last        (rl_last),
    .rl_data        (rl_data),
    .ready          (reload_ready),
    .walk_next      (walk_next),
    .change_waiting (change_waiting),
    .awaiting_last  (awaiting_last),
    .beat_valid     (beat_valid),
    .beat_last      (beat_last),
    .beat_addr      (beat_addr),
    .beat_data      (beat_data)
  );

  assign rl_ready = reload_ready & core_rst_n;

  // tag clear walk
  l1d_clear_walk u_clear_walk (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .way_disable    (way_disable),
    .awaiting_last  (awaiting_last),
    .reload_ready   (reload_ready),
    .beat_valid     (beat_valid),
    .fill_open      (fill_open),
    .mask           (mask),
    .active         (walk_active),
    .walk_next      (walk_next),
    .change_waiting (change_waiting),
    .clear_valid    (clear_valid),
    .clear_set      (clear_set),
    .pointer_clear  (pointer_clear)
  );

  // fill window and victim
  l1d_fill u_fill (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_addr     (beat_addr[42:6]),
    .mask          (mask),
    .pointer_clear (pointer_clear),
    .clear_set     (clear_set),
    .send          (fill_send),
    .set           (fill_set),
    .tag           (fill_tag),
    .victim        (fill_victim),
    .open          (fill_open),
    .open_set      (open_set),
    .open_victim   (open_victim)
  );

  // fill poison
  assign held_valid = {departed_valid, wt_entry_valid, gather_valid, waiting_valid[2:1]};

  assign held_line[0] = waiting_addr[1][42:6];
  assign held_line[1] = waiting_addr[2][42:6];

  for (genvar entry = 0; entry < GATHER_ENTRIES; entry++) begin : g_held
    assign held_line[entry + 2] = gather_addr[entry][42:6];
  end

  assign held_line[GATHER_ENTRIES + 2] = wt_entry_line[0];
  assign held_line[GATHER_ENTRIES + 3] = wt_entry_line[1];
  assign held_line[GATHER_ENTRIES + 4] = departed_line;

  l1d_poison #(
    .HELD (HELD)
  ) u_poison (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .rl_valid      (rl_valid),
    .rl_last       (rl_last),
    .rl_line       (rl_addr[42:6]),
    .awaiting_last (awaiting_last),
    .last_slot     (beat_valid & beat_last),
    .held_valid    (held_valid),
    .held_line     (held_line),
    .poison        (fill_poison)
  );

  // slot, replay and quadrant drive
  l1d_slot u_slot (
    .load_valid     (load_valid),
    .load_addr      (load_addr),
    .load_size      (load_size),
    .load_bank_mask (load_bank_mask),
    .conflict       (conflict),
    .load_replay    (load_replay),
    .walk_active    (walk_active),
    .clear_valid    (clear_valid),
    .clear_set      (clear_set),
    .beat_valid     (beat_valid),
    .beat_last      (beat_last),
    .beat_half      (beat_addr[5]),
    .beat_data      (beat_data),
    .fill_send      (fill_send),
    .fill_set       (fill_set),
    .fill_tag       (fill_tag),
    .fill_victim    (fill_victim),
    .fill_poison    (fill_poison),
    .open           (fill_open),
    .open_set       (open_set),
    .open_victim    (open_victim),
    .array_valid    (array_valid),
    .array_write    (array_write),
    .array_tag      (array_tag),
    .array_set      (array_set),
    .array_bank     (array_bank),
    .array_way      (array_way),
    .array_wdata    (array_wdata),
    .array_grant    (array_grant),
    .store_valid    (store_valid),
    .store_addr     (store_addr),
    .store_data     (store_data),
    .store_be       (store_be),
    .store_place    (gather_place),
    .store_grant    (store_grant),
    .waiting_valid  (waiting_valid),
    .waiting_addr   (waiting_addr),
    .rd_valid       (rd_valid),
    .rd_set         (rd_set),
    .rd_tag         (rd_tag),
    .rd_bank_mask   (rd_bank_mask),
    .rd_offset      (rd_offset),
    .rd_size        (rd_size),
    .wr_valid       (wr_valid),
    .wr_kind        (wr_kind),
    .wr_set         (wr_set),
    .wr_tag         (wr_tag),
    .wr_select      (wr_select),
    .wr_way         (wr_way),
    .wr_half        (wr_half),
    .wr_bank        (wr_bank),
    .wr_data        (wr_data),
    .wr_be          (wr_be),
    .wr_poison      (wr_poison)
  );

  l1d_quad u_quad0 (
    .clk             (clk),
    .rst_n           (quad_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .cfg_way_disable (mask[1:0]),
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
    .wr_select       (wr_select[0]),
    .wr_way          (wr_way),
    .wr_half         (wr_half),
    .wr_bank         (wr_bank),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .wr_poison       (wr_poison),
    .res0_hit        (res0_hit[0]),
    .res1_hit        (res1_hit[0]),
    .res0_perr       (res0_perr[0]),
    .res1_perr       (res1_perr[0]),
    .res0_data       (res0_data[0]),
    .res1_data       (res1_data[0])
  );

  l1d_quad u_quad1 (
    .clk             (clk),
    .rst_n           (quad_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .cfg_way_disable (mask[3:2]),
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
    .wr_select       (wr_select[1]),
    .wr_way          (wr_way),
    .wr_half         (wr_half),
    .wr_bank         (wr_bank),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .wr_poison       (wr_poison),
    .res0_hit        (res0_hit[1]),
    .res1_hit        (res1_hit[1]),
    .res0_perr       (res0_perr[1]),
    .res1_perr       (res1_perr[1]),
    .res0_data       (res0_data[1]),
    .res1_data       (res1_data[1])
  );

  l1d_quad u_quad2 (
    .clk             (clk),
    .rst_n           (quad_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .cfg_way_disable (mask[5:4]),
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
    .wr_select       (wr_select[2]),
    .wr_way          (wr_way),
    .wr_half         (wr_half),
    .wr_bank         (wr_bank),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .wr_poison       (wr_poison),
    .res0_hit        (res0_hit[2]),
    .res1_hit        (res1_hit[2]),
    .res0_perr       (res0_perr[2]),
    .res1_perr       (res1_perr[2]),
    .res0_data       (res0_data[2]),
    .res1_data       (res1_data[2])
  );

  l1d_quad u_quad3 (
    .clk             (clk),
    .rst_n           (quad_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .cfg_way_disable (mask[7:6]),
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
    .wr_select       (wr_select[3]),
    .wr_way          (wr_way),
    .wr_half         (wr_half),
    .wr_bank         (wr_bank),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .wr_poison       (wr_poison),
    .res0_hit        (res0_hit[3]),
    .res1_hit        (res1_hit[3]),
    .res0_perr       (res0_perr[3]),
    .res1_perr       (res1_perr[3]),
    .res0_data       (res0_data[3]),
    .res1_data       (res1_data[3])
  );

  assign scan_out[39:32] = 8'd0;

  // responses at the bottom edge
  l1d_response u_response (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .load_valid   (load_valid),
    .load_replay  (load_replay),
    .array_issue  (array_grant),
    .res0_hit     (res0_hit),
    .res1_hit     (res1_hit),
    .res0_perr    (res0_perr),
    .res1_perr    (res1_perr),
    .res0_data    (res0_data),
    .res1_data    (res1_data),
    .resp_valid   (resp_valid),
    .resp_hit     (resp_hit),
    .resp_replay  (resp_replay),
    .resp_data    (resp_data),
    .array_done   (array_done),
    .array_rdata  (array_rdata),
    .parity_event (parity_event)
  );

  assign ld0_resp_valid = resp_valid[0] & core_rst_n;
  assign ld0_resp_hit = resp_hit[0];
  assign ld0_resp_replay = resp_replay[0];
  assign ld0_resp_data = resp_data[0];
  assign ld1_resp_valid = resp_valid[1] & core_rst_n;
  assign ld1_resp_hit = resp_hit[1];
  assign ld1_resp_replay = resp_replay[1];
  assign ld1_resp_data = resp_data[1];

  // register block
  l1d_regs u_regs (
    .hclk               (hclk),
    .fabric_rst_n       (fabric_rst_n),
    .core_reset_pin_n   (rst_n),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hrdata             (ahb_hrdata),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .core_ready         (core_ready),
    .fabric_way_disable (fabric_way_disable),
    .request            (request),
    .request_phase      (request_phase),
    .request_command    (request_command),
    .request_tag        (request_tag),
    .request_set        (request_set),
    .request_bank       (request_bank),
    .request_way        (request_way),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .acknowledge_phase  (acknowledge_phase),
    .response_data      (response_data)
  );

  l1d_regs_core u_regs_core (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .core_ready         (core_ready),
    .fabric_way_disable (fabric_way_disable),
    .request            (request),
    .request_phase      (request_phase),
    .request_command    (request_command),
    .request_tag        (request_tag),
    .request_set        (request_set),
    .request_bank       (request_bank),
    .request_way        (request_way),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .acknowledge_phase  (acknowledge_phase),
    .response_data      (response_data),
    .way_disable        (way_disable),
    .array_valid        (array_valid),
    .array_write        (array_write),
    .array_tag          (array_tag),
    .array_set          (array_set),
    .array_bank         (array_bank),
    .array_way          (array_way),
    .array_wdata        (array_wdata),
    .array_accept       (array_grant),
    .array_done         (array_done),
    .array_rdata        (array_rdata),
    .parity_event       (parity_event)
  );

endmodule
