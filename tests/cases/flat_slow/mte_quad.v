module mte_quad (clk,
    core0_irq,
    core0_req_ready,
    core0_req_valid,
    core0_req_write,
    core0_rsp_error,
    core0_rsp_ready,
    core0_rsp_valid,
    core1_irq,
    core1_req_ready,
    core1_req_valid,
    core1_req_write,
    core1_rsp_error,
    core1_rsp_ready,
    core1_rsp_valid,
    core2_irq,
    core2_req_ready,
    core2_req_valid,
    core2_req_write,
    core2_rsp_error,
    core2_rsp_ready,
    core2_rsp_valid,
    core3_irq,
    core3_req_ready,
    core3_req_valid,
    core3_req_write,
    core3_rsp_error,
    core3_rsp_ready,
    core3_rsp_valid,
    csr_ack,
    csr_error,
    csr_req,
    csr_write,
    mesh_peer_up,
    mesh_rx_last,
    mesh_rx_valid,
    mesh_rx_vc,
    mesh_tx_last,
    mesh_tx_valid,
    mesh_tx_vc,
    mesh_up,
    reg_clk,
    reg_rst_n,
    rst_n,
    scan_en,
    core0_req_addr,
    core0_req_wdata,
    core0_rsp_rdata,
    core1_req_addr,
    core1_req_wdata,
    core1_rsp_rdata,
    core2_req_addr,
    core2_req_wdata,
    core2_rsp_rdata,
    core3_req_addr,
    core3_req_wdata,
    core3_rsp_rdata,
    csr_addr,
    csr_rdata,
    csr_wdata,
    mesh_rx_credit,
    mesh_rx_flit,
    mesh_tx_credit,
    mesh_tx_flit,
    scan_in,
    scan_out);
  input clk;
  output core0_irq;
  output core0_req_ready;
  input core0_req_valid;
  input core0_req_write;
  output core0_rsp_error;
  input core0_rsp_ready;
  output core0_rsp_valid;
  output core1_irq;
  output core1_req_ready;
  input core1_req_valid;
  input core1_req_write;
  output core1_rsp_error;
  input core1_rsp_ready;
  output core1_rsp_valid;
  output core2_irq;
  output core2_req_ready;
  input core2_req_valid;
  input core2_req_write;
  output core2_rsp_error;
  input core2_rsp_ready;
  output core2_rsp_valid;
  output core3_irq;
  output core3_req_ready;
  input core3_req_valid;
  input core3_req_write;
  output core3_rsp_error;
  input core3_rsp_ready;
  output core3_rsp_valid;
  output csr_ack;
  output csr_error;
  input csr_req;
  input csr_write;
  input mesh_peer_up;
  input mesh_rx_last;
  input mesh_rx_valid;
  input mesh_rx_vc;
  output mesh_tx_last;
  output mesh_tx_valid;
  output mesh_tx_vc;
  output mesh_up;
  input reg_clk;
  input reg_rst_n;
  input rst_n;
  input scan_en;
  input [12:0] core0_req_addr;
  input [63:0] core0_req_wdata;
  output [63:0] core0_rsp_rdata;
  input [12:0] core1_req_addr;
  input [63:0] core1_req_wdata;
  output [63:0] core1_rsp_rdata;
  input [12:0] core2_req_addr;
  input [63:0] core2_req_wdata;
  output [63:0] core2_rsp_rdata;
  input [12:0] core3_req_addr;
  input [63:0] core3_req_wdata;
  output [63:0] core3_rsp_rdata;
  input [15:0] csr_addr;
  output [31:0] csr_rdata;
  input [31:0] csr_wdata;
  output [1:0] mesh_rx_credit;
  input [127:0] mesh_rx_flit;
  input [1:0] mesh_tx_credit;
  output [127:0] mesh_tx_flit;
  input [56:0] scan_in;
  output [56:0] scan_out;

  mte_engine u_engine0 (.clk(clk));
  mte_engine u_engine1 (.clk(clk));
  mte_engine u_engine2 (.clk(clk));
  mte_engine u_engine3 (.clk(clk));
endmodule
