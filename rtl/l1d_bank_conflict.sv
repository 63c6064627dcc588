module l1d_bank_conflict (
  input  logic       clk,

  input  logic       port0_valid,
  input  logic [6:0] port0_set,
  input  logic [7:0] port0_bank_mask,
  input  logic       port1_valid,
  input  logic [6:0] port1_set,
  input  logic [7:0] port1_bank_mask,

  output logic       conflict
);

  logic shared_bank;
  logic conflict_next;

  assign shared_bank = |(port0_bank_mask & port1_bank_mask);
  assign conflict_next = port0_valid & port1_valid & shared_bank & (port0_set != port1_set);

  // only read together with port 1 valid, so no reset is needed
  always_ff @(posedge clk) begin
    conflict <= conflict_next;
  end

endmodule
