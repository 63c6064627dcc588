module l1d_quad_channel (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0][3:0]      read_enable,
  input  logic [3:0][6:0]      read_row,
  input  logic [6:0]           write_row,
  input  logic [1:0][63:0]     write_data,
  input  logic [1:0][7:0]      write_byte_enable,
  input  logic [1:0][3:0]      write_clock_enable,
  input  logic [3:0]           write_bank_enable,
  input  logic [1:0]           write_way_enable,
  input  logic [1:0][1:0]      way_select,
  input  logic [1:0][1:0]      half_select,
  output logic [1:0][1:0][63:0] read_result
);

  logic [1:0][63:0]      write_mask;
  logic [1:0][3:0]       write_enable;
  logic [1:0][3:0][63:0] ram_data;
  logic [1:0][3:0]       written;
  logic [3:0]            row_match;
  logic [1:0][3:0][63:0] forwarded;
  logic [1:0][1:0][1:0][63:0] half_data;

  // write fan-out
  for (genvar slot = 0; slot < 2; slot++) begin : g_mask
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
      assign write_mask[slot][8 * byte_index +: 8] = {8{write_byte_enable[slot][byte_index]}};
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_write
    assign write_enable[way] = write_bank_enable & {4{write_way_enable[way]}};
  end

  // arrays, bank i holds line bank 2i of the even channel or 2i+1 of the odd one
  l1d_data_ram u_way0_bank0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (read_enable[0][0]),
    .read_row           (read_row[0]),
    .read_data          (ram_data[0][0]),
    .write_clock_enable (write_clock_enable[0][0]),
    .write_enable       (write_enable[0][0]),
    .write_row          (write_row),
    .write_data         (write_data[0]),
    .write_mask         (write_mask[0])
  );

  l1d_data_ram u_way0_bank1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (read_enable[0][1]),
    .read_row           (read_row[1]),
    .read_data          (ram_data[0][1]),
    .write_clock_enable (write_clock_enable[0][1]),
    .write_enable       (write_enable[0][1]),
    .write_row          (write_row),
    .write_data         (write_data[1]),
    .write_mask         (write_mask[1])
  );

  l1d_data_ram u_way0_bank2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (read_enable[0][2]),
    .read_row           (read_row[2]),
    .read_data          (ram_data[0][2]),
    .write_clock_enable (write_clock_enable[0][2]),
    .write_enable       (write_enable[0][2]),
    .write_row          (write_row),
    .write_data         (write_data[0]),
    .write_mask         (write_mask[0])
  );

  l1d_data_ram u_way0_bank3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (read_enable[0][3]),
    .read_row           (read_row[3]),
    .read_data          (ram_data[0][3]),
    .write_clock_enable (write_clock_enable[0][3]),
    .write_enable       (write_enable[0][3]),
    .write_row          (write_row),
    .write_data         (write_data[1]),
    .write_mask         (write_mask[1])
  );

  l1d_data_ram u_way1_bank0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (read_enable[1][0]),
    .read_row           (read_row[0]),
    .read_data          (ram_data[1][0]),
    .write_clock_enable (write_clock_enable[1][0]),
    .write_enable       (write_enable[1][0]),
    .write_row          (write_row),
    .write_data         (write_data[0]),
    .write_mask         (write_mask[0])
  );

  l1d_data_ram u_way1_bank1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (read_enable[1][1]),
    .read_row           (read_row[1]),
    .read_data          (ram_data[1][1]),
    .write_clock_enable (write_clock_enable[1][1]),
    .write_enable       (write_enable[1][1]),
    .write_row          (write_row),
    .write_data         (write_data[1]),
    .write_mask         (write_mask[1])
  );

  l1d_data_ram u_way1_bank2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (read_enable[1][2]),
    .read_row           (read_row[2]),
    .read_data          (ram_data[1][2]),
    .write_clock_enable (write_clock_enable[1][2]),
    .write_enable       (write_enable[1][2]),
    .write_row          (write_row),
    .write_data         (write_data[0]),
    .write_mask         (write_mask[0])
  );

  l1d_data_ram u_way1_bank3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (read_enable[1][3]),
    .read_row           (read_row[3]),
    .read_data          (ram_data[1][3]),
    .write_clock_enable (write_clock_enable[1][3]),
    .write_enable       (write_enable[1][3]),
    .write_row          (write_row),
    .write_data         (write_data[1]),
    .write_mask         (write_mask[1])
  );

  // forwarding
  // A read at the edge of a write to the same row returns the old word, so the
  // written bytes are merged in here from the still-held write registers.
  // These flops record every write of the channel, so they must stay on the
  // free-running clock and never on an array's gated clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= write_enable;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_row
    always_ff @(posedge clk) begin
      row_match[bank] <= read_row[bank] == write_row;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_forward_way
    for (genvar bank = 0; bank < 4; bank++) begin : g_forward_bank
      logic [63:0] replace;

      assign replace = {64{written[way][bank] & row_match[bank]}} & write_mask[bank % 2];
      assign forwarded[way][bank] = (ram_data[way][bank] & ~replace) | (write_data[bank % 2] & replace);
    end
  end

  // half select ahead of the late way select
  for (genvar port = 0; port < 2; port++) begin : g_port
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      for (genvar way = 0; way < 2; way++) begin : g_way
        assign half_data[port][way][slot] = ({64{half_select[port][0]}} & forwarded[way][slot])
                                          | ({64{half_select[port][1]}} & forwarded[way][2 + slot]);
      end

      assign read_result[port][slot] = ({64{way_select[port][0]}} & half_data[port][0][slot])
                                     | ({64{way_select[port][1]}} & half_data[port][1][slot]);
    end
  end

endmodule
