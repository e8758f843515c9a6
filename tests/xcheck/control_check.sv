// Counts the clock edges after reset at which a control output is unknown.
module control_check #(
  parameter int COUNT = 2
) (
  input logic             clk,
  input logic             ring_clk,
  input logic             released,
  input logic [COUNT-1:0] control
);

  int unsigned unknown [COUNT];
  int unsigned unknown_in_reset [COUNT];
  realtime     first_unknown [COUNT];
  int unsigned samples;

  initial begin
    samples = 0;
    for (int index = 0; index < COUNT; index++) begin
      unknown[index] = 0;
      unknown_in_reset[index] = 0;
    end
  end

  // Sampled on the falling edges of both clocks, between the design's updates.
  always @(negedge clk or negedge ring_clk) begin
    for (int index = 0; index < COUNT; index++) begin
      if (!released && $isunknown(control[index])) begin
        unknown_in_reset[index]++;
      end
    end
    if (released) begin
      samples++;
      for (int index = 0; index < COUNT; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  end

  function automatic int report(input int index, input string name);
    $display("xcheck: %s unknown at %0d samples before the release", name, unknown_in_reset[index]);
    if (unknown[index] == 0) begin
      $display("xcheck: %s known at all %0d samples", name, samples);
      return 0;
    end
    $display("xcheck: %s unknown at %0d of %0d samples, first at %0.1f ns", name, unknown[index], samples,
      first_unknown[index]);
    return 1;
  endfunction

endmodule
