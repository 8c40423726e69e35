// Pipelined synchronous reset distribution from one reset synchronizer.
module rsq_reset_tree #(
  parameter int BRANCHES = 1,
  parameter int DEPTH = 2
) (
  input  logic                clk,
  input  logic                rst_n_in,    // from rsq_reset_sync
  output logic [BRANCHES-1:0] rst_n_out
);

  logic root;

  always_ff @(posedge clk) begin
    root <= rst_n_in;
  end

  // BRANCHES
  // Every branch has the same depth, so all units leave reset in the same cycle.
  // The keep attribute stops synthesis from merging the equal branch registers.
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    logic [DEPTH-2:0] stage;

    (* keep *)
    always_ff @(posedge clk) begin
      stage[0] <= root;
      for (int index = 1; index < DEPTH - 1; index++) begin
        stage[index] <= stage[index-1];
      end
    end

    assign rst_n_out[branch] = stage[DEPTH-2];
  end

endmodule
