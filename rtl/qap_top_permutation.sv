// Permutation p, its inverse pinv and the snapshot of the best permutation.

module qap_top_permutation (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  // loader
  input  logic             load_write,
  input  logic [2:0]       load_group,          // facilities 8 n to 8 n + 7
  input  logic [7:0][5:0]  load_locations,
  // build: pinv(p(j)) = j
  input  logic             inverse_write,
  input  logic [5:0]       inverse_location,
  input  logic [5:0]       inverse_facility,
  // exchange of a at la with b at lb
  input  logic             exchange,
  input  logic [5:0]       exchange_facility,   // a
  input  logic [5:0]       exchange_location,   // la
  input  logic [5:0]       partner_facility,    // b
  input  logic [5:0]       partner_location,    // lb
  input  logic             snapshot,            // best permutation takes p
  // lookups, registered
  input  logic [5:0]       build_row,
  input  logic [5:0]       next_facility,
  input  logic [5:0]       ahead_facility,
  output logic [5:0]       build_location,
  output logic [5:0]       next_location,
  output logic [5:0]       ahead_location,
  output logic [63:0][5:0] permutation,
  output logic [63:0][5:0] inverse,
  output logic [63:0][5:0] best_permutation
);

  // EXCHANGE WRITES
  // An exchange writes a and la in its first cycle and b and lb in the next,
  // so that each bank needs one write port besides the loader. A snapshot
  // comes two cycles after the exchange at the earliest, when both are written.
  logic       second_pending;
  logic [5:0] second_facility;             // b
  logic [5:0] second_location;             // lb
  logic [5:0] second_partner_location;     // la
  logic [5:0] second_partner_facility;     // a

  always_ff @(posedge clk) begin
    if (reset) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= exchange;
    end
  end

  always_ff @(posedge clk) begin
    if (exchange) begin
      second_facility <= partner_facility;
      second_location <= partner_location;
      second_partner_location <= exchange_location;
      second_partner_facility <= exchange_facility;
    end
  end

  logic       permutation_update;
  logic [5:0] permutation_index;
  logic [5:0] permutation_value;
  logic       inverse_update;
  logic [5:0] inverse_index;
  logic [5:0] inverse_value;

  always_comb begin
    permutation_update = exchange || second_pending;
    inverse_update = inverse_write || exchange || second_pending;
    if (exchange) begin
      permutation_index = exchange_facility;
      permutation_value = partner_location;
      inverse_index = exchange_location;
      inverse_value = partner_facility;
    end else if (second_pending) begin
      permutation_index = second_facility;
      permutation_value = second_partner_location;
      inverse_index = second_location;
      inverse_value = second_partner_facility;
    end else begin
      permutation_index = exchange_facility;
      permutation_value = partner_location;
      inverse_index = inverse_location;
      inverse_value = inverse_facility;
    end
  end

  // P
  logic permutation_clk;

  qap_clock_gate u_permutation_gate (
    .clk(clk),
    .enable(load_write || permutation_update),
    .scan_en(scan_en),
    .gated_clk(permutation_clk)
  );

  always_ff @(posedge permutation_clk) begin
    for (int i = 0; i < 64; i++) begin
      if (load_write && (i / 8 == int'(load_group))) begin
        permutation[i] <= load_locations[i % 8];
      end else if (permutation_update && (i == int'(permutation_index))) begin
        permutation[i] <= permutation_value;
      end
    end
  end

  // PINV
  logic inverse_clk;

  qap_clock_gate u_inverse_gate (
    .clk(clk),
    .enable(inverse_update),
    .scan_en(scan_en),
    .gated_clk(inverse_clk)
  );

  always_ff @(posedge inverse_clk) begin
    for (int k = 0; k < 64; k++) begin
      if (k == int'(inverse_index)) begin
        inverse[k] <= inverse_value;
      end
    end
  end

  // BEST PERMUTATION
  logic best_clk;

  qap_clock_gate u_best_gate (
    .clk(clk),
    .enable(snapshot),
    .scan_en(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_permutation <= permutation;
  end

  // LOOKUPS
  always_ff @(posedge clk) begin
    build_location <= permutation[build_row];
    next_location <= permutation[next_facility];
    ahead_location <= permutation[ahead_facility];
  end

endmodule
