module l1d_load_port (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        pin_valid,
  input  logic [42:0] pin_addr,
  input  logic [2:0]  pin_size,
  output logic [7:0]  pin_bank_mask,

  output logic        valid,
  output logic [42:0] addr,
  output logic [2:0]  size,
  output logic [7:0]  bank_mask
);

  // banks touched inside the line
  always_comb begin
    case (pin_size)
      3'd4:    pin_bank_mask = 8'b0000_0011 << {pin_addr[5:4], 1'b0};
      3'd5,
      3'd6,
      3'd7:    pin_bank_mask = 8'b0000_1111 << {pin_addr[5], 2'b00};
      default: pin_bank_mask = 8'b0000_0001 << pin_addr[5:3];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    addr <= pin_addr;
    size <= pin_size;
    bank_mask <= pin_bank_mask;
  end

endmodule
