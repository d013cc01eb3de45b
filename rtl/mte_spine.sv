module mte_spine (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [4:0]           quad_id,
  input  logic                 quad_enable,
  input  logic [3:0]           engine_tx_valid,
  input  logic [3:0]           engine_tx_vc,
  input  logic [3:0]           engine_tx_last,
  input  logic [3:0][127:0]    engine_tx_flit,
  output logic [3:0][1:0]      engine_tx_credit,
  output logic [3:0]           engine_rx_valid,
  output logic [3:0]           engine_rx_vc,
  output logic [3:0]           engine_rx_last,
  output logic [3:0]           engine_rx_abort,
  output logic [3:0][127:0]    engine_rx_flit,
  input  logic [3:0][1:0]      engine_rx_credit,
  output logic                 mesh_tx_valid,
  output logic                 mesh_tx_vc,
  output logic                 mesh_tx_last,
  output logic [127:0]         mesh_tx_flit,
  input  logic [1:0]           mesh_tx_credit,
  input  logic                 mesh_rx_valid,
  input  logic                 mesh_rx_vc,
  input  logic                 mesh_rx_last,
  input  logic [127:0]         mesh_rx_flit,
  output logic [1:0]           mesh_rx_credit,
  output logic                 mesh_up,
  input  logic                 mesh_peer_up,
  output logic                 peer_up,
  output logic [3:0]           mesh_drop_events,
  output logic [3:0]           mesh_abort_events
);

  localparam int MESH = 4;
  localparam int MESH_CREDIT_BITS = 5;

  logic link_active;
  logic link_next;
  logic enable_late;
  logic link_active_previous;
  logic link_rise;
  logic link_loss;
  logic [1:0] mesh_credit;

  logic [4:0][1:0][4:0] header_request;
  logic [4:0][1:0][4:0] body_request;
  logic [4:0][1:0] head_last;
  logic [4:0][1:0][127:0] head_flit;
  logic [4:0][1:0] input_grant;
  logic [1:0][3:0] mesh_header_request;
  logic [1:0][3:0] mesh_body_request;

  logic [4:0][1:0][4:0] output_header_request;
  logic [4:0][1:0][4:0] output_body_request;
  logic [1:0][4:0] output_head_last;
  logic [1:0][4:0][127:0] output_head_flit;
  logic [4:0][1:0][4:0] output_grant;
  logic [4:0][1:0][4:0] grant_by_input;
  logic [4:0][1:0] packet_cut;
  /* verilator lint_off UNUSEDSIGNAL */
  logic mesh_tx_abort;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] cut_flags;
  logic [3:0] cut_total;
  logic [3:0][1:0] engine_drop;
  logic [7:0] drop_flags;
  logic [3:0] engine_drop_total;
  logic [1:0] mesh_input_drop_events;

  // mesh link state
  // the enable bit is taken into the spine a cycle before mesh_up, so that the link's next state, which the
  // mesh output and credit registers load, comes from flops at the mesh end and not from the register port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_late <= 1'b0;
      mesh_up <= 1'b0;
      peer_up <= 1'b0;
      link_active_previous <= 1'b0;
      mesh_credit <= '0;
    end else begin
      enable_late <= quad_enable;
      mesh_up <= enable_late;
      peer_up <= mesh_peer_up;
      link_active_previous <= link_active;
      mesh_credit <= mesh_tx_credit;
    end
  end

  assign link_active = mesh_up && peer_up;
  assign link_next = enable_late && peer_up;
  assign link_rise = link_active && !link_active_previous;
  assign link_loss = !link_active && link_active_previous;

  // inputs
  for (genvar engine = 0; engine < 4; engine++) begin : g_input
    mte_spine_input u_input (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .quad_id(quad_id),
      .link_loss(link_loss),
      .link_active(link_active),
      .rx_valid(engine_tx_valid[engine]),
      .rx_vc(engine_tx_vc[engine]),
      .rx_last(engine_tx_last[engine]),
      .rx_flit(engine_tx_flit[engine]),
      .rx_credit(engine_tx_credit[engine]),
      .grant(input_grant[engine]),
      .header_request(header_request[engine]),
      .body_request(body_request[engine]),
      .head_last(head_last[engine]),
      .head_flit(head_flit[engine]),
      .mesh_drop(engine_drop[engine])
    );
  end

  mte_spine_mesh_input u_mesh_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quad_id(quad_id),
    .link_active(link_active),
    .link_next(link_next),
    .link_rise(link_rise),
    .rx_valid(mesh_rx_valid),
    .rx_vc(mesh_rx_vc),
    .rx_last(mesh_rx_last),
    .rx_flit(mesh_rx_flit),
    .rx_credit(mesh_rx_credit),
    .grant(input_grant[MESH]),
    .header_request(mesh_header_request),
    .body_request(mesh_body_request),
    .head_last(head_last[MESH]),
    .head_flit(head_flit[MESH]),
    .drop_events(mesh_input_drop_events)
  );

  assign header_request[MESH] = {1'b0, mesh_header_request[1], 1'b0, mesh_header_request[0]};
  assign body_request[MESH] = {1'b0, mesh_body_request[1], 1'b0, mesh_body_request[0]};

  // crossbar wiring
  for (genvar source = 0; source < 5; source++) begin : g_source
    for (genvar vc = 0; vc < 2; vc++) begin : g_vc
      assign output_head_last[vc][source] = head_last[source][vc];
      assign output_head_flit[vc][source] = head_flit[source][vc];
      for (genvar target = 0; target < 5; target++) begin : g_target
        assign output_header_request[target][vc][source] = header_request[source][vc][target];
        assign output_body_request[target][vc][source] = body_request[source][vc][target];
        assign grant_by_input[source][vc][target] = output_grant[target][vc][source];
      end
      assign input_grant[source][vc] = grant_by_input[source][vc] != '0;
    end
  end

  // outputs
  for (genvar engine = 0; engine < 4; engine++) begin : g_output
    mte_spine_output #(
      .CREDIT_BITS(3),
      .CREDIT_RESET(mte_pkg::LINK_DEPTH)
    ) u_output (
      .clk(clk),
      .rst_n(rst_n),
      .send_enable(1'b1),
      .credit_clear(1'b0),
      .release_all(1'b0),
      .cut(link_loss),
      .header_request(output_header_request[engine]),
      .body_request(output_body_request[engine]),
      .head_last(output_head_last),
      .head_flit(output_head_flit),
      .credit_return(engine_rx_credit[engine]),
      .grant(output_grant[engine]),
      .packet_cut(packet_cut[engine]),
      .tx_valid(engine_rx_valid[engine]),
      .tx_vc(engine_rx_vc[engine]),
      .tx_last(engine_rx_last[engine]),
      .tx_abort(engine_rx_abort[engine]),
      .tx_flit(engine_rx_flit[engine])
    );
  end

  // the router's depth arrives as credits after link-up, so the counters start at zero. the output
  // register is loaded with the link's next state, so that no flit leaves once mesh_up is 0
  mte_spine_output #(
    .CREDIT_BITS(MESH_CREDIT_BITS),
    .CREDIT_RESET(0)
  ) u_mesh_output (
    .clk(clk),
    .rst_n(rst_n),
    .send_enable(link_next),
    .credit_clear(!link_active),
    .release_all(link_loss),
    .cut(1'b0),
    .header_request(output_header_request[MESH]),
    .body_request(output_body_request[MESH]),
    .head_last(output_head_last),
    .head_flit(output_head_flit),
    .credit_return(mesh_credit),
    .grant(output_grant[MESH]),
    .packet_cut(packet_cut[MESH]),
    .tx_valid(mesh_tx_valid),
    .tx_vc(mesh_tx_vc),
    .tx_last(mesh_tx_last),
    .tx_abort(mesh_tx_abort),
    .tx_flit(mesh_tx_flit)
  );

  // packets cut by a link loss, and engine packets for the mesh dropped while the link is inactive
  // the flags are registered before they are counted, so that the counters at the south end pull
  // neither the outputs' allocation state nor the inputs' routes towards them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_flags <= '0;
      drop_flags <= '0;
    end else begin
      cut_flags <= packet_cut;
      drop_flags <= engine_drop;
    end
  end

  always_comb begin
    cut_total = '0;
    for (int index = 0; index < 10; index++) begin
      cut_total = cut_total + 4'(cut_flags[index]);
    end
  end

  always_comb begin
    engine_drop_total = '0;
    for (int index = 0; index < 8; index++) begin
      engine_drop_total = engine_drop_total + 4'(drop_flags[index]);
    end
  end

  assign mesh_abort_events = cut_total;
  assign mesh_drop_events = engine_drop_total + 4'(mesh_input_drop_events);

endmodule
