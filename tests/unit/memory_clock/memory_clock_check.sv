// Check that a memory port's clock has an edge exactly in the cycles that enable the port.

module memory_clock_check (
  input logic bench_clk,
  input logic bench_rst_n,
  input logic port_clk,
  input logic port_enable
);

  // RESET
  // The check starts at the first edge after the bench has held rst_n low at
  // an edge. Before that the gate's latch and the enables hold a random start.
  bit reset_seen = 1'b0;
  bit checking = 1'b0;

  always @(posedge bench_clk) begin
    if (bench_rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      checking <= 1'b1;
    end
  end

  // PORT CLOCK EDGES
  longint port_edges = 0;

  always @(posedge port_clk) begin
    port_edges <= port_edges + 1;
  end

  // ENABLE AT THE EDGE
  logic enabled;

  always @(posedge bench_clk) begin
    enabled <= port_enable;
  end

  // CHECK AT THE FALLING EDGE
  // Each falling edge of the bench clock closes a cycle with one rising edge,
  // and the port clock must have risen once in it if the port was enabled.
  longint counted_edges = 0;
  longint cycles = 0;
  longint enabled_cycles = 0;
  int misses = 0;
  longint edges;

  always @(negedge bench_clk) begin
    edges = port_edges - counted_edges;
    counted_edges = port_edges;
    if (checking) begin
      cycles++;
      if (enabled === 1'b1) begin
        enabled_cycles++;
      end
      if (enabled !== 1'b0 && enabled !== 1'b1) begin
        misses++;
        $error("memory clock %m: enable unknown in the cycle before %0.3f ns", $realtime);
      end
      else if (edges != longint'(enabled)) begin
        misses++;
        $error("memory clock %m: the cycle before %0.3f ns has the enable at %b and a port clock edge count of %0d",
               $realtime, enabled, edges);
      end
    end
  end

  // SUMMARY
  // A port that was never checked fails, since its check did not run.
  final begin
    $display("memory clock %m: %0d cycles checked, %0d enabled, %0d misses", cycles, enabled_cycles, misses);
    if (cycles == 0) begin
      $error("memory clock %m: no cycle checked");
    end
  end

endmodule
