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

  assign uniform[0] = state[9:0];
  assign uniform[1] = state[25:16];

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
  // T * NL is formed from two partial products over two cycles.
  logic [1:0][36:0] product_high;    // T * NL[10:6]
  logic [1:0][37:0] product_low;     // T * NL[5:0]

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      product_high[s] <= temperature * logarithm[s][10:6];
      product_low[s] <= temperature * logarithm[s][5:0];
    end
  end

  logic [1:0][42:0] product;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      product[s] = {product_high[s], 6'd0} + {5'd0, product_low[s]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      noise[s] <= product[s][42:16];
    end
  end

endmodule
