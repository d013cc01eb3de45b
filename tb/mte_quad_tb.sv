`timescale 1ns / 1ps

module mte_quad_tb;
  import mte_ref_pkg::*;
  import mte_mesh_pkg::*;
  import mte_core_pkg::*;
  import mte_bench_pkg::*;

  mte_quad_bus bus ();
  mte_bench bench;
  int watchdog_cycles = 100000;
  logic scan_en = 0;
  logic [56:0] scan_in = '0;
  wire [56:0] scan_out;

  wire req_valid[4];
  wire req_ready[4];
  wire req_write[4];
  wire [12:0] req_addr[4];
  wire [63:0] req_wdata[4];
  wire rsp_valid[4];
  wire rsp_ready[4];
  wire [63:0] rsp_rdata[4];
  wire rsp_error[4];
  wire irq[4];

  wire mesh_tx_vc;
  wire mesh_tx_last;
  wire [127:0] mesh_tx_flit;
  wire [1:0] mesh_tx_credit;
  wire mesh_rx_valid;
  wire mesh_rx_vc;
  wire mesh_rx_last;
  wire [127:0] mesh_rx_flit;

  assign bus.req_ready = {req_ready[3], req_ready[2], req_ready[1], req_ready[0]};
  assign bus.irq = {irq[3], irq[2], irq[1], irq[0]};

  mte_quad dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .reg_clk(bus.reg_clk),
    .reg_rst_n(bus.reg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core0_req_valid(req_valid[0]),
    .core0_req_ready(req_ready[0]),
    .core0_req_write(req_write[0]),
    .core0_req_addr(req_addr[0]),
    .core0_req_wdata(req_wdata[0]),
    .core0_rsp_valid(rsp_valid[0]),
    .core0_rsp_ready(rsp_ready[0]),
    .core0_rsp_rdata(rsp_rdata[0]),
    .core0_rsp_error(rsp_error[0]),
    .core0_irq(irq[0]),
    .core1_req_valid(req_valid[1]),
    .core1_req_ready(req_ready[1]),
    .core1_req_write(req_write[1]),
    .core1_req_addr(req_addr[1]),
    .core1_req_wdata(req_wdata[1]),
    .core1_rsp_valid(rsp_valid[1]),
    .core1_rsp_ready(rsp_ready[1]),
    .core1_rsp_rdata(rsp_rdata[1]),
    .core1_rsp_error(rsp_error[1]),
    .core1_irq(irq[1]),
    .core2_req_valid(req_valid[2]),
    .core2_req_ready(req_ready[2]),
    .core2_req_write(req_write[2]),
    .core2_req_addr(req_addr[2]),
    .core2_req_wdata(req_wdata[2]),
    .core2_rsp_valid(rsp_valid[2]),
    .core2_rsp_ready(rsp_ready[2]),
    .core2_rsp_rdata(rsp_rdata[2]),
    .core2_rsp_error(rsp_error[2]),
    .core2_irq(irq[2]),
    .core3_req_valid(req_valid[3]),
    .core3_req_ready(req_ready[3]),
    .core3_req_write(req_write[3]),
    .core3_req_addr(req_addr[3]),
    .core3_req_wdata(req_wdata[3]),
    .core3_rsp_valid(rsp_valid[3]),
    .core3_rsp_ready(rsp_ready[3]),
    .core3_rsp_rdata(rsp_rdata[3]),
    .core3_rsp_error(rsp_error[3]),
    .core3_irq(irq[3]),
    .mesh_tx_valid(bus.mesh_tx_valid),
    .mesh_tx_vc(mesh_tx_vc),
    .mesh_tx_last(mesh_tx_last),
    .mesh_tx_flit(mesh_tx_flit),
    .mesh_tx_credit(mesh_tx_credit),
    .mesh_rx_valid(mesh_rx_valid),
    .mesh_rx_vc(mesh_rx_vc),
    .mesh_rx_last(mesh_rx_last),
    .mesh_rx_flit(mesh_rx_flit),
    .mesh_rx_credit(bus.mesh_rx_credit),
    .mesh_up(bus.mesh_up),
    .mesh_peer_up(bus.mesh_peer_up),
    .csr_req(bus.csr_req),
    .csr_ack(bus.csr_ack),
    .csr_write(bus.csr_write),
    .csr_addr(bus.csr_addr),
    .csr_wdata(bus.csr_wdata),
    .csr_rdata(bus.csr_rdata),
    .csr_error(bus.csr_error)
  );

  mte_core_agent #(.ENGINE(0)) core0 (
    .clk(bus.clk), .rst_n(bus.rst_n),
    .req_valid(req_valid[0]), .req_ready(req_ready[0]), .req_write(req_write[0]), .req_addr(req_addr[0]), .req_wdata(req_wdata[0]),
    .rsp_valid(rsp_valid[0]), .rsp_ready(rsp_ready[0]), .rsp_rdata(rsp_rdata[0]), .rsp_error(rsp_error[0])
  );

  mte_core_agent #(.ENGINE(1)) core1 (
    .clk(bus.clk), .rst_n(bus.rst_n),
    .req_valid(req_valid[1]), .req_ready(req_ready[1]), .req_write(req_write[1]), .req_addr(req_addr[1]), .req_wdata(req_wdata[1]),
    .rsp_valid(rsp_valid[1]), .rsp_ready(rsp_ready[1]), .rsp_rdata(rsp_rdata[1]), .rsp_error(rsp_error[1])
  );

  mte_core_agent #(.ENGINE(2)) core2 (
    .clk(bus.clk), .rst_n(bus.rst_n),
    .req_valid(req_valid[2]), .req_ready(req_ready[2]), .req_write(req_write[2]), .req_addr(req_addr[2]), .req_wdata(req_wdata[2]),
    .rsp_valid(rsp_valid[2]), .rsp_ready(rsp_ready[2]), .rsp_rdata(rsp_rdata[2]), .rsp_error(rsp_error[2])
  );

  mte_core_agent #(.ENGINE(3)) core3 (
    .clk(bus.clk), .rst_n(bus.rst_n),
    .req_valid(req_valid[3]), .req_ready(req_ready[3]), .req_write(req_write[3]), .req_addr(req_addr[3]), .req_wdata(req_wdata[3]),
    .rsp_valid(rsp_valid[3]), .rsp_ready(rsp_ready[3]), .rsp_rdata(rsp_rdata[3]), .rsp_error(rsp_error[3])
  );

  mte_mesh_model mesh (
    .clk(bus.clk), .rst_n(bus.rst_n),
    .mesh_tx_valid(bus.mesh_tx_valid), .mesh_tx_vc(mesh_tx_vc), .mesh_tx_last(mesh_tx_last), .mesh_tx_flit(mesh_tx_flit),
    .mesh_tx_credit(mesh_tx_credit),
    .mesh_rx_valid(mesh_rx_valid), .mesh_rx_vc(mesh_rx_vc), .mesh_rx_last(mesh_rx_last), .mesh_rx_flit(mesh_rx_flit),
    .mesh_rx_credit(bus.mesh_rx_credit),
    .mesh_up(bus.mesh_up), .mesh_peer_up(bus.mesh_peer_up)
  );

  // clocks
  initial begin
    real period_ns;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      bus.clk = ~bus.clk;
    end
  end

  initial begin
    #1.37;
    forever begin
      #2.5;
      bus.reg_clk = ~bus.reg_clk;
    end
  end

  // levels that hold in reset and while the link is down
  always @(posedge bus.clk) begin
    bench.cycle++;
    if (!bus.rst_n && bench.cycle - bench.reset_start >= 2) begin
      if (bus.mesh_up)
        fail("mesh_up high while rst_n is low");
      if (bus.mesh_rx_credit != 0)
        fail("mesh_rx_credit pulses while rst_n is low");
      if (bus.mesh_tx_valid)
        fail("mesh_tx_valid while rst_n is low");
    end
    if (bus.mesh_up && !bench.mesh_up_allowed && bench.cycle - bench.mesh_up_change > 8)
      fail("mesh_up high while the quad enable bit is 0");
    if (!bus.mesh_up && (bus.rst_n || bench.cycle - bench.reset_start >= 2)) begin
      if (bus.mesh_tx_valid)
        fail("mesh_tx_valid in a cycle with mesh_up 0");
      if (bus.mesh_rx_credit != 0)
        fail($sformatf("mesh_rx_credit %b in a cycle with mesh_up 0", bus.mesh_rx_credit));
    end
    for (int e = 0; e < 4; e++)
      if (bus.rst_n && irq[e] && !model.eng[e].irq_enable && bench.cycle - bench.irq_write_cycle[e] > 6 && bench.cycle - bench.reset_start > 8)
        fail($sformatf("core%0d_irq high with IRQ_ENABLE 0, %0d cycles after the write", e, bench.cycle - bench.irq_write_cycle[e]));
    if (bench.cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", bench.test, watchdog_cycles));
      bench.finish_run();
    end
  end

  // an acknowledge may stay up into a clk reset, but never rises in one
  realtime reset_fall = 0;

  always @(negedge bus.rst_n)
    reset_fall = $realtime;

  always @(posedge bus.csr_ack) begin
    bench.ack_rises++;
    bench.ack_rise_time = $realtime;
    if (!bus.rst_n && $realtime > reset_fall)
      fail("csr_ack rose while rst_n was low");
  end

  // register port, four-phase on reg_clk
  logic ack_previous = 0;
  logic req_previous = 0;
  longint reg_reset_start = 0;

  always @(negedge bus.reg_rst_n) begin
    if (bench != null)
      reg_reset_start = bench.reg_cycle;
    bus.csr_req <= 0;
  end

  always @(posedge bus.reg_clk) begin
    bench.reg_cycle++;
    if (!bus.reg_rst_n && bench.reg_cycle - reg_reset_start >= 2 && bus.csr_ack)
      fail("csr_ack high while reg_rst_n is low");
    if (bus.reg_rst_n && bus.csr_ack && !ack_previous && !req_previous)
      fail("csr_ack rose without csr_req");
    if (bus.reg_rst_n && !bus.csr_ack && ack_previous && req_previous)
      fail("csr_ack fell while csr_req was high");
    ack_previous = bus.csr_ack;
    req_previous = bus.csr_req;
  end

  initial begin
    int limit;
    model = new();
    bench = new();
    bench.vif = bus;
    void'($value$plusargs("test=%s", bench.test));
    void'($value$plusargs("period_ns=%f", bench.period_ns));
    if ($value$plusargs("watchdog=%d", limit))
      watchdog_cycles = limit;
    bench.ports[0] = core0.port;
    bench.ports[1] = core1.port;
    bench.ports[2] = core2.port;
    bench.ports[3] = core3.port;
    bench.router = mesh.router;
    for (int e = 0; e < 4; e++)
      bench.irq_write_cycle[e] = 0;
    void'(bench.router.add_remote(R0, 9));
    void'(bench.router.add_remote(R1, 3));
    bench.release_resets();
    bench.run();
    bench.finish_run();
  end
endmodule
