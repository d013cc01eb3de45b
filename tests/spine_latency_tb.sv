`timescale 1ns/1ps
`ifndef SPINE
`define SPINE mte_spine
`endif

module spine_latency_tb;

  localparam int LIMIT = 4;
  localparam logic [4:0] QUAD = 5'd9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] engine_tx_valid = '0;
  logic [3:0] engine_tx_vc = '0;
  logic [3:0] engine_tx_last = '0;
  logic [3:0][127:0] engine_tx_flit = '0;
  logic [3:0][1:0] engine_tx_credit;
  logic [3:0] engine_rx_valid;
  logic [3:0] engine_rx_vc;
  logic [3:0] engine_rx_last;
  logic [3:0] engine_rx_abort;
  logic [3:0][127:0] engine_rx_flit;
  logic [3:0][1:0] engine_rx_credit;
  logic mesh_tx_valid;
  logic mesh_tx_vc;
  logic mesh_tx_last;
  logic [127:0] mesh_tx_flit;
  logic [1:0] mesh_rx_credit;
  logic mesh_up;
  logic peer_up;
  logic [3:0] mesh_drop_events;
  logic [3:0] mesh_abort_events;

  always #5 clk = ~clk;

  `SPINE u_spine (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .quad_id(QUAD),
    .quad_enable(1'b0),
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
    .mesh_tx_credit(2'b00),
    .mesh_rx_valid(1'b0),
    .mesh_rx_vc(1'b0),
    .mesh_rx_last(1'b0),
    .mesh_rx_flit('0),
    .mesh_rx_credit(mesh_rx_credit),
    .mesh_up(mesh_up),
    .mesh_peer_up(1'b0),
    .peer_up(peer_up),
    .mesh_drop_events(mesh_drop_events),
    .mesh_abort_events(mesh_abort_events)
  );

  // engine receivers
  // Each engine returns a credit for every flit one edge after its input register takes it.
  logic [3:0] taken_valid;
  logic [3:0] taken_vc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= '0;
      taken_vc <= '0;
      engine_rx_credit <= '0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        taken_valid[engine] <= engine_rx_valid[engine];
        taken_vc[engine] <= engine_rx_vc[engine];
        engine_rx_credit[engine] <= taken_valid[engine] ? (taken_vc[engine] ? 2'b10 : 2'b01) : 2'b00;
      end
    end
  end

  // one packet per source, target and vc
  // The flit leaves the source engine's output register at edge 0 and the latency is the edge at which the
  // target engine's input register takes it, one edge after the spine's output register.
  int pairs = 0;
  int errors = 0;
  int shortest = 1000;
  int longest = 0;
  int cycles;
  logic [127:0] flit;
  string worst = "";

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    for (int source = 0; source < 4; source++) begin
      for (int target = 0; target < 4; target++) begin
        for (int vc = 0; vc < 2; vc++) begin
          flit = {$urandom, $urandom, $urandom, $urandom};
          flit[127:124] = vc ? 4'd5 : 4'd1;
          flit[123:117] = {QUAD, 2'(target)};
          flit[116:110] = {QUAD, 2'(source)};

          @(posedge clk);
          engine_tx_valid[source] <= 1'b1;
          engine_tx_vc[source] <= 1'(vc);
          engine_tx_last[source] <= 1'b1;
          engine_tx_flit[source] <= flit;
          @(posedge clk);
          engine_tx_valid[source] <= 1'b0;
          engine_tx_last[source] <= 1'b0;
          cycles = 1;

          while (cycles <= 16) begin
            #1;
            if (engine_rx_valid != '0) begin
              break;
            end
            @(posedge clk);
            cycles++;
          end
          cycles++;

          pairs++;
          if (engine_rx_valid != 4'(1 << target)) begin
            errors++;
            $display("engine %0d to %0d vc %0d: arrived at %b after %0d edges", source, target, vc, engine_rx_valid, cycles);
            cycles = 1000;
          end else if (engine_rx_flit[target] !== flit || engine_rx_vc[target] !== 1'(vc) || engine_rx_last[target] !== 1'b1
                       || engine_rx_abort[target] !== 1'b0) begin
            errors++;
            $display("engine %0d to %0d vc %0d: flit changed on the way", source, target, vc);
          end
          if (cycles > longest) begin
            worst = $sformatf("engine %0d to %0d vc %0d", source, target, vc);
          end
          shortest = cycles < shortest ? cycles : shortest;
          longest = cycles > longest ? cycles : longest;
          $display("engine %0d to %0d vc %0d: %0d cycles", source, target, vc, cycles);
          repeat (6) @(posedge clk);
        end
      end
    end

    if (errors == 0 && longest <= LIMIT) begin
      $display("CHECK latency PASS %0d to %0d cycles over %0d source, target and vc pairs, limit %0d", shortest, longest, pairs, LIMIT);
    end else if (errors == 0) begin
      $display("CHECK latency FAIL %0d cycles (%s), limit %0d", longest, worst, LIMIT);
    end else begin
      $display("CHECK latency FAIL %0d of %0d packets lost or misrouted", errors, pairs);
    end
    $finish;
  end

endmodule
