module mte_spine_mesh_input (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [4:0]           quad_id,
  input  logic                 link_active,
  input  logic                 link_next,
  input  logic                 link_rise,
  input  logic                 rx_valid,
  input  logic                 rx_vc,
  input  logic                 rx_last,
  input  logic [127:0]         rx_flit,
  output logic [1:0]           rx_credit,
  input  logic [1:0]           grant,
  output logic [1:0][3:0]      header_request,
  output logic [1:0][3:0]      body_request,
  output logic [1:0]           head_last,
  output logic [1:0][127:0]    head_flit,
  output logic [1:0]           drop_events
);

  import mte_pkg::*;

  localparam int QUAD_HI = H_TARGET_HI;
  localparam int QUAD_LO = H_TARGET_LO + 2;
  localparam int ENGINE_HI = H_TARGET_LO + 1;
  localparam int ENGINE_LO = H_TARGET_LO;

  logic link_valid;
  logic link_vc;
  logic link_last;
  logic [127:0] link_flit;
  logic [4:0] link_quad_id;
  logic [4:0] link_route;
  logic [1:0] arrival_in_packet;
  logic ignored_header;
  logic [1:0] foreign_header;

  // link register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_vc <= 1'b0;
      link_last <= 1'b0;
    end else begin
      link_valid <= rx_valid;
      link_vc <= rx_vc;
      link_last <= rx_last;
    end
  end

  always_ff @(posedge clk) begin
    link_flit <= rx_flit;
  end

  // own quad ID beside the link register
  // the mesh port's inputs go straight into the link register, so the own-quad compare comes after it,
  // against a copy of quad_id taken at the same edge as the flit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_quad_id <= '0;
    end else begin
      link_quad_id <= quad_id;
    end
  end

  // route, kept with the flit in the buffer (bit 4 marks the own quad)
  assign link_route[4] = link_flit[QUAD_HI:QUAD_LO] == link_quad_id;
  assign link_route[3:0] = 4'b0001 << link_flit[ENGINE_HI:ENGINE_LO];

  assign ignored_header = link_valid && !link_active && !arrival_in_packet[link_vc];

  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    logic arrival;
    logic head_valid;
    logic head_ready;
    logic [4:0] head_route;
    logic local_target;
    logic [3:0] route;
    logic pop;
    logic in_packet;
    logic discard;
    logic [3:0] held_route;
    logic [3:0] owed;
    logic [3:0] owed_now;
    logic credit_next;
    logic credit;

    // framing on arrival, for headers that come while the link is down
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arrival <= 1'b0;
      end else if (link_rise) begin
        arrival <= 1'b0;
      end else if (link_valid && link_vc == 1'(vc)) begin
        arrival <= !link_last;
      end
    end

    assign arrival_in_packet[vc] = arrival;

    // buffer, emptied while the link is down
    mte_spine_buffer #(
      .DEPTH(MESH_DEPTH),
      .ROUTE_BITS(5)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .flush(!link_active),
      .write(link_valid && link_vc == 1'(vc) && link_active),
      .write_last(link_last),
      .write_route(link_route),
      .write_flit(link_flit),
      .pop(pop),
      .head_valid(head_valid),
      .head_last(head_last[vc]),
      .head_route(head_route),
      .head_flit(head_flit[vc])
    );

    // route and requests, never back to the mesh
    assign head_ready = head_valid && link_active;
    assign local_target = head_route[4];
    assign route = head_route[3:0];
    assign foreign_header[vc] = head_ready && !in_packet && !local_target;
    assign header_request[vc] = (head_ready && !in_packet && local_target) ? route : '0;
    assign body_request[vc] = (head_ready && in_packet && !discard) ? held_route : '0;
    assign pop = grant[vc] || foreign_header[vc] || (head_ready && in_packet && discard);

    // packet state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_packet <= 1'b0;
        discard <= 1'b0;
        held_route <= '0;
      end else begin
        if (!link_active) begin
          in_packet <= 1'b0;
        end else if (pop) begin
          in_packet <= !head_last[vc];
        end

        // route and discard follow the head until its header leaves
        if (!in_packet) begin
          held_route <= route;
          discard <= !local_target;
        end
      end
    end

    // credits, with the announcement of the buffer depth after link-up
    // the credit register is loaded with the link's next state, so that no pulse leaves once
    // mesh_up is 0
    assign owed_now = link_rise ? 4'(MESH_DEPTH) : owed;
    assign credit_next = link_next && (owed_now != '0 || pop);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owed <= '0;
        credit <= 1'b0;
      end else begin
        credit <= credit_next;
        if (!link_active || owed_now == '0) begin
          owed <= '0;
        end else if (pop) begin
          owed <= owed_now;
        end else begin
          owed <= owed_now - 4'd1;
        end
      end
    end

    assign rx_credit[vc] = credit;
  end

  // dropped headers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_events <= '0;
    end else begin
      drop_events <= 2'(ignored_header) + 2'(foreign_header[0]) + 2'(foreign_header[1]);
    end
  end

endmodule
