// Metric, acceptance and winner selection of a trial.

module qap_top_accept (
  input  logic             clk,
  input  logic             reset,
  input  logic             trial_start,
  input  logic [5:0]       trial_location,     // la, masked
  input  logic             pair_valid,
  input  logic             pair_last,
  input  logic [4:0]       pair_index,
  input  logic [1:0][31:0] pair_half_delta,
  input  logic [1:0][5:0]  pair_facility,
  input  logic [1:0][26:0] noise,
  output logic             decision_valid,
  output logic             decision_accept,
  output logic [5:0]       winner_location,    // lb
  output logic [5:0]       winner_facility,    // b
  output logic [31:0]      winner_delta
);

  // STAGE 5
  // Metric m = delta - noise, on 34 bits so that no accepted slot is lost to a wrap
  logic             valid_5;
  logic             last_5;
  logic [1:0]       accepted_5;
  logic [1:0][33:0] metric_5;
  logic [1:0][31:0] delta_5;
  logic [1:0][5:0]  location_5;
  logic [1:0][5:0]  facility_5;

  logic [1:0][31:0] delta;
  logic [1:0][33:0] metric;
  logic [1:0][5:0]  location;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      delta[s] = {pair_half_delta[s][30:0], 1'b0};
      metric[s] = {{2{delta[s][31]}}, delta[s]} - {7'd0, noise[s]};
      location[s] = {pair_index, 1'(s)};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_5 <= 1'b0;
      last_5 <= 1'b0;
    end else begin
      valid_5 <= pair_valid;
      last_5 <= pair_valid && pair_last;
    end
  end

  always_ff @(posedge clk) begin
    metric_5 <= metric;
    delta_5 <= delta;
    location_5 <= location;
    facility_5 <= pair_facility;
    for (int s = 0; s < 2; s++) begin
      accepted_5[s] <= metric[s][33] && (location[s] != trial_location);
    end
  end

  // STAGE 6
  // Better slot of the pair. The even slot wins a tie, being the lower k.
  logic        valid_6;
  logic        last_6;
  logic        candidate_valid;
  logic [33:0] candidate_metric;
  logic [31:0] candidate_delta;
  logic [5:0]  candidate_location;
  logic [5:0]  candidate_facility;

  logic take_even;

  assign take_even = accepted_5[0] && (!accepted_5[1] || ($signed(metric_5[0]) <= $signed(metric_5[1])));

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_6 <= 1'b0;
      last_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
      last_6 <= last_5;
    end
  end

  always_ff @(posedge clk) begin
    candidate_valid <= accepted_5[0] || accepted_5[1];
    candidate_metric <= take_even ? metric_5[0] : metric_5[1];
    candidate_delta <= take_even ? delta_5[0] : delta_5[1];
    candidate_location <= take_even ? location_5[0] : location_5[1];
    candidate_facility <= take_even ? facility_5[0] : facility_5[1];
  end

  // STAGE 7
  // Running winner. Earlier pairs hold lower slots, so only a strictly
  // smaller metric replaces the winner.
  logic        winner_valid;
  logic [33:0] winner_metric;
  logic        replace;

  assign replace = valid_6 && candidate_valid && (!winner_valid || ($signed(candidate_metric) < $signed(winner_metric)));

  always_ff @(posedge clk) begin
    if (reset || trial_start) begin
      winner_valid <= 1'b0;
    end else if (replace) begin
      winner_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (replace) begin
      winner_metric <= candidate_metric;
      winner_delta <= candidate_delta;
      winner_location <= candidate_location;
      winner_facility <= candidate_facility;
    end
  end

  // DECISION
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      decision_accept <= 1'b0;
    end else begin
      decision_valid <= valid_6 && last_6;
      decision_accept <= valid_6 && last_6 && (winner_valid || replace);
    end
  end

endmodule
