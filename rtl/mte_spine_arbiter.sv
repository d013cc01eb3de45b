module mte_spine_arbiter #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // both priority encoders run in parallel to keep the allocation path short
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + WIDTH'(1));
  assign plain_grant = request & (~request + WIDTH'(1));
  assign grant = (masked_request != '0) ? masked_grant : plain_grant;

  // requesters above the last grant go first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance) begin
      priority_mask <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule
