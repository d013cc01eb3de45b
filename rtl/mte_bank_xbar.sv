module mte_bank_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_req,
  input  logic [9:0]   in_addr,
  input  logic [127:0] in_wdata,
  output logic         in_grant,

  input  logic         send_req,
  input  logic [9:0]   send_addr,
  output logic         send_grant,
  output logic         send_rvalid,
  output logic [127:0] send_rdata,

  input  logic         resp_req,
  input  logic [9:0]   resp_addr,
  output logic         resp_grant,
  output logic         resp_rvalid,
  output logic [127:0] resp_rdata,

  input  logic         core_req,
  input  logic         core_write,
  input  logic [10:0]  core_addr,
  input  logic [63:0]  core_wdata,
  output logic         core_grant,
  output logic         core_rvalid,
  output logic [63:0]  core_rdata,

  output logic [7:0]   bank_ce,
  output logic [7:0]   bank_we,
  output logic [63:0]  bank_addr,
  output logic [511:0] bank_wdata,
  input  logic [511:0] bank_rdata
);

  localparam int PAIRS = 4;
  localparam int CORE_PATIENCE = 16;

  logic [4:0]       core_wait;
  logic             core_urgent;
  logic [PAIRS-1:0] prefer_resp;
  logic [PAIRS-1:0] grant_in;
  logic [PAIRS-1:0] grant_send;
  logic [PAIRS-1:0] grant_resp;
  logic [PAIRS-1:0] grant_core;

  assign core_urgent = core_wait == 5'(CORE_PATIENCE);

  // arbitration per bank pair
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic in_hit;
      logic send_hit;
      logic resp_hit;
      logic core_hit;
      logic streams_free;
      in_hit = in_req && in_addr[1:0] == 2'(pair);
      send_hit = send_req && send_addr[1:0] == 2'(pair);
      resp_hit = resp_req && resp_addr[1:0] == 2'(pair);
      core_hit = core_req && core_addr[2:1] == 2'(pair);
      // the inbound stream never waits, so that its grant is not a late signal for the receive unit; it
      // moves to the next pair every cycle, so it cannot hold off an aged core request for long
      streams_free = !in_hit && !(core_hit && core_urgent);
      grant_in[pair] = in_hit;
      grant_send[pair] = streams_free && send_hit && !(resp_hit && prefer_resp[pair]);
      grant_resp[pair] = streams_free && resp_hit && !(send_hit && !prefer_resp[pair]);
      grant_core[pair] = core_hit && !in_hit && (core_urgent || (!send_hit && !resp_hit));
    end
  end

  assign in_grant = |grant_in;
  assign send_grant = |grant_send;
  assign resp_grant = |grant_resp;
  assign core_grant = |grant_core;

  // core age and stream turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_wait <= '0;
      prefer_resp <= '0;
    end else begin
      if (core_req && !core_grant) begin
        core_wait <= core_wait + 5'd1;
      end else begin
        core_wait <= '0;
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (grant_send[pair]) begin
          prefer_resp[pair] <= 1'b1;
        end else if (grant_resp[pair]) begin
          prefer_resp[pair] <= 1'b0;
        end
      end
    end
  end

  // lane registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        logic stream;
        stream = grant_in[pair] || grant_send[pair] || grant_resp[pair];
        bank_ce[2*pair] <= stream || (grant_core[pair] && !core_addr[0]);
        bank_ce[2*pair+1] <= stream || (grant_core[pair] && core_addr[0]);
        bank_we[2*pair] <= grant_in[pair] || (grant_core[pair] && core_write && !core_addr[0]);
        bank_we[2*pair+1] <= grant_in[pair] || (grant_core[pair] && core_write && core_addr[0]);
      end
    end
  end

  logic [7:0] lane_addr [PAIRS];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (grant_in[pair]) begin
        lane_addr[pair] <= in_addr[9:2];
      end else if (grant_send[pair]) begin
        lane_addr[pair] <= send_addr[9:2];
      end else if (grant_resp[pair]) begin
        lane_addr[pair] <= resp_addr[9:2];
      end else begin
        lane_addr[pair] <= core_addr[10:3];
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      bank_addr[16*pair +: 8] = lane_addr[pair];
      bank_addr[16*pair+8 +: 8] = lane_addr[pair];
    end
  end

  // one data lane for inbound and one for the core, as each writes at most one pair per cycle
  logic         inbound_clk;
  logic         core_write_clk;
  logic [127:0] inbound_lane;
  logic [63:0]  core_lane;
  logic [PAIRS-1:0] lane_from_core;

  mte_clock_gate u_inbound_gate (
    .clk(clk),
    .enable(in_grant),
    .scan_en(scan_en),
    .gated_clk(inbound_clk)
  );

  mte_clock_gate u_core_write_gate (
    .clk(clk),
    .enable(core_grant && core_write),
    .scan_en(scan_en),
    .gated_clk(core_write_clk)
  );

  always_ff @(posedge inbound_clk) begin
    inbound_lane <= in_wdata;
  end

  always_ff @(posedge core_write_clk) begin
    core_lane <= core_wdata;
  end

  always_ff @(posedge clk) begin
    lane_from_core <= ~grant_in;
  end

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (lane_from_core[pair]) begin
        bank_wdata[128*pair +: 128] = {core_lane, core_lane};
      end else begin
        bank_wdata[128*pair +: 128] = inbound_lane;
      end
    end
  end

  // read return, three cycles after the grant
  logic       send_stage1;
  logic       send_stage2;
  logic [1:0] send_pair1;
  logic [1:0] send_pair2;
  logic       resp_stage1;
  logic       resp_stage2;
  logic [1:0] resp_pair1;
  logic [1:0] resp_pair2;
  logic       core_stage1;
  logic       core_stage2;
  logic [2:0] core_bank1;
  logic [2:0] core_bank2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_stage1 <= 1'b0;
      send_stage2 <= 1'b0;
      send_rvalid <= 1'b0;
      resp_stage1 <= 1'b0;
      resp_stage2 <= 1'b0;
      resp_rvalid <= 1'b0;
      core_stage1 <= 1'b0;
      core_stage2 <= 1'b0;
      core_rvalid <= 1'b0;
    end else begin
      send_stage1 <= send_grant;
      send_stage2 <= send_stage1;
      send_rvalid <= send_stage2;
      resp_stage1 <= resp_grant;
      resp_stage2 <= resp_stage1;
      resp_rvalid <= resp_stage2;
      core_stage1 <= core_grant && !core_write;
      core_stage2 <= core_stage1;
      core_rvalid <= core_stage2;
    end
  end

  always_ff @(posedge clk) begin
    send_pair1 <= send_addr[1:0];
    send_pair2 <= send_pair1;
    resp_pair1 <= resp_addr[1:0];
    resp_pair2 <= resp_pair1;
    core_bank1 <= core_addr[2:0];
    core_bank2 <= core_bank1;
  end

  logic send_data_clk;
  logic resp_data_clk;
  logic core_data_clk;

  mte_clock_gate u_send_data_gate (
    .clk(clk),
    .enable(send_stage2),
    .scan_en(scan_en),
    .gated_clk(send_data_clk)
  );

  mte_clock_gate u_resp_data_gate (
    .clk(clk),
    .enable(resp_stage2),
    .scan_en(scan_en),
    .gated_clk(resp_data_clk)
  );

  mte_clock_gate u_core_data_gate (
    .clk(clk),
    .enable(core_stage2),
    .scan_en(scan_en),
    .gated_clk(core_data_clk)
  );

  always_ff @(posedge send_data_clk) begin
    send_rdata <= bank_rdata[128*send_pair2 +: 128];
  end

  always_ff @(posedge resp_data_clk) begin
    resp_rdata <= bank_rdata[128*resp_pair2 +: 128];
  end

  always_ff @(posedge core_data_clk) begin
    core_rdata <= bank_rdata[64*core_bank2 +: 64];
  end

endmodule
