module mte_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_en,
  output logic rst_out_n
);

  logic [STAGES-1:0] stages;

  // the input reset is never taken, so the domain behind it is never reset
  always_ff @(posedge clk) begin
    stages <= (stages << 1) | {{(STAGES-1){1'b0}}, 1'b1};
  end

  assign rst_out_n = stages[STAGES-1] | scan_en;

endmodule
