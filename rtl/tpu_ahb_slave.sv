// AHB-Lite slave and HCLK half of the host bridge.
module tpu_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_raw,
  // AHB-LITE
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  // TO THE CORE
  output logic        hclk_phase,
  output logic        req_toggle,
  output logic [13:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wmask,
  // FROM THE CORE
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        bridge_ready,
  // REQUEST-LINE REGISTERS
  output logic        rl_sel,
  output logic        rl_write,
  output logic [1:0]  rl_idx,
  output logic [31:0] rl_wdata,
  input  logic [31:0] rl_rdata
);
endmodule
