// Single-port 64 x 256 SRAM macro.

module qap_ram_64x256 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data      // valid the cycle after a read
);

  // The macro is clocked only in a cycle that reads or writes it. Its test
  // enable is tied low, as for the register files.
  logic memory_clk;

  qap_clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .scan_en(1'b0),
    .gated_clk(memory_clk)
  );

  fakeram7_64x256 u_macro (
    .clk(memory_clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
