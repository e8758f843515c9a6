// One step of the 32-bit xorshift generator.

module qap_top_xorshift (
  input  logic [31:0] state,
  output logic [31:0] next_state
);

  logic [31:0] first;
  logic [31:0] second;

  assign first = state ^ (state << 13);
  assign second = first ^ (first >> 17);
  assign next_state = second ^ (second << 5);

endmodule
