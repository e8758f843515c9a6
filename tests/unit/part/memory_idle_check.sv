module memory_idle_check (
  input logic bench_clk,
  input logic memories_idle,
  input logic read_clk,
  input logic write_clk
);

  // IDLE CYCLES
  longint idle_cycles = 0;

  always @(posedge bench_clk) begin
    if (memories_idle === 1'b1) begin
      idle_cycles++;
    end
  end

  // PORT CLOCK EDGES
  // A gated port clock rises with the bench clock, after the bench has set the flag at a falling edge.
  always @(posedge read_clk) begin
    if (memories_idle === 1'b1) begin
      $error("memory idle %m: read clock edge at %0.3f ns without a command in progress", $realtime);
    end
  end

  always @(posedge write_clk) begin
    if (memories_idle === 1'b1) begin
      $error("memory idle %m: write clock edge at %0.3f ns without a command in progress", $realtime);
    end
  end

  // A port that saw no idle cycle fails, since its check did not run.
  final begin
    if (idle_cycles == 0) begin
      $error("memory idle %m: no idle cycle checked");
    end
  end

endmodule
