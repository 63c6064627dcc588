module l1d_regs (
  input  logic        hclk,
  input  logic        fabric_rst_n,
  input  logic        core_reset_pin_n,

  // ahb-lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // from and to the core domain
  input  logic        core_ready,
  output logic [7:0]  fabric_way_disable,
  output logic        request,
  output logic        request_phase,
  output logic [2:0]  request_command,
  output logic        request_tag,
  output logic [6:0]  request_set,
  output logic [2:0]  request_bank,
  output logic [2:0]  request_way,
  output logic [63:0] request_wdata,
  input  logic        acknowledge,
  input  logic        acknowledge_phase,
  input  logic [63:0] response_data
);

  localparam logic [3:0] WAY_DISABLE    = 4'd0;
  localparam logic [3:0] STATUS         = 4'd1;
  localparam logic [3:0] ARRAY_SELECT   = 4'd4;
  localparam logic [3:0] ARRAY_DATA_LO  = 4'd5;
  localparam logic [3:0] ARRAY_DATA_HI  = 4'd6;
  localparam logic [3:0] ARRAY_COMMAND  = 4'd7;
  localparam logic [3:0] PARITY_COUNT0  = 4'd8;
  localparam logic [3:0] PARITY_COUNT1  = 4'd9;
  localparam logic [3:0] PARITY_COUNT2  = 4'd10;
  localparam logic [3:0] PARITY_COUNT3  = 4'd11;
  localparam logic [3:0] PARITY_CLEAR   = 4'd12;

  localparam logic [2:0] COMMAND_NONE         = 3'd0;
  localparam logic [2:0] COMMAND_ARRAY_READ   = 3'd1;
  localparam logic [2:0] COMMAND_ARRAY_WRITE  = 3'd2;
  localparam logic [2:0] COMMAND_PARITY_CLEAR = 3'd3;
  localparam logic [2:0] COMMAND_PARITY_READ  = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    WAIT_ACKNOWLEDGE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_type;

  state_type   state;
  logic        write_pending;
  logic [3:0]  access_word;
  logic [7:0]  way_disable_mask;
  logic        select_tag;
  logic [6:0]  select_set;
  logic [2:0]  select_bank;
  logic [2:0]  select_way;
  logic [31:0] array_data_low;
  logic [31:0] array_data_high;
  logic [15:0] count_buffer;

  // crossings
  logic core_ready_sync;
  logic core_reset_seen_n;
  logic core_up;
  logic acknowledge_sync;
  logic acknowledge_phase_sync;

  // core_ready is never reset here, since a fabric reset alone must not look like a core reset
  l1d_sync u_core_ready_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  l1d_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  l1d_sync u_acknowledge_phase_sync (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .data_in  (acknowledge_phase),
    .data_out (acknowledge_phase_sync)
  );

  // address phase decode
  logic       transfer_start;
  logic [3:0] address_word;
  logic       address_mapped;
  logic       address_readable;
  logic       address_writable;
  logic       address_error;
  logic       address_core;

  assign transfer_start = hsel && htrans[1] && hready && (state == IDLE || state == ERROR_SECOND);
  assign address_word = haddr[5:2];
  assign address_mapped = haddr[11:6] == 6'd0 && haddr[1:0] == 2'd0;

  always_comb begin
    address_readable = 1'b0;
    address_writable = 1'b0;
    case (address_word)
      WAY_DISABLE, ARRAY_SELECT, ARRAY_DATA_LO, ARRAY_DATA_HI: begin
        address_readable = 1'b1;
        address_writable = 1'b1;
      end
      STATUS, PARITY_COUNT0, PARITY_COUNT1, PARITY_COUNT2, PARITY_COUNT3: begin
        address_readable = 1'b1;
      end
      ARRAY_COMMAND, PARITY_CLEAR: begin
        address_writable = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // a write to a read-only register or a read of a write-only one completes at once with OKAY and no effect
  assign address_error = hsize != 3'd2 || !address_mapped || !(address_readable || address_writable);
  assign address_core = address_word >= ARRAY_COMMAND && (hwrite ? address_writable : address_readable);

  // held request contents
  logic        core_acknowledged;
  logic        request_start;
  logic        request_done;
  logic [2:0]  next_command;
  logic [63:0] next_wdata;

  // core_ready reaches core_ready_sync two or three hclk edges after the core drops it, so a request
  // raised in that window could cross after the core's reset and be taken as a new one; the block's
  // own synchronizer of rst_n asserts at once and covers that window, and core_ready_sync covers the
  // cycles after its release in which the core is still holding core_ready low
  assign core_up = core_ready_sync && core_reset_seen_n;
  assign core_acknowledged = acknowledge_sync && acknowledge_phase_sync == request_phase;
  assign request_start = fabric_rst_n && state == PREPARE && next_command != COMMAND_NONE && core_up && !acknowledge_sync;
  assign request_done = state == WAIT_ACKNOWLEDGE && core_up && core_acknowledged;

  always_comb begin
    next_command = COMMAND_NONE;
    next_wdata = {array_data_high, array_data_low};
    if (access_word == PARITY_CLEAR) begin
      next_command = COMMAND_PARITY_CLEAR;
      next_wdata = {32'd0, hwdata};
    end else if (access_word != ARRAY_COMMAND) begin
      next_command = COMMAND_PARITY_READ | {1'b0, access_word[1:0]};
    end else if (hwdata == 32'd1) begin
      next_command = COMMAND_ARRAY_READ;
    end else if (hwdata == 32'd2) begin
      next_command = COMMAND_ARRAY_WRITE;
    end
  end

  // transfer control
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      write_pending <= 1'b0;
      access_word <= WAY_DISABLE;
      request <= 1'b0;
    end else begin
      write_pending <= 1'b0;

      case (state)
        PREPARE: begin
          if (next_command == COMMAND_NONE) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end else if (!core_up) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!acknowledge_sync) begin
            state <= WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end

        WAIT_ACKNOWLEDGE: begin
          if (!core_up) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            request <= 1'b0;
          end else if (request_done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            request <= 1'b0;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
          hresp <= 1'b0;
        end
      endcase

      if (transfer_start) begin
        access_word <= address_word;
        if (address_error) begin
          state <= ERROR_FIRST;
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (address_core) begin
          state <= PREPARE;
          hreadyout <= 1'b0;
          hresp <= 1'b0;
        end else begin
          state <= IDLE;
          hresp <= 1'b0;
          write_pending <= hwrite;
        end
      end
    end
  end

  // request phase
  // the phase survives a fabric reset so that a late acknowledge of an aborted request is never taken for the next one
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n && !core_ready_sync) begin
      request_phase <= 1'b0;
    end else if (request_start) begin
      request_phase <= !request_phase;
    end
  end

  // request contents
  always_ff @(posedge hclk) begin
    if (request_start) begin
      request_command <= next_command;
      request_tag <= select_tag;
      request_set <= select_set;
      request_bank <= select_bank;
      request_way <= select_way;
      request_wdata <= next_wdata;
    end
  end

  // both domains in reset
  // the mask clears only at the fourth hclk edge in a row with both resets seen, because rst_n seen
  // through its synchronizer stays low for up to three edges after it rises, and a fabric reset alone
  // that starts then must keep the repair
  logic       both_in_reset;
  logic [2:0] both_reset_edges;

  l1d_reset_sync u_core_reset_sync (
    .clk        (hclk),
    .rst_n      (core_reset_pin_n),
    .sync_rst_n (core_reset_seen_n)
  );

  assign both_in_reset = !fabric_rst_n && !core_reset_seen_n;

  always_ff @(posedge hclk) begin
    if (!both_in_reset) begin
      both_reset_edges <= 3'b000;
    end else begin
      both_reset_edges <= {both_reset_edges[1:0], 1'b1};
    end
  end

  // way disable mask
  // a write whose data phase a fabric reset cuts is aborted like any other pending transfer
  always_ff @(posedge hclk) begin
    if (both_in_reset && both_reset_edges == 3'b111) begin
      way_disable_mask <= 8'd0;
    end else if (fabric_rst_n && write_pending && access_word == WAY_DISABLE) begin
      way_disable_mask <= hwdata[7:0];
    end
  end

  assign fabric_way_disable = way_disable_mask;

  // array access registers
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      select_tag <= 1'b0;
      select_set <= 7'd0;
      select_bank <= 3'd0;
      select_way <= 3'd0;
      array_data_low <= 32'd0;
      array_data_high <= 32'd0;
      count_buffer <= 16'd0;
    end else begin
      if (write_pending && access_word == ARRAY_SELECT) begin
        select_set <= hwdata[6:0];
        select_bank <= hwdata[10:8];
        select_way <= hwdata[14:12];
        select_tag <= hwdata[16];
      end

      if (write_pending && access_word == ARRAY_DATA_LO) begin
        array_data_low <= hwdata;
      end

      if (write_pending && access_word == ARRAY_DATA_HI) begin
        array_data_high <= hwdata;
      end

      if (request_done && request_command == COMMAND_ARRAY_READ) begin
        array_data_low <= response_data[31:0];
        array_data_high <= response_data[63:32];
      end

      if (request_done) begin
        count_buffer <= response_data[15:0];
      end
    end
  end

  // read data
  always_comb begin
    case (access_word)
      WAY_DISABLE: hrdata = {24'd0, way_disable_mask};
      STATUS: hrdata = {31'd0, core_ready_sync};
      ARRAY_SELECT: hrdata = {15'd0, select_tag, 1'b0, select_way, 1'b0, select_bank, 1'b0, select_set};
      ARRAY_DATA_LO: hrdata = array_data_low;
      ARRAY_DATA_HI: hrdata = array_data_high;
      PARITY_COUNT0, PARITY_COUNT1, PARITY_COUNT2, PARITY_COUNT3: hrdata = {16'd0, count_buffer};
      default: hrdata = 32'd0;
    endcase
  end

endmodule
