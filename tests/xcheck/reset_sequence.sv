// Holds both resets low for their minimum lengths and then releases them.
module reset_sequence (
  input  logic clk,
  input  logic ring_clk,
  output logic rst_n,
  output logic ring_rst_n,
  output logic released
);

  realtime core_release;
  realtime ring_release;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    released = 1'b0;
    fork
      begin
        fork
          repeat (16) @(posedge clk);
          repeat (5) @(posedge ring_clk);
        join
        @(negedge clk);
        rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        fork
          repeat (16) @(posedge clk);
          repeat (4) @(posedge ring_clk);
        join
        @(negedge clk);
        ring_rst_n = 1'b1;
        ring_release = $realtime;
      end
    join
    $display("xcheck: rst_n released at %0.1f ns, ring_rst_n at %0.1f ns", core_release, ring_release);
    released = 1'b1;
  end

endmodule
