module l1d_regs (
  input  logic        hclk,
  input  logic        fabric_rst_n,

  // ahb-lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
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

endmodule
