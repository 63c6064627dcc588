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

endmodule
