module l1d_response (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            load_valid,
  input  logic [1:0]            load_replay,
  input  logic                  array_issue,

  input  logic [3:0][1:0]       res0_hit,
  input  logic [3:0][1:0]       res1_hit,
  input  logic [3:0][1:0]       res0_perr,
  input  logic [3:0][1:0]       res1_perr,
  input  logic [3:0][255:0]     res0_data,
  input  logic [3:0][255:0]     res1_data,

  output logic [1:0]            resp_valid,
  output logic [1:0]            resp_hit,
  output logic [1:0]            resp_replay,
  output logic [1:0][255:0]     resp_data,

  output logic                  array_done,
  output logic [63:0]           array_rdata,
  output logic [3:0]            parity_event
);

  // cycles 2 to 5, index 3 lines up with the quadrant output registers
  logic [3:0][1:0]  track_valid;
  logic [3:0][1:0]  track_replay;
  logic [3:0]       track_array;

  logic [1:0][255:0]  merged_data;
  logic [1:0][7:0]    merged_hit;
  logic [1:0]         sent;
  logic [1:0]         data_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      track_valid <= '0;
      track_array <= '0;
    end else begin
      track_valid <= {track_valid[2:0], load_valid};
      track_array <= {track_array[2:0], array_issue};
    end
  end

  always_ff @(posedge clk) begin
    track_replay <= {track_replay[2:0], load_replay};
  end

  // or of the four quadrants
  assign merged_data[0] = res0_data[0] | res0_data[1] | res0_data[2] | res0_data[3];
  assign merged_data[1] = res1_data[0] | res1_data[1] | res1_data[2] | res1_data[3];
  assign merged_hit[0] = {res0_hit[3], res0_hit[2], res0_hit[1], res0_hit[0]};
  assign merged_hit[1] = {res1_hit[3], res1_hit[2], res1_hit[1], res1_hit[0]};

  // output registers at the bottom edge
  for (genvar port = 0; port < 2; port++) begin : g_port
    assign sent[port] = track_valid[3][port] & ~track_replay[3][port];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        resp_valid[port] <= 1'b0;
        resp_hit[port] <= 1'b0;
        resp_replay[port] <= 1'b0;
      end else begin
        resp_valid[port] <= track_valid[3][port];
        resp_hit[port] <= sent[port] & (|merged_hit[port]);
        resp_replay[port] <= track_valid[3][port] & track_replay[3][port];
      end
    end

    l1d_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (track_valid[3][port]),
      .scan_en   (scan_en),
      .gated_clk (data_clk[port])
    );

    logic [255:0] data;

    // a replayed load in an array read slot would otherwise return the array word
    always_ff @(posedge data_clk[port]) begin
      data <= merged_data[port] & {256{sent[port]}};
    end

    assign resp_data[port] = data;
  end

  // array access results
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      array_done <= 1'b0;
    end else begin
      array_done <= track_array[3];
    end
  end

  always_ff @(posedge clk) begin
    if (track_array[3]) begin
      array_rdata <= merged_data[0][63:0];
    end
  end

  // parity events per quadrant
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      parity_event <= 4'd0;
    end else begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        parity_event[quadrant] <= |{res0_perr[quadrant], res1_perr[quadrant]};
      end
    end
  end

endmodule
