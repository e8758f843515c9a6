// Active-high reset for one clock domain, asserted and released on clk edges.

module qap_reset_sync (
  input  logic clk,
  input  logic reset_n,    // asynchronous pin
  input  logic test_mode,  // static
  output logic reset
);

  logic reset_n_synced;

  qap_sync #(
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .d(reset_n),
    .q(reset_n_synced)
  );

  // Test mode holds the reset released for scan shift
  assign reset = ~reset_n_synced & ~test_mode;

endmodule
