module mte_spine_input (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [4:0]           quad_id,
  input  logic                 link_loss,
  input  logic                 link_active,
  input  logic                 rx_valid,
  input  logic                 rx_vc,
  input  logic                 rx_last,
  input  logic [127:0]         rx_flit,
  output logic [1:0]           rx_credit,
  input  logic [1:0]           grant,
  output logic [1:0][4:0]      header_request,
  output logic [1:0][4:0]      body_request,
  output logic [1:0]           head_last,
  output logic [1:0][127:0]    head_flit,
  output logic [1:0]           mesh_drop
);

  import mte_pkg::*;

  localparam int MESH = 4;
  localparam int QUAD_HI = H_TARGET_HI;
  localparam int QUAD_LO = H_TARGET_LO + 2;
  localparam int ENGINE_HI = H_TARGET_LO + 1;
  localparam int ENGINE_LO = H_TARGET_LO;

  logic link_valid;
  logic link_vc;
  logic link_last;
  logic [127:0] link_flit;
  logic [4:0] link_route;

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

  // route on arrival, kept with the flit in the buffer
  // the route is taken with the flit, so that quad_id from the register port stays off the
  // allocation path through the head bypass
  always_ff @(posedge clk) begin
    link_flit <= rx_flit;
    if (rx_flit[QUAD_HI:QUAD_LO] == quad_id) begin
      link_route <= 5'b00001 << rx_flit[ENGINE_HI:ENGINE_LO];
    end else begin
      link_route <= 5'b10000;
    end
  end

  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    logic head_valid;
    logic [4:0] route;
    logic pop;
    logic in_packet;
    logic discard;
    logic [4:0] held_route;
    logic credit;

    // buffer
    mte_spine_buffer #(
      .DEPTH(LINK_DEPTH),
      .ROUTE_BITS(5)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .flush(1'b0),
      .write(link_valid && link_vc == 1'(vc)),
      .write_last(link_last),
      .write_route(link_route),
      .write_flit(link_flit),
      .pop(pop),
      .head_valid(head_valid),
      .head_last(head_last[vc]),
      .head_route(route),
      .head_flit(head_flit[vc])
    );

    // requests
    // a packet for the mesh at the head while the link is inactive is drained and dropped, so
    // that it holds back neither the packets behind it nor their lifetime. the link state gates
    // the mesh request alone, since it comes from the far end of the spine and the engine
    // requests lie on the allocation path
    logic drop_header;

    assign drop_header = head_valid && !in_packet && route[MESH] && !link_active;
    assign header_request[vc] = (head_valid && !in_packet) ? route & {link_active, 4'b1111} : '0;
    assign body_request[vc] = (head_valid && in_packet && !discard) ? held_route : '0;
    assign pop = grant[vc] || (head_valid && discard) || drop_header;
    assign mesh_drop[vc] = drop_header;

    // packet state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_packet <= 1'b0;
        discard <= 1'b0;
        held_route <= '0;
      end else begin
        if (pop) begin
          in_packet <= !head_last[vc];
        end

        // the route follows the head until its header leaves
        if (!in_packet) begin
          held_route <= route;
        end

        // the rest of a packet that the mesh link lost, or that came while it was inactive, is
        // drained and dropped
        if (pop && head_last[vc]) begin
          discard <= 1'b0;
        end else if ((link_loss && in_packet && held_route[MESH]) || drop_header) begin
          discard <= 1'b1;
        end
      end
    end

    // credit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit <= 1'b0;
      end else begin
        credit <= pop;
      end
    end

    assign rx_credit[vc] = credit;
  end

endmodule
