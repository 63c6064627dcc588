module l1d_slot (
  // loads from the input registers
  input  logic [1:0]          load_valid,
  input  logic [1:0][42:0]    load_addr,
  input  logic [1:0][2:0]     load_size,
  input  logic [1:0][7:0]     load_bank_mask,
  input  logic                conflict,
  output logic [1:0]          load_replay,

  // tag clear walk
  input  logic                walk_active,
  input  logic                clear_valid,
  input  logic [6:0]          clear_set,

  // reload beat and fill window
  input  logic                beat_valid,
  input  logic                beat_last,
  input  logic                beat_half,
  input  logic [255:0]        beat_data,
  input  logic                fill_send,
  input  logic [6:0]          fill_set,
  input  logic [29:0]         fill_tag,
  input  logic [2:0]          fill_victim,
  input  logic                fill_poison,
  input  logic                open,
  input  logic [6:0]          open_set,
  input  logic [2:0]          open_victim,

  // array access
  input  logic                array_valid,
  input  logic                array_write,
  input  logic                array_tag,
  input  logic [6:0]          array_set,
  input  logic [2:0]          array_bank,
  input  logic [2:0]          array_way,
  input  logic [63:0]         array_wdata,
  output logic                array_grant,

  // store
  input  logic                store_valid,
  input  logic [42:5]         store_addr,
  input  logic [255:0]        store_data,
  input  logic [31:0]         store_be,
  input  logic                store_place,
  output logic                store_grant,
  input  logic [2:0]          waiting_valid,
  input  logic [2:0][42:5]    waiting_addr,

  // quadrant lookup and write bus
  output logic [1:0]          rd_valid,
  output logic [1:0][6:0]     rd_set,
  output logic [1:0][29:0]    rd_tag,
  output logic [1:0][7:0]     rd_bank_mask,
  output logic [1:0][5:0]     rd_offset,
  output logic [1:0][2:0]     rd_size,
  output logic                wr_valid,
  output logic [2:0]          wr_kind,
  output logic [6:0]          wr_set,
  output logic [29:0]         wr_tag,
  output logic [3:0]          wr_select,
  output logic                wr_way,
  output logic                wr_half,
  output logic [2:0]          wr_bank,
  output logic [255:0]        wr_data,
  output logic [31:0]         wr_be,
  output logic                wr_poison
);

  logic array_blocked;
  logic slot_taken;
  logic store_in_fill;

  // slot priority
  assign array_blocked = array_tag & array_write & open;
  assign array_grant = ~walk_active & ~beat_valid & array_valid & ~array_blocked;
  assign store_grant = ~walk_active & ~beat_valid & ~array_grant & store_valid & store_place;
  assign slot_taken = walk_active | beat_valid | array_grant | store_grant;

  // replay rules
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [2:0] store_ahead;
    logic       fill_set_match;
    logic       replay;

    for (genvar place = 0; place < 3; place++) begin : g_waiting
      assign store_ahead[place] = waiting_valid[place] & (waiting_addr[place][12:5] == load_addr[port][12:5]);
    end

    assign fill_set_match = open & (open_set == load_addr[port][12:6]);
    assign replay = slot_taken | fill_set_match | (|store_ahead) | ((port == 1) & conflict);

    assign load_replay[port] = replay;
    assign rd_valid[port] = load_valid[port] & ~replay;
    assign rd_set[port] = load_addr[port][12:6];
    assign rd_tag[port] = load_addr[port][42:13];
    assign rd_bank_mask[port] = load_bank_mask[port];
    assign rd_offset[port] = load_addr[port][5:0];
    assign rd_size[port] = load_size[port];
  end

  // write bus
  assign store_in_fill = open & (open_set == store_addr[12:6]);
  assign wr_valid = clear_valid | (beat_valid & fill_send) | array_grant | store_grant;

  always_comb begin
    if (walk_active) begin
      wr_kind = 3'd7;
    end else if (beat_valid) begin
      wr_kind = beat_last ? 3'd2 : 3'd1;
    end else if (array_grant) begin
      wr_kind = {1'b0, array_tag, 1'b0} + {2'b00, array_write} + 3'd3;
    end else begin
      wr_kind = 3'd0;
    end
  end

  always_comb begin
    if (walk_active) begin
      wr_set = clear_set;
    end else if (beat_valid) begin
      wr_set = fill_set;
    end else if (array_grant) begin
      wr_set = array_set;
    end else begin
      wr_set = store_addr[12:6];
    end
  end

  // A store never writes the way being filled, so it names that way when it falls in the fill's set.
  always_comb begin
    if (beat_valid) begin
      wr_select = 4'b0001 << fill_victim[2:1];
      wr_way = fill_victim[0];
    end else if (array_grant) begin
      wr_select = 4'b0001 << array_way[2:1];
      wr_way = array_way[0];
    end else begin
      wr_select = store_in_fill ? 4'b0001 << open_victim[2:1] : 4'b0000;
      wr_way = open_victim[0];
    end
  end

  assign wr_tag = beat_valid ? fill_tag : store_addr[42:13];
  assign wr_half = beat_valid ? beat_half : store_addr[5];
  assign wr_bank = array_bank;
  assign wr_be = beat_valid ? 32'hffff_ffff : store_be;
  assign wr_poison = beat_valid & beat_last & fill_poison;

  always_comb begin
    if (beat_valid) begin
      wr_data = beat_data;
    end else if (array_grant) begin
      wr_data = {192'd0, array_wdata};
    end else begin
      wr_data = store_data;
    end
  end

endmodule
