module l1d_regs_core (
  input  logic        clk,
  input  logic        core_rst_n,

  // from and to the fabric domain
  output logic        core_ready,
  input  logic [7:0]  fabric_way_disable,
  input  logic        request,
  input  logic        request_phase,
  input  logic [2:0]  request_command,
  input  logic        request_tag,
  input  logic [6:0]  request_set,
  input  logic [2:0]  request_bank,
  input  logic [2:0]  request_way,
  input  logic [63:0] request_wdata,
  output logic        acknowledge,
  output logic        acknowledge_phase,
  output logic [63:0] response_data,

  // pipeline side
  output logic [7:0]  way_disable,
  output logic        array_valid,
  output logic        array_write,
  output logic        array_tag,
  output logic [6:0]  array_set,
  output logic [2:0]  array_bank,
  output logic [2:0]  array_way,
  output logic [63:0] array_wdata,
  input  logic        array_accept,
  input  logic        array_done,
  input  logic [63:0] array_rdata,
  input  logic [3:0]  parity_event
);

  localparam logic [2:0] COMMAND_ARRAY_READ   = 3'd1;
  localparam logic [2:0] COMMAND_ARRAY_WRITE  = 3'd2;
  localparam logic [2:0] COMMAND_PARITY_CLEAR = 3'd3;

  typedef enum logic [2:0] {
    RELEASE,
    IDLE,
    ISSUE,
    WAIT_DONE,
    ACKNOWLEDGE
  } state_type;

  state_type state;
  logic      abandoned;

  // core ready
  // held low for three more cycles after the reset, so that even the shortest core reset spans two hclk edges
  logic [1:0] ready_delay;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_delay <= 2'b00;
      core_ready <= 1'b0;
    end else begin
      ready_delay <= {ready_delay[0], 1'b1};
      core_ready <= ready_delay[1];
    end
  end

  // request crossing
  // not reset, because after a core reset the state machine must see the true request level
  logic request_sync;

  l1d_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  // way disable crossing
  // the mask keeps tracking the fabric through a core reset, so the reset itself is no mask change
  logic [7:0] way_disable_sync;

  for (genvar way = 0; way < 8; way++) begin : g_way_disable_sync
    l1d_sync u_way_disable_sync (
      .clk      (clk),
      .rst_n    (1'b1),
      .data_in  (fabric_way_disable[way]),
      .data_out (way_disable_sync[way])
    );
  end

  always_ff @(posedge clk) begin
    way_disable <= way_disable_sync;
  end

  // request decode
  logic request_start;
  logic start_array;
  logic start_clear;
  logic start_count_read;

  assign request_start = state == IDLE && request_sync;
  assign start_array = request_start && (request_command == COMMAND_ARRAY_READ || request_command == COMMAND_ARRAY_WRITE);
  assign start_clear = request_start && request_command == COMMAND_PARITY_CLEAR;
  assign start_count_read = request_start && request_command[2];

  // handshake state
  // after a reset the request is ignored until it has been seen low, since it may still be held for an aborted access
  logic array_finish;

  assign array_finish = (state == ISSUE && array_accept && array_done) || (state == WAIT_DONE && array_done);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= RELEASE;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      acknowledge_phase <= 1'b0;
      array_valid <= 1'b0;
    end else begin
      if (state == ISSUE || state == WAIT_DONE) begin
        abandoned <= abandoned || !request_sync;
      end

      case (state)
        RELEASE: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            abandoned <= 1'b0;
            acknowledge_phase <= request_phase;
            if (start_array) begin
              state <= ISSUE;
              array_valid <= 1'b1;
            end else begin
              state <= ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end

        ISSUE: begin
          if (array_finish) begin
            state <= IDLE;
            array_valid <= 1'b0;
            acknowledge <= request_sync && !abandoned;
            if (request_sync && !abandoned) begin
              state <= ACKNOWLEDGE;
            end
          end else if (array_accept) begin
            state <= WAIT_DONE;
            array_valid <= 1'b0;
          end
        end

        WAIT_DONE: begin
          if (array_finish) begin
            state <= IDLE;
            acknowledge <= request_sync && !abandoned;
            if (request_sync && !abandoned) begin
              state <= ACKNOWLEDGE;
            end
          end
        end

        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // held request capture
  always_ff @(posedge clk) begin
    if (start_array) begin
      array_write <= request_command == COMMAND_ARRAY_WRITE;
      array_tag <= request_tag;
      array_set <= request_set;
      array_bank <= request_bank;
      array_way <= request_way;
      array_wdata <= request_wdata;
    end
  end

  // parity error counts
  logic [15:0] parity_count [4];

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_parity_count
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        parity_count[quadrant] <= 16'd0;
      end else if (start_clear && request_wdata[quadrant]) begin
        parity_count[quadrant] <= {15'd0, parity_event[quadrant]};
      end else if (parity_event[quadrant] && parity_count[quadrant] != 16'hffff) begin
        parity_count[quadrant] <= parity_count[quadrant] + 16'd1;
      end
    end
  end

  // response data
  always_ff @(posedge clk) begin
    if (start_count_read) begin
      response_data <= {48'd0, parity_count[request_command[1:0]]};
    end else if (array_finish) begin
      response_data <= array_rdata;
    end
  end

endmodule
