`timescale 1ps/1ps

module accept_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #500 clk = ~clk;

  logic             trial_start = 1'b0;
  logic [5:0]       trial_location = '0;
  logic             pair_valid = 1'b0;
  logic             pair_last = 1'b0;
  logic [4:0]       pair_index = '0;
  logic [1:0][31:0] pair_half_delta = '0;
  logic [1:0][5:0]  pair_facility = '0;
  logic [1:0][26:0] noise = '0;
  logic             decision_valid;
  logic             decision_accept;
  logic [5:0]       winner_location;
  logic [5:0]       winner_facility;
  logic [31:0]      winner_delta;

  qap_top_accept u_accept (
    .clk(clk),
    .reset(reset),
    .trial_start(trial_start),
    .trial_location(trial_location),
    .pair_valid(pair_valid),
    .pair_last(pair_last),
    .pair_index(pair_index),
    .pair_half_delta(pair_half_delta),
    .pair_facility(pair_facility),
    .noise(noise),
    .decision_valid(decision_valid),
    .decision_accept(decision_accept),
    .winner_location(winner_location),
    .winner_facility(winner_facility),
    .winner_delta(winner_delta)
  );

  logic [31:0] half_delta [64];
  logic [26:0] slot_noise [64];
  int          failures = 0;

  task automatic run_trial(input logic [5:0] location, input string name);
    longint metric;
    longint best;
    int     winner;
    @(negedge clk);
    trial_start = 1'b1;
    trial_location = location;
    @(negedge clk);
    trial_start = 1'b0;
    for (int j = 0; j < 32; j++) begin
      pair_valid = 1'b1;
      pair_last = (j == 31);
      pair_index = 5'(j);
      for (int s = 0; s < 2; s++) begin
        pair_half_delta[s] = half_delta[2 * j + s];
        pair_facility[s] = 6'(63 - 2 * j - s);
        noise[s] = slot_noise[2 * j + s];
      end
      @(negedge clk);
    end
    pair_valid = 1'b0;
    pair_last = 1'b0;

    // Reference: delta = 2 * half on 32 bits, m = delta - noise exactly.
    winner = -1;
    best = 0;
    for (int k = 0; k < 64; k++) begin
      metric = longint'($signed(half_delta[k] << 1)) - longint'(slot_noise[k]);
      if ((k != int'(location)) && (metric < 0) && ((winner < 0) || (metric < best))) begin
        winner = k;
        best = metric;
      end
    end

    while (!decision_valid) begin
      @(negedge clk);
    end
    if ((winner < 0) != !decision_accept) begin
      $error("%s: accept %0d, expected winner %0d", name, decision_accept, winner);
      failures++;
    end else if ((winner >= 0) && ((winner_location != 6'(winner)) || (winner_facility != 6'(63 - winner)) || (winner_delta != half_delta[winner] << 1))) begin
      $error("%s: winner %0d, expected %0d", name, winner_location, winner);
      failures++;
    end
    @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Equal metrics in the two slots of a pair and in two pairs.
    for (int k = 0; k < 64; k++) begin
      half_delta[k] = 32'd100;
      slot_noise[k] = 27'd0;
    end
    half_delta[20] = -32'sd7;
    half_delta[21] = -32'sd7;
    half_delta[40] = -32'sd7;
    run_trial(6'd3, "ties");
    half_delta[20] = 32'd100;
    run_trial(6'd3, "tie with a later pair");
    run_trial(6'd21, "masked slot");

    // A zero metric is not accepted.
    for (int k = 0; k < 64; k++) begin
      half_delta[k] = 32'd5;
      slot_noise[k] = 27'd10;
    end
    run_trial(6'd0, "zero metrics");

    // The metric does not wrap at the extremes.
    half_delta[9] = 32'h4000_0000;
    slot_noise[9] = 27'h7FF_FFFF;
    half_delta[12] = 32'hC000_0000;
    slot_noise[12] = 27'h7FF_FFFF;
    run_trial(6'd0, "extremes");

    // Random trials with small values, so that ties are frequent.
    for (int t = 0; t < 400; t++) begin
      for (int k = 0; k < 64; k++) begin
        half_delta[k] = 32'($urandom_range(40)) - 32'd20;
        slot_noise[k] = 27'($urandom_range(30));
      end
      run_trial(6'($urandom_range(63)), "random");
    end

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", failures);
    end
    $finish;
  end

endmodule
