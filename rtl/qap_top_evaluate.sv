// Trial evaluation from the partitions' returns up to half of each slot's delta.

module qap_top_evaluate (
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0]        ret_valid,
  input  logic [3:0][63:0]  ret_data,
  input  logic              trial_start,       // clears the slot pair count
  input  logic              expect_sites,      // the returns carry site sums
  input  logic [63:0][5:0]  pinv,
  input  logic [63:0][7:0]  flow_row,          // F row a
  input  logic [1:0][7:0]   distance_pair,     // D[la][2j], D[la][2j + 1]
  output logic              noise_step,        // slot pair j enters
  output logic              distance_shift,
  output logic              sites_valid,
  output logic [31:0]       sites_sum,
  // slot pair j, half of its delta
  output logic              pair_valid,
  output logic              pair_last,
  output logic [4:0]        pair_index,
  output logic [1:0][31:0]  pair_half_delta,
  output logic [1:0][5:0]   pair_facility      // b = pinv(k)
);

  // RETURN REGISTERS
  logic [3:0]       return_valid;
  logic [3:0][63:0] return_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= ret_data;
  end

  // STAGE 1
  // Pairwise sums and b = pinv(k)
  logic       beat_valid;
  logic [4:0] pair_count;

  assign beat_valid = &return_valid;
  assign noise_step = beat_valid && !expect_sites;

  always_ff @(posedge clk) begin
    if (reset || trial_start) begin
      pair_count <= '0;
    end else if (noise_step) begin
      pair_count <= pair_count + 5'd1;
    end
  end

  logic             valid_1;
  logic             sites_1;
  logic [4:0]       index_1;
  logic [1:0][31:0] sum_west_1;    // partitions 0 and 1
  logic [1:0][31:0] sum_east_1;    // partitions 2 and 3
  logic [1:0][5:0]  facility_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      sites_1 <= 1'b0;
    end else begin
      valid_1 <= noise_step;
      sites_1 <= beat_valid && expect_sites;
    end
  end

  always_ff @(posedge clk) begin
    index_1 <= pair_count;
    for (int s = 0; s < 2; s++) begin
      sum_west_1[s] <= return_data[0][32 * s +: 32] + return_data[1][32 * s +: 32];
      sum_east_1[s] <= return_data[2][32 * s +: 32] + return_data[3][32 * s +: 32];
      facility_1[s] <= pinv[{pair_count, 1'(s)}];
    end
  end

  // STAGE 2
  // Four-way sums and F[a][b]
  logic             valid_2;
  logic [4:0]       index_2;
  logic [1:0][31:0] sum_2;
  logic [1:0][7:0]  flow_2;
  logic [1:0][5:0]  facility_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
      sites_valid <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      sites_valid <= sites_1;
    end
  end

  always_ff @(posedge clk) begin
    index_2 <= index_1;
    facility_2 <= facility_1;
    for (int s = 0; s < 2; s++) begin
      sum_2[s] <= sum_west_1[s] + sum_east_1[s];
      flow_2[s] <= flow_row[facility_1[s]];
    end
  end

  assign sites_sum = sum_2[0];

  // STAGE 3
  // F[a][b] * D[la][k]
  logic             valid_3;
  logic [4:0]       index_3;
  logic [1:0][31:0] sum_3;
  logic [1:0][15:0] product_3;
  logic [1:0][5:0]  facility_3;

  assign distance_shift = valid_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    index_3 <= index_2;
    facility_3 <= facility_2;
    sum_3 <= sum_2;
    for (int s = 0; s < 2; s++) begin
      product_3[s] <= flow_2[s] * distance_pair[s];
    end
  end

  // STAGE 4
  // Half of the delta, wrapped to 32 bits
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    pair_index <= index_3;
    pair_facility <= facility_3;
    for (int s = 0; s < 2; s++) begin
      pair_half_delta[s] <= sum_3[s] + {15'd0, product_3[s], 1'b0};
    end
  end

  assign pair_last = (pair_index == 5'd31);

endmodule
