// Flip-flop chain that brings a signal from another clock domain into clk.

module qap_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,  // asynchronous to clk
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // No reset, so that each stage feeds only the next one
  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i - 1];
    end
  end

  assign q = stage[STAGES - 1];

endmodule
