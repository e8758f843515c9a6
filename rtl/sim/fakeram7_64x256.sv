// Simulation model of the 64 x 256 single-port SRAM macro.

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // A write cycle also reads the old word. The output holds while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // The clock has an edge only in a cycle that reads or writes, so an edge with ce_in low is a
  // gate left open. The check starts at the first access, after which reset has acted.
  logic access_seen;

  initial access_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      access_seen <= 1'b1;
    end
    if (access_seen) begin
      assert (ce_in)
        else $error("fakeram7_64x256: clk edge with ce_in low");
    end
  end

endmodule
