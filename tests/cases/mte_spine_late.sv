module mte_spine_late (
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

  logic [3:0] late_valid;
  logic [3:0] late_vc;
  logic [3:0] late_last;
  logic [3:0] late_abort;
  logic [3:0][127:0] late_flit;
  logic [3:0] early_valid;
  logic [3:0] early_vc;
  logic [3:0] early_last;
  logic [3:0] early_abort;
  logic [3:0][127:0] early_flit;

  mte_spine u_spine (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quad_id(quad_id),
    .quad_enable(quad_enable),
    .engine_tx_valid(engine_tx_valid),
    .engine_tx_vc(engine_tx_vc),
    .engine_tx_last(engine_tx_last),
    .engine_tx_flit(engine_tx_flit),
    .engine_tx_credit(engine_tx_credit),
    .engine_rx_valid(early_valid),
    .engine_rx_vc(early_vc),
    .engine_rx_last(early_last),
    .engine_rx_abort(early_abort),
    .engine_rx_flit(early_flit),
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

  // two more registers on the way to the engines make five cycles, one over the limit
  always_ff @(posedge clk) begin
    late_valid <= early_valid;
    late_vc <= early_vc;
    late_last <= early_last;
    late_abort <= early_abort;
    late_flit <= early_flit;
    engine_rx_valid <= late_valid;
    engine_rx_vc <= late_vc;
    engine_rx_last <= late_last;
    engine_rx_abort <= late_abort;
    engine_rx_flit <= late_flit;
  end

endmodule
