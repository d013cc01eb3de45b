module mte_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_en,
  output logic rst_out_n
);

  logic [STAGES:0] stages;

  assign stages[0] = 1'b1;

  for (genvar index = 0; index < STAGES; index++) begin : g_stage
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stages[index+1] <= 1'b0;
      end else begin
        stages[index+1] <= stages[index];
      end
    end
  end

  // held inactive in shift so that chain data passing the last stage never resets the domain
  assign rst_out_n = stages[STAGES] | scan_en;

endmodule
