// Partial sums of a trial's slots, two slots a cycle in location order.
module qap_part_stream
  import qap_pkg::*;
  import qap_part_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  pair_valid,
  input  logic [4:0]            pair,
  input  logic [ROWS-1:0][5:0]  location,
  input  logic                  stream_valid,
  input  logic                  a_owner,
  input  logic [63:0]           head,
  input  logic [31:0]           a_site,
  input  logic [ROWS-1:0][31:0] slot_terms,
  output logic [63:0]           partial_sum
);

  // CLOCK GATES
  logic match_clk;
  logic term_clk;

  qap_clock_gate u_match_gate (
    .clk(clk),
    .enable(pair_valid),
    .scan_en(scan_en),
    .gated_clk(match_clk)
  );

  qap_clock_gate u_term_gate (
    .clk(clk),
    .enable(stream_valid),
    .scan_en(scan_en),
    .gated_clk(term_clk)
  );

  // LOCATION MATCH
  // One cycle ahead of the stream, so that the wide select below starts from flip-flops.
  logic [ROWS-1:0] hit_even;
  logic [ROWS-1:0] hit_odd;

  always_ff @(posedge match_clk) begin
    for (int i = 0; i < ROWS; i++) begin
      hit_even[i] <= location[i][5:1] == pair && !location[i][0];
      hit_odd[i] <= location[i][5:1] == pair && location[i][0];
    end
  end

  // SLOT TERMS
  logic [31:0] b_even_next;
  logic [31:0] b_odd_next;
  logic [31:0] a_even;
  logic [31:0] a_odd;
  logic [31:0] b_even;
  logic [31:0] b_odd;

  // Locations are distinct, so at most one row matches each slot.
  always_comb begin
    b_even_next = '0;
    b_odd_next = '0;
    for (int i = 0; i < ROWS; i++) begin
      b_even_next = b_even_next | ({32{hit_even[i]}} & slot_terms[i]);
      b_odd_next = b_odd_next | ({32{hit_odd[i]}} & slot_terms[i]);
    end
  end

  always_ff @(posedge term_clk) begin
    a_even <= a_owner ? head[31:0] - a_site : '0;
    a_odd <= a_owner ? head[63:32] - a_site : '0;
    b_even <= b_even_next;
    b_odd <= b_odd_next;
  end

  // PARTIAL SUMS
  assign partial_sum = {a_odd + b_odd, a_even + b_even};

endmodule
