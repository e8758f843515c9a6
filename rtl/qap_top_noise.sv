// Noise of each slot pair from the noise generator, the table NL and the temperature.

module qap_top_noise (
  input  logic             clk,
  input  logic             reset,
  input  logic             seed_load,
  input  logic [31:0]      seed,
  input  logic             step,           // slot pair j enters the evaluation
  input  logic [31:0]      temperature,
  output logic [1:0][26:0] noise           // ready with the pair's half delta
);

  localparam logic [31:0] ZERO_SEED = 32'h6D2B79F5;

  // GENERATOR
  logic [31:0] state;
  logic [31:0] stepped;

  qap_top_xorshift u_step (
    .state(state),
    .next_state(stepped)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= '0;
    end else if (seed_load) begin
      state <= (seed == '0) ? ZERO_SEED : seed;
    end else if (step) begin
      state <= stepped;
    end
  end

  // TABLE
  logic [1:0][9:0]  uniform;
  logic [1:0][10:0] table_value;
  logic [1:0][10:0] logarithm;

  // The table reads the stepped state in the cycle of the step, which leaves a cycle for the
  // product's final add.
  logic [31:0] drawn;

  assign drawn = step ? stepped : state;
  assign uniform[0] = drawn[9:0];
  assign uniform[1] = drawn[25:16];

  for (genvar s = 0; s < 2; s++) begin : g_table
    qap_top_noise_table u_table (
      .uniform(uniform[s]),
      .value(table_value[s])
    );
  end

  always_ff @(posedge clk) begin
    logarithm <= table_value;
  end

  // PRODUCT
  // T * NL is formed from four 3-bit digits of NL, paired in the next cycle and summed in the
  // third, so that no stage holds both a multiply and a long carry.
  logic [1:0][3:0][34:0] digit_product;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int d = 0; d < 4; d++) begin
        digit_product[s][d] <= temperature * 3'(logarithm[s] >> (3 * d));
      end
    end
  end

  // Digits 0 and 1, digits 2 and 3
  logic [1:0][37:0] pair_low;
  logic [1:0][37:0] pair_high;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      pair_low[s] <= {3'd0, digit_product[s][0]} + {digit_product[s][1], 3'd0};
      pair_high[s] <= {3'd0, digit_product[s][2]} + {digit_product[s][3], 3'd0};
    end
  end

  logic [1:0][43:0] product;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      product[s] = {6'd0, pair_low[s]} + {pair_high[s], 6'd0};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      noise[s] <= product[s][42:16];
    end
  end

endmodule
