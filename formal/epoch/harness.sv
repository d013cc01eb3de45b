module epoch_harness #(
  parameter int LEAVES = 4
) (
  input logic              clk,
  input logic              rst_n,
  input logic [LEAVES-1:0] reset_leaf
);

  logic [3:0] epoch;

  mte_cfg u_cfg (
    .clk   (clk),
    .rst_n (rst_n),
    .epoch (epoch)
  );

  // previous step of the global clock
  logic              started = 1'b0;
  logic              clk_before;
  logic              rst_n_before;
  logic [LEAVES-1:0] leaf_before;
  logic [3:0]        epoch_before;

  logic clk_edge;
  logic root_fall;
  logic root_rise;
  logic released_all;
  logic changed;

  assign clk_edge = started && clk && !clk_before;
  assign root_fall = started && !rst_n && rst_n_before;
  assign root_rise = started && rst_n && !rst_n_before;
  assign released_all = rst_n && &reset_leaf;
  assign changed = started && epoch != epoch_before;

  // settling of releases
  logic       owed = 1'b0;
  logic [1:0] released_edges = 2'd0;
  logic [1:0] changes = 2'd0;
  logic       skewed_edge = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    rst_n_before <= rst_n;
    leaf_before <= reset_leaf;
    epoch_before <= epoch;

    owed <= (owed || root_rise) && !changed;
    if (!released_all) begin
      released_edges <= 2'd0;
    end else if (clk_edge && released_edges != 2'd2) begin
      released_edges <= released_edges + 2'd1;
    end

    if (changed && changes != 2'd2) begin
      changes <= changes + 2'd1;
    end
    if (clk_edge && !rst_n && &reset_leaf && changes == 2'd1 && !owed) begin
      skewed_edge <= 1'b1;
    end
  end

  // reset tree
  // Every leaf follows the root with a delay of its own, and the root changes again only after every leaf has
  // followed. A clk edge can fall inside the skew of an assertion but never inside a release, whose recovery
  // and removal are timed.
  always @* begin
    if (!started) begin
      assume (!rst_n && reset_leaf == '0);
    end else begin
      assume ((leaf_before & ~reset_leaf) == '0 || !rst_n);
      assume ((~leaf_before & reset_leaf) == '0 || rst_n);
      assume (!root_fall || leaf_before == '1);
      assume (!root_rise || leaf_before == '0);
      assume (!clk_edge || !rst_n || released_all);
      assume (!clk_edge || (~leaf_before & reset_leaf) == '0);
    end
  end

  // The epoch may change only to settle a release of rst_n that no change has settled yet, and the change is
  // due by the second clk edge at which every reset is released.
  always @* begin
    step_owed: assert (!changed || owed);
    step_due: assert (!(released_edges == 2'd2 && owed));
    settled_twice: cover (changes == 2'd2 && skewed_edge);
  end

endmodule
