module l1d_quad_align (
  input  logic [255:0] half_line,
  input  logic [4:0]   offset,
  input  logic [2:0]   size,
  output logic [255:0] aligned
);

  logic [255:0] shifted;
  logic [31:0]  byte_keep;

  // natural alignment leaves the offset bits below the size at zero
  assign shifted = half_line >> {offset, 3'b000};

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      byte_keep[index] = (index >> size) == 0;
    end
  end

  always_comb begin
    for (int index = 0; index < 256; index++) begin
      aligned[index] = shifted[index] & byte_keep[index / 8];
    end
  end

endmodule
