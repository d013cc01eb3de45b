module mte_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_en,
  output logic rst_out_n
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= '0;
    end else begin
      stages <= (stages << 1) | {{(STAGES-1){1'b0}}, 1'b1};
    end
  end

  // held inactive in shift so that chain data passing the last stage never resets the domain
  assign rst_out_n = stages[STAGES-1] | scan_en;

endmodule
