`timescale 1ns / 1ps

package mte_core_pkg;
  import mte_ref_pkg::*;

  typedef struct {
    int id;
    bit write;
    logic [12:0] addr;
    logic [63:0] wdata;
    longint taken;
    bit stalled;
  } mte_request_t;

  // one tile's requests and the responses that came back for them
  class mte_core_port;
    int engine;
    mte_request_t waiting[$];
    mte_request_t issued[$];
    logic [63:0] result_data[int];
    bit result_error[int];
    bit result_lost[int];
    int next_id = 1;
    int stall_percent = 0;
    longint cycle = 0;
    longint reset_start = 0;
    bit late_reported = 0;
    bit out_valid = 0;
    bit out_write = 0;
    logic [12:0] out_addr = 0;
    logic [63:0] out_wdata = 0;
    bit out_rsp_ready = 1;

    function new(int engine);
      this.engine = engine;
    endfunction

    function int post(bit write, logic [12:0] addr, logic [63:0] wdata);
      mte_request_t r;
      r.id = next_id++;
      r.write = write;
      r.addr = addr;
      r.wdata = wdata;
      r.taken = 0;
      r.stalled = 0;
      waiting.push_back(r);
      return r.id;
    endfunction

    function bit done(int id);
      return result_data.exists(id) || result_lost.exists(id);
    endfunction

    // lost is 1 when a reset dropped the request
    function void take(int id, output logic [63:0] data, output bit error, output bit lost);
      lost = result_lost.exists(id);
      data = lost ? 64'h0 : result_data[id];
      error = lost ? 1'b0 : result_error[id];
      if (result_data.exists(id)) begin
        result_data.delete(id);
        result_error.delete(id);
      end
      if (lost)
        result_lost.delete(id);
    endfunction

    function int pending();
      return waiting.size() + issued.size();
    endfunction

    // requests whose responses were not taken are lost at a reset
    function void flush();
      reset_start = cycle;
      foreach (issued[i])
        result_lost[issued[i].id] = 1;
      foreach (waiting[i])
        result_lost[waiting[i].id] = 1;
      issued.delete();
      waiting.delete();
      out_valid = 0;
    endfunction

    function void tick(bit rst_n, bit req_ready, bit rsp_valid, logic [63:0] rsp_rdata, bit rsp_error);
      mte_request_t r;
      cycle++;

      // reset levels
      if (!rst_n && cycle - reset_start >= 2) begin
        if (req_ready)
          fail($sformatf("core%0d req_ready high in reset", engine));
        if (rsp_valid)
          fail($sformatf("core%0d rsp_valid high in reset", engine));
      end

      // response
      if (rst_n && rsp_valid && out_rsp_ready) begin
        if (issued.size() == 0) begin
          fail($sformatf("core%0d response without request", engine));
        end else begin
          r = issued.pop_front();
          result_data[r.id] = rsp_rdata;
          result_error[r.id] = rsp_error;
          if ((r.write || rsp_error) && rsp_rdata != 0)
            fail($sformatf("core%0d rsp_rdata %h not 0 for a write or an error (addr %h)", engine, rsp_rdata, r.addr));
          if (!r.write && !rsp_error && r.addr < 13'h800 && !r.stalled && (cycle - r.taken < 4 || cycle - r.taken > 22))
            fail($sformatf("core%0d store read latency %0d cycles (addr %h)", engine, cycle - r.taken, r.addr));
        end
      end
      if (rst_n && issued.size() > 0 && cycle - issued[0].taken > 400 && !late_reported) begin
        fail($sformatf("core%0d no response to request at %h for 400 cycles", engine, issued[0].addr));
        late_reported = 1;
      end
      if (!out_rsp_ready)
        foreach (issued[i])
          issued[i].stalled = 1;

      // request
      if (out_valid && req_ready) begin
        r = waiting.pop_front();
        r.taken = cycle;
        r.stalled = !out_rsp_ready;
        issued.push_back(r);
        if (issued.size() > 4)
          fail($sformatf("core%0d took a fifth request", engine));
      end
      out_valid = waiting.size() > 0;
      out_write = out_valid ? waiting[0].write : 1'b0;
      out_addr = out_valid ? waiting[0].addr : 13'h0;
      out_wdata = out_valid ? waiting[0].wdata : 64'h0;
      out_rsp_ready = (stall_percent == 0) ? 1'b1 : (($urandom % 100) >= stall_percent);
    endfunction
  endclass
endpackage

module mte_core_agent #(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [12:0] req_addr,
  output logic [63:0] req_wdata,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_rdata,
  input  logic        rsp_error
);
  import mte_core_pkg::*;

  mte_core_port port = new(ENGINE);

  initial begin
    req_valid = 0;
    req_write = 0;
    req_addr = '0;
    req_wdata = '0;
    rsp_ready = 1;
  end

  always @(negedge rst_n) begin
    port.flush();
    req_valid <= 0;
  end

  always @(posedge clk) begin
    port.tick(rst_n, req_ready, rsp_valid, rsp_rdata, rsp_error);
    req_valid <= port.out_valid;
    req_write <= port.out_write;
    req_addr <= port.out_addr;
    req_wdata <= port.out_wdata;
    rsp_ready <= port.out_rsp_ready;
  end
endmodule
