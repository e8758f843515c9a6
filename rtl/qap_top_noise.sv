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

  // MULTIPLES OF T
  // T and its odd multiples are held here one cycle behind the temperature,
  // so that each digit's product is a choice among registers. T changes at a
  // trial start, at START and at reset, each at least seven cycles before a
  // digit product reads the multiples.
  logic [31:0] temperature_1;
  logic [34:0] temperature_3;
  logic [34:0] temperature_5;
  logic [34:0] temperature_7;

  always_ff @(posedge clk) begin
    temperature_1 <= temperature;
    temperature_3 <= {3'd0, temperature} + {2'd0, temperature, 1'b0};
    temperature_5 <= {3'd0, temperature} + {1'd0, temperature, 2'b0};
    temperature_7 <= {temperature, 3'b0} - {3'd0, temperature};
  end

  // The digit products read the multiples in the cycle after each step.
  assert property (@(posedge clk) disable iff (reset) $past(step) |-> (temperature_1 == temperature));

  // PRODUCT
  // T * NL is formed from four 3-bit digits of NL, each a choice among the
  // multiples of T, paired in the next cycle and summed in the third.
  logic [1:0][3:0][2:0]  digit;
  logic [1:0][3:0][34:0] digit_multiple;
  logic [1:0][3:0][34:0] digit_product;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int d = 0; d < 4; d++) begin
        digit[s][d] = 3'(logarithm[s] >> (3 * d));
        case (digit[s][d])
          3'd0: digit_multiple[s][d] = '0;
          3'd1: digit_multiple[s][d] = {3'd0, temperature_1};
          3'd2: digit_multiple[s][d] = {2'd0, temperature_1, 1'b0};
          3'd3: digit_multiple[s][d] = temperature_3;
          3'd4: digit_multiple[s][d] = {1'd0, temperature_1, 2'b0};
          3'd5: digit_multiple[s][d] = temperature_5;
          3'd6: digit_multiple[s][d] = {temperature_3[33:0], 1'b0};
          default: digit_multiple[s][d] = temperature_7;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    digit_product <= digit_multiple;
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
