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
  // T * NL is formed from two partial products, then added in two halves over two cycles.
  logic [1:0][36:0] product_high;    // T * NL[10:6]
  logic [1:0][37:0] product_low;     // T * NL[5:0]

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      product_high[s] <= temperature * logarithm[s][10:6];
      product_low[s] <= temperature * logarithm[s][5:0];
    end
  end

  // Bits 21 to 0 with their carry
  logic [1:0][22:0] sum_low;
  logic [1:0][20:0] upper_high;      // T * NL[10:6], bits 42 to 22 of the product
  logic [1:0][15:0] upper_low;       // T * NL[5:0], bits 37 to 22

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      sum_low[s] <= {1'b0, product_high[s][15:0], 6'd0} + {1'b0, product_low[s][21:0]};
      upper_high[s] <= product_high[s][36:16];
      upper_low[s] <= product_low[s][37:22];
    end
  end

  // Bits 42 to 16 of the product
  logic [1:0][20:0] sum_high;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      sum_high[s] = upper_high[s] + {5'd0, upper_low[s]} + {20'd0, sum_low[s][22]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      noise[s] <= {sum_high[s], sum_low[s][21:16]};
    end
  end

endmodule
