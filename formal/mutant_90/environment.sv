module mutant_90_environment (
  input  logic         core_req_valid,
  output logic         core_req_ready,
  input  logic         core_req_write,
  input  logic [12:0]  core_req_addr,
  input  logic [63:0]  core_req_wdata,
  output logic         core_rsp_valid,
  input  logic         core_rsp_ready,
  output logic [63:0]  core_rsp_rdata,
  output logic         core_rsp_error,
  output logic         core_irq,
  output logic         spine_tx_valid,
  output logic         spine_tx_vc,
  output logic         spine_tx_last,
  output logic [127:0] spine_tx_flit,
  input  logic [1:0]   spine_tx_credit,
  input  logic         spine_rx_valid,
  input  logic         spine_rx_vc,
  input  logic         spine_rx_last,
  input  logic [127:0] spine_rx_flit,
  input  logic         spine_rx_abort,
  output logic [1:0]   spine_rx_credit,
  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [3:0]   cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_rdata,
  output logic         cfg_rsp_error,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  mte_engine u_engine (.*);

  // An acknowledgement is pushed in the cycle after the commit of its WRITE's last flit, and that flit leaves the
  // receive buffer only while the kept entries, this cycle's push and a held last flit leave an entry for it, so
  // the three together never exceed eight.
  always_comb begin
    assert (u_engine.u_responder.owed_count <= 4'd8);
    assert ((u_engine.u_responder.owed_removed & (u_engine.u_responder.owed_removed - 1'b1)) == '0);
    for (int entry = 0; entry < 8; entry++) begin
      assert (!u_engine.u_responder.owed_removed[entry] || 4'(entry) < u_engine.u_responder.owed_count);
    end
    assert (5'(u_engine.u_responder.owed_kept) + 5'(u_engine.u_receive.ack_push)
            + 5'(u_engine.u_receive.write_vc0_last) <= 5'd8);

    // assumed by the responder task
    assert (!u_engine.u_receive.ack_push || u_engine.u_responder.owed_kept <= 4'd7);
  end

endmodule
