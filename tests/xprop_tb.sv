`timescale 1ns/1ps

module xprop_tb;

  localparam int SETTLE = 16;
  localparam int WATCH = 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  wire [3:0] core_req_ready;
  wire [3:0] core_rsp_valid;
  wire [3:0] core_rsp_error;
  wire [3:0] core_irq;
  wire [3:0][63:0] core_rsp_rdata;
  wire mesh_tx_valid;
  wire mesh_tx_vc;
  wire mesh_tx_last;
  wire [127:0] mesh_tx_flit;
  wire [1:0] mesh_rx_credit;
  wire mesh_up;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire csr_error;

  always #0.4445 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  mte_quad u_quad (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .core0_req_valid(1'b0),
    .core0_req_ready(core_req_ready[0]),
    .core0_req_write(1'b0),
    .core0_req_addr(13'd0),
    .core0_req_wdata(64'd0),
    .core0_rsp_valid(core_rsp_valid[0]),
    .core0_rsp_ready(1'b1),
    .core0_rsp_rdata(core_rsp_rdata[0]),
    .core0_rsp_error(core_rsp_error[0]),
    .core0_irq(core_irq[0]),
    .core1_req_valid(1'b0),
    .core1_req_ready(core_req_ready[1]),
    .core1_req_write(1'b0),
    .core1_req_addr(13'd0),
    .core1_req_wdata(64'd0),
    .core1_rsp_valid(core_rsp_valid[1]),
    .core1_rsp_ready(1'b1),
    .core1_rsp_rdata(core_rsp_rdata[1]),
    .core1_rsp_error(core_rsp_error[1]),
    .core1_irq(core_irq[1]),
    .core2_req_valid(1'b0),
    .core2_req_ready(core_req_ready[2]),
    .core2_req_write(1'b0),
    .core2_req_addr(13'd0),
    .core2_req_wdata(64'd0),
    .core2_rsp_valid(core_rsp_valid[2]),
    .core2_rsp_ready(1'b1),
    .core2_rsp_rdata(core_rsp_rdata[2]),
    .core2_rsp_error(core_rsp_error[2]),
    .core2_irq(core_irq[2]),
    .core3_req_valid(1'b0),
    .core3_req_ready(core_req_ready[3]),
    .core3_req_write(1'b0),
    .core3_req_addr(13'd0),
    .core3_req_wdata(64'd0),
    .core3_rsp_valid(core_rsp_valid[3]),
    .core3_rsp_ready(1'b1),
    .core3_rsp_rdata(core_rsp_rdata[3]),
    .core3_rsp_error(core_rsp_error[3]),
    .core3_irq(core_irq[3]),
    .mesh_tx_valid(mesh_tx_valid),
    .mesh_tx_vc(mesh_tx_vc),
    .mesh_tx_last(mesh_tx_last),
    .mesh_tx_flit(mesh_tx_flit),
    .mesh_tx_credit(2'b00),
    .mesh_rx_valid(1'b0),
    .mesh_rx_vc(1'b0),
    .mesh_rx_last(1'b0),
    .mesh_rx_flit(128'd0),
    .mesh_rx_credit(mesh_rx_credit),
    .mesh_up(mesh_up),
    .mesh_peer_up(1'b0),
    .csr_req(1'b0),
    .csr_ack(csr_ack),
    .csr_write(1'b0),
    .csr_addr(16'd0),
    .csr_wdata(32'd0),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error)
  );

  // control signals at the quad's ports and on the links inside it
  function automatic int unknown_bits(logic [7:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count += (value[bit_index] === 1'bx || value[bit_index] === 1'bz) ? 1 : 0;
    end
    return count;
  endfunction

  int failures = 0;
  int samples = 0;
  int first_report = 0;
  int unknown_before = 0;

  task automatic watch(string name, logic [7:0] value);
    samples++;
    if (unknown_bits(value) != 0) begin
      failures++;
      if (first_report < 20) begin
        first_report++;
        $display("%s is %b at %0t ps", name, value, $time);
      end
    end
  endtask

  task automatic sample();
    watch("core_req_ready", 8'(core_req_ready));
    watch("core_rsp_valid", 8'(core_rsp_valid));
    watch("core_rsp_error", 8'(core_rsp_error));
    watch("core_irq", 8'(core_irq));
    watch("mesh_tx_valid", 8'(mesh_tx_valid));
    watch("mesh_rx_credit", 8'(mesh_rx_credit));
    watch("mesh_up", 8'(mesh_up));
    watch("csr_ack", 8'(csr_ack));
    watch("csr_error", 8'(csr_error));
    watch("engine_tx_valid", 8'(u_quad.engine_tx_valid));
    watch("engine_tx_credit", 8'(u_quad.engine_tx_credit));
    watch("engine_rx_valid", 8'(u_quad.engine_rx_valid));
    watch("engine_rx_abort", 8'(u_quad.engine_rx_abort));
    watch("engine_rx_credit", 8'(u_quad.engine_rx_credit));
    watch("cfg_req_valid", 8'(u_quad.cfg_req_valid));
    watch("cfg_rsp_valid", 8'(u_quad.cfg_rsp_valid));
  endtask

  // Both resets are applied from an unknown state, released, and the outputs watched with no traffic.
  initial begin
    // the outputs must be unknown before the first reset, or the simulation could not show an X at all
    repeat (4) @(posedge reg_clk);
    first_report = 20;
    sample();
    unknown_before = failures;
    failures = 0;
    samples = 0;
    first_report = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (SETTLE) @(posedge reg_clk);
    repeat (WATCH) begin
      @(negedge clk);
      sample();
    end
    if (unknown_before == 0) begin
      $display("CHECK xprop FAIL no control output is unknown before reset, so the simulation shows no X");
    end else if (failures == 0) begin
      $display("CHECK xprop PASS 16 control groups known in all %0d cycles after both resets, %0d unknown before", WATCH, unknown_before);
    end else begin
      $display("CHECK xprop FAIL %0d of %0d samples unknown", failures, samples);
    end
    $finish;
  end

endmodule
