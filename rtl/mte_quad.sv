module mte_quad (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [56:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [56:0]   scan_out,
  input  logic          core0_req_valid,
  output logic          core0_req_ready,
  input  logic          core0_req_write,
  input  logic [12:0]   core0_req_addr,
  input  logic [63:0]   core0_req_wdata,
  output logic          core0_rsp_valid,
  input  logic          core0_rsp_ready,
  output logic [63:0]   core0_rsp_rdata,
  output logic          core0_rsp_error,
  output logic          core0_irq,
  input  logic          core1_req_valid,
  output logic          core1_req_ready,
  input  logic          core1_req_write,
  input  logic [12:0]   core1_req_addr,
  input  logic [63:0]   core1_req_wdata,
  output logic          core1_rsp_valid,
  input  logic          core1_rsp_ready,
  output logic [63:0]   core1_rsp_rdata,
  output logic          core1_rsp_error,
  output logic          core1_irq,
  input  logic          core2_req_valid,
  output logic          core2_req_ready,
  input  logic          core2_req_write,
  input  logic [12:0]   core2_req_addr,
  input  logic [63:0]   core2_req_wdata,
  output logic          core2_rsp_valid,
  input  logic          core2_rsp_ready,
  output logic [63:0]   core2_rsp_rdata,
  output logic          core2_rsp_error,
  output logic          core2_irq,
  input  logic          core3_req_valid,
  output logic          core3_req_ready,
  input  logic          core3_req_write,
  input  logic [12:0]   core3_req_addr,
  input  logic [63:0]   core3_req_wdata,
  output logic          core3_rsp_valid,
  input  logic          core3_rsp_ready,
  output logic [63:0]   core3_rsp_rdata,
  output logic          core3_rsp_error,
  output logic          core3_irq,
  output logic          mesh_tx_valid,
  output logic          mesh_tx_vc,
  output logic          mesh_tx_last,
  output logic [127:0]  mesh_tx_flit,
  input  logic [1:0]    mesh_tx_credit,
  input  logic          mesh_rx_valid,
  input  logic          mesh_rx_vc,
  input  logic          mesh_rx_last,
  input  logic [127:0]  mesh_rx_flit,
  output logic [1:0]    mesh_rx_credit,
  output logic          mesh_up,
  input  logic          mesh_peer_up,
  input  logic          csr_req,
  output logic          csr_ack,
  input  logic          csr_write,
  input  logic [15:0]   csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic [31:0]   csr_rdata,
  output logic          csr_error
);

  logic rst_sync_n;
  logic reg_rst_sync_n;

  logic [4:0] quad_id;
  logic quad_enable;
  logic peer_up;
  logic [3:0] mesh_drop_events;
  logic [3:0] mesh_abort_events;

  logic [3:0] engine_tx_valid;
  logic [3:0] engine_tx_vc;
  logic [3:0] engine_tx_last;
  logic [3:0][127:0] engine_tx_flit;
  logic [3:0][1:0] engine_tx_credit;
  logic [3:0] engine_rx_valid;
  logic [3:0] engine_rx_vc;
  logic [3:0] engine_rx_last;
  logic [3:0] engine_rx_abort;
  logic [3:0][127:0] engine_rx_flit;
  logic [3:0][1:0] engine_rx_credit;

  logic [3:0] cfg_req_valid;
  logic cfg_req_write;
  logic [3:0] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic [3:0] cfg_rsp_valid;
  logic [3:0][31:0] cfg_rsp_rdata;
  logic [3:0] cfg_rsp_error;

  // resets
  mte_reset_sync #(
    .STAGES(2)
  ) u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_en(scan_en),
    .rst_out_n(rst_sync_n)
  );

  mte_reset_sync #(
    .STAGES(2)
  ) u_reg_reset_sync (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .scan_en(scan_en),
    .rst_out_n(reg_rst_sync_n)
  );

  // the flow stitches the quad's own chains, so their outputs are tied here
  assign scan_out[56:44] = '0;


  // engines
  mte_engine u_engine0 (
    .core_req_valid(core0_req_valid),
    .core_req_ready(core0_req_ready),
    .core_req_write(core0_req_write),
    .core_req_addr(core0_req_addr),
    .core_req_wdata(core0_req_wdata),
    .core_rsp_valid(core0_rsp_valid),
    .core_rsp_ready(core0_rsp_ready),
    .core_rsp_rdata(core0_rsp_rdata),
    .core_rsp_error(core0_rsp_error),
    .core_irq(core0_irq),
    .spine_tx_valid(engine_tx_valid[0]),
    .spine_tx_vc(engine_tx_vc[0]),
    .spine_tx_last(engine_tx_last[0]),
    .spine_tx_flit(engine_tx_flit[0]),
    .spine_tx_credit(engine_tx_credit[0]),
    .spine_rx_valid(engine_rx_valid[0]),
    .spine_rx_vc(engine_rx_vc[0]),
    .spine_rx_last(engine_rx_last[0]),
    .spine_rx_flit(engine_rx_flit[0]),
    .spine_rx_abort(engine_rx_abort[0]),
    .spine_rx_credit(engine_rx_credit[0]),
    .cfg_req_valid(cfg_req_valid[0]),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid[0]),
    .cfg_rsp_rdata(cfg_rsp_rdata[0]),
    .cfg_rsp_error(cfg_rsp_error[0]),
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[10:0]),
    .scan_out(scan_out[10:0])
  );

  mte_engine u_engine1 (
    .core_req_valid(core1_req_valid),
    .core_req_ready(core1_req_ready),
    .core_req_write(core1_req_write),
    .core_req_addr(core1_req_addr),
    .core_req_wdata(core1_req_wdata),
    .core_rsp_valid(core1_rsp_valid),
    .core_rsp_ready(core1_rsp_ready),
    .core_rsp_rdata(core1_rsp_rdata),
    .core_rsp_error(core1_rsp_error),
    .core_irq(core1_irq),
    .spine_tx_valid(engine_tx_valid[1]),
    .spine_tx_vc(engine_tx_vc[1]),
    .spine_tx_last(engine_tx_last[1]),
    .spine_tx_flit(engine_tx_flit[1]),
    .spine_tx_credit(engine_tx_credit[1]),
    .spine_rx_valid(engine_rx_valid[1]),
    .spine_rx_vc(engine_rx_vc[1]),
    .spine_rx_last(engine_rx_last[1]),
    .spine_rx_flit(engine_rx_flit[1]),
    .spine_rx_abort(engine_rx_abort[1]),
    .spine_rx_credit(engine_rx_credit[1]),
    .cfg_req_valid(cfg_req_valid[1]),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid[1]),
    .cfg_rsp_rdata(cfg_rsp_rdata[1]),
    .cfg_rsp_error(cfg_rsp_error[1]),
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[21:11]),
    .scan_out(scan_out[21:11])
  );

  mte_engine u_engine2 (
    .core_req_valid(core2_req_valid),
    .core_req_ready(core2_req_ready),
    .core_req_write(core2_req_write),
    .core_req_addr(core2_req_addr),
    .core_req_wdata(core2_req_wdata),
    .core_rsp_valid(core2_rsp_valid),
    .core_rsp_ready(core2_rsp_ready),
    .core_rsp_rdata(core2_rsp_rdata),
    .core_rsp_error(core2_rsp_error),
    .core_irq(core2_irq),
    .spine_tx_valid(engine_tx_valid[2]),
    .spine_tx_vc(engine_tx_vc[2]),
    .spine_tx_last(engine_tx_last[2]),
    .spine_tx_flit(engine_tx_flit[2]),
    .spine_tx_credit(engine_tx_credit[2]),
    .spine_rx_valid(engine_rx_valid[2]),
    .spine_rx_vc(engine_rx_vc[2]),
    .spine_rx_last(engine_rx_last[2]),
    .spine_rx_flit(engine_rx_flit[2]),
    .spine_rx_abort(engine_rx_abort[2]),
    .spine_rx_credit(engine_rx_credit[2]),
    .cfg_req_valid(cfg_req_valid[2]),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid[2]),
    .cfg_rsp_rdata(cfg_rsp_rdata[2]),
    .cfg_rsp_error(cfg_rsp_error[2]),
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[32:22]),
    .scan_out(scan_out[32:22])
  );

  mte_engine u_engine3 (
    .core_req_valid(core3_req_valid),
    .core_req_ready(core3_req_ready),
    .core_req_write(core3_req_write),
    .core_req_addr(core3_req_addr),
    .core_req_wdata(core3_req_wdata),
    .core_rsp_valid(core3_rsp_valid),
    .core_rsp_ready(core3_rsp_ready),
    .core_rsp_rdata(core3_rsp_rdata),
    .core_rsp_error(core3_rsp_error),
    .core_irq(core3_irq),
    .spine_tx_valid(engine_tx_valid[3]),
    .spine_tx_vc(engine_tx_vc[3]),
    .spine_tx_last(engine_tx_last[3]),
    .spine_tx_flit(engine_tx_flit[3]),
    .spine_tx_credit(engine_tx_credit[3]),
    .spine_rx_valid(engine_rx_valid[3]),
    .spine_rx_vc(engine_rx_vc[3]),
    .spine_rx_last(engine_rx_last[3]),
    .spine_rx_flit(engine_rx_flit[3]),
    .spine_rx_abort(engine_rx_abort[3]),
    .spine_rx_credit(engine_rx_credit[3]),
    .cfg_req_valid(cfg_req_valid[3]),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid[3]),
    .cfg_rsp_rdata(cfg_rsp_rdata[3]),
    .cfg_rsp_error(cfg_rsp_error[3]),
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[43:33]),
    .scan_out(scan_out[43:33])
  );

  // spine
  mte_spine u_spine (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .quad_id(quad_id),
    .quad_enable(quad_enable),
    .engine_tx_valid(engine_tx_valid),
    .engine_tx_vc(engine_tx_vc),
    .engine_tx_last(engine_tx_last),
    .engine_tx_flit(engine_tx_flit),
    .engine_tx_credit(engine_tx_credit),
    .engine_rx_valid(engine_rx_valid),
    .engine_rx_vc(engine_rx_vc),
    .engine_rx_last(engine_rx_last),
    .engine_rx_abort(engine_rx_abort),
    .engine_rx_flit(engine_rx_flit),
    .engine_rx_credit(engine_rx_credit),
    .mesh_tx_valid(mesh_tx_valid),
    .mesh_tx_vc(mesh_tx_vc),
    .mesh_tx_last(mesh_tx_last),
    .mesh_tx_flit(mesh_tx_flit),
    .mesh_tx_credit(mesh_tx_credit),
    .mesh_rx_valid(mesh_rx_valid),
    .mesh_rx_vc(mesh_rx_vc),
    .mesh_rx_last(mesh_rx_last),
    .mesh_rx_flit(mesh_rx_flit),
    .mesh_rx_credit(mesh_rx_credit),
    .mesh_up(mesh_up),
    .mesh_peer_up(mesh_peer_up),
    .peer_up(peer_up),
    .mesh_drop_events(mesh_drop_events),
    .mesh_abort_events(mesh_abort_events)
  );

  // register port
  mte_regport u_regport (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_sync_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error),
    .clk(clk),
    .rst_n(rst_sync_n),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .cfg_rsp_error(cfg_rsp_error),
    .quad_id(quad_id),
    .quad_enable(quad_enable),
    .mesh_up(mesh_up),
    .mesh_peer_up(peer_up),
    .mesh_drop_events(mesh_drop_events),
    .mesh_abort_events(mesh_abort_events)
  );

endmodule
