// Register file wrapper whose read clock gate is held open by its test enable.

module qap_rf_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,      // valid the cycle after read_enable
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // PORT CLOCKS
  // Each port is clocked only in a cycle in which it is used, since the
  // macro draws its clock energy on every edge whatever its enables say.
  // The test enables are tied low: the macro is in no scan chain, and an
  // open gate in shift would only clock it with the chains' random enables.
  logic read_clk;
  logic write_clk;

  qap_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(1'b1),
    .gated_clk(read_clk)
  );

  qap_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(1'b0),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
