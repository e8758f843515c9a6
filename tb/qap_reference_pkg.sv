// Reference arithmetic of the annealing tile for the testbench.
package qap_reference_pkg;

  // SIZES
  localparam int FACILITIES = 64;
  localparam int LOAD_BEATS = 1032;
  localparam int UNLOAD_BEATS = 19;
  localparam int SETTINGS = 6;
  localparam logic [31:0] ZERO_SEED = 32'h6D2B79F5;

  // TRIAL AND UPDATE CYCLES
  // These mirror the first five rows and the sweep of the cycle table in the Cassis-QAP specification, section
  // Trial and update timing. A stage added to a trial changes one of the first five constants.
  localparam int START_TO_FIRST_PAIR = 6;
  localparam int SLOT_PAIRS = 32;
  localparam int LAST_PAIR_TO_DECISION = 7;
  localparam int DECISION_TO_FIRST_WRITE = 9;          // counting the decision as cycle 1
  localparam int SWEEP_CYCLES = 128;
  localparam int REJECT_CYCLES = START_TO_FIRST_PAIR + SLOT_PAIRS + LAST_PAIR_TO_DECISION;
  localparam int ACCEPT_CYCLES = REJECT_CYCLES + DECISION_TO_FIRST_WRITE - 1 + SWEEP_CYCLES - 1;

  // SETTING INDICES
  localparam int SET_T0 = 0;
  localparam int SET_ALPHA = 1;
  localparam int SET_STEPS = 2;
  localparam int SET_LEVELS = 3;
  localparam int SET_SEED_PICK = 4;
  localparam int SET_SEED_NOISE = 5;

  typedef logic [5:0] placement_t [FACILITIES];

  // Loops run to this variable and not to FACILITIES. A simulator that unrolls loops with constant bounds
  // would turn the nested 64 x 64 x 64 loops into a very large program.
  int facility_count = FACILITIES;

  // PROBLEM
  logic [63:0] load_beats [LOAD_BEATS];
  logic [31:0] settings [SETTINGS];
  logic [7:0] flow [FACILITIES][FACILITIES];
  logic [7:0] distance [FACILITIES][FACILITIES];
  placement_t start_location;
  bit perm_error;
  bit symmetric;

  // STOP ON A TARGET COST
  logic [31:0] target_cost = 32'd0;
  bit stop_on_target = 1'b0;

  // RUN STATE
  logic [31:0] field [FACILITIES][FACILITIES];
  placement_t location;
  placement_t facility_at;
  placement_t best_location;
  logic [10:0] noise_table [1024];
  bit noise_table_built;

  // RESULTS
  logic [63:0] result_beats [UNLOAD_BEATS];
  int unsigned result_trials;
  int unsigned result_accepts;
  logic [31:0] result_temperature;            // temperature of the last trial
  bit result_target_met;
  logic [31:0] trial_best [$];                // best cost after each trial
  int unsigned next_is_a;
  int unsigned next_is_b;

  // LEVELS
  // Anneal cycles count from 0 at the first trial's start. A level is listed once its last trial completes, and is
  // frozen if none of its trials accepted.
  longint result_anneal_cycles;
  longint level_completions [$];              // anneal cycle in which the level's last trial completes
  bit level_frozen [$];
  bit result_frozen;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] seed_state(input logic [31:0] seed);
    return (seed == 32'd0) ? ZERO_SEED : seed;
  endfunction

  function automatic void build_noise_table();
    real value;
    for (int u = 0; u < 1024; u++) begin
      value = -$ln((u + 0.5) / 1024.0) * 256.0;
      noise_table[u] = 11'(int'($floor(value + 0.5)));
    end
    noise_table_built = 1'b1;
  endfunction

  // LOAD
  function automatic void unpack_load();
    bit seen [FACILITIES];

    for (int n = 0; n < 512; n++) begin
      for (int e = 0; e < 8; e++) begin
        flow[n / 8][8 * (n % 8) + e] = load_beats[n][8 * e +: 8];
        distance[n / 8][8 * (n % 8) + e] = load_beats[512 + n][8 * e +: 8];
      end
    end

    for (int i = 0; i < facility_count; i++) begin
      flow[i][i] = 8'd0;
      distance[i][i] = 8'd0;
    end

    for (int n = 0; n < 8; n++) begin
      for (int e = 0; e < 8; e++) begin
        start_location[8 * n + e] = load_beats[1024 + n][8 * e +: 6];
      end
    end

    perm_error = 1'b0;
    for (int i = 0; i < facility_count; i++) begin
      seen[i] = 1'b0;
    end
    for (int i = 0; i < facility_count; i++) begin
      if (seen[start_location[i]]) begin
        perm_error = 1'b1;
      end
      seen[start_location[i]] = 1'b1;
    end

    symmetric = 1'b1;
    for (int i = 0; i < facility_count; i++) begin
      for (int j = 0; j < facility_count; j++) begin
        if (flow[i][j] != flow[j][i] || distance[i][j] != distance[j][i]) begin
          symmetric = 1'b0;
        end
      end
    end
  endfunction

  // COST OF AN ASSIGNMENT
  function automatic logic [31:0] assignment_cost(input placement_t places);
    logic [31:0] cost;
    cost = 32'd0;
    for (int i = 0; i < facility_count; i++) begin
      for (int j = 0; j < facility_count; j++) begin
        cost = cost + 32'(flow[j][i]) * 32'(distance[places[j]][places[i]]);
      end
    end
    return cost;
  endfunction

  function automatic bit is_permutation(input placement_t places);
    bit seen [FACILITIES];
    for (int i = 0; i < facility_count; i++) begin
      seen[i] = 1'b0;
    end
    for (int i = 0; i < facility_count; i++) begin
      if (seen[places[i]]) begin
        return 1'b0;
      end
      seen[places[i]] = 1'b1;
    end
    return 1'b1;
  endfunction

  // RUN
  function automatic void run_reference();
    logic [31:0] temperature;
    logic [31:0] picker;
    logic [31:0] noise;
    logic [31:0] cost;
    logic [31:0] best_cost;
    logic [31:0] initial_cost;
    logic [31:0] sum;
    logic [31:0] delta;
    logic [31:0] winner_delta;
    logic [9:0] uniform [FACILITIES];
    logic [5:0] facility;
    logic [5:0] next_facility;
    logic [5:0] partner;
    logic [5:0] here;
    logic [5:0] there;
    longint metric;
    longint best_metric;
    int winner;
    int flow_difference;
    int distance_difference;
    int unsigned steps;
    int unsigned trials;
    int unsigned level_accepts;

    if (!noise_table_built) begin
      build_noise_table();
    end

    // BUILD H
    for (int i = 0; i < facility_count; i++) begin
      for (int k = 0; k < facility_count; k++) begin
        field[i][k] = 32'd0;
      end
    end
    for (int j = 0; j < facility_count; j++) begin
      for (int i = 0; i < facility_count; i++) begin
        for (int k = 0; k < facility_count; k++) begin
          field[i][k] = field[i][k] + 32'(flow[j][i]) * 32'(distance[start_location[j]][k]);
        end
      end
    end

    location = start_location;
    best_location = start_location;
    for (int i = 0; i < facility_count; i++) begin
      facility_at[start_location[i]] = 6'(i);
    end

    cost = 32'd0;
    for (int i = 0; i < facility_count; i++) begin
      cost = cost + field[i][location[i]];
    end
    initial_cost = cost;
    best_cost = cost;

    // TRIALS
    steps = int'(settings[SET_STEPS][15:0]);
    trials = steps * int'(settings[SET_LEVELS][15:0]);
    temperature = settings[SET_T0];
    picker = xorshift(seed_state(settings[SET_SEED_PICK]));
    noise = seed_state(settings[SET_SEED_NOISE]);
    next_facility = picker[31:26];
    result_accepts = 0;
    next_is_a = 0;
    next_is_b = 0;
    trial_best.delete();
    result_anneal_cycles = 0;
    level_completions.delete();
    level_frozen.delete();
    result_frozen = 1'b0;
    level_accepts = 0;

    for (int unsigned t = 0; t < trials; t++) begin
      if (stop_on_target && $signed(best_cost) <= $signed(target_cost)) begin
        break;
      end
      if (t != 0 && t % steps == 0) begin
        temperature = 32'((64'(temperature) * 64'(settings[SET_ALPHA][15:0])) >> 16);
      end

      facility = next_facility;
      picker = xorshift(picker);
      next_facility = picker[31:26];

      for (int j = 0; j < 32; j++) begin
        noise = xorshift(noise);
        uniform[2 * j] = noise[9:0];
        uniform[2 * j + 1] = noise[25:16];
      end

      // EVALUATE SLOTS
      here = location[facility];
      winner = -1;
      best_metric = 0;
      winner_delta = 32'd0;
      for (int k = 0; k < facility_count; k++) begin
        if (k != int'(here)) begin
          partner = facility_at[k];
          sum = field[facility][k] - field[facility][here] + field[partner][here] - field[partner][k]
                + 32'd2 * 32'(flow[facility][partner]) * 32'(distance[here][k]);
          delta = sum << 1;
          metric = longint'($signed(delta)) - longint'((64'(temperature) * 64'(noise_table[uniform[k]])) >> 16);
          if (metric < 0 && (winner < 0 || metric < best_metric)) begin
            winner = k;
            best_metric = metric;
            winner_delta = delta;
          end
        end
      end

      // EXCHANGE AND UPDATE
      if (winner >= 0) begin
        there = 6'(winner);
        partner = facility_at[there];
        location[facility] = there;
        location[partner] = here;
        facility_at[here] = partner;
        facility_at[there] = facility;
        cost = cost + winner_delta;
        for (int i = 0; i < facility_count; i++) begin
          flow_difference = int'(flow[facility][i]) - int'(flow[partner][i]);
          for (int k = 0; k < facility_count; k++) begin
            distance_difference = int'(distance[there][k]) - int'(distance[here][k]);
            field[i][k] = field[i][k] + 32'(flow_difference * distance_difference);
          end
        end
        if ($signed(cost) < $signed(best_cost)) begin
          best_cost = cost;
          best_location = location;
        end
        result_accepts++;
        if (next_facility == facility) begin
          next_is_a++;
        end
        else if (next_facility == partner) begin
          next_is_b++;
        end
      end
      trial_best.push_back(best_cost);

      // LEVEL END
      result_anneal_cycles += (winner >= 0) ? ACCEPT_CYCLES : REJECT_CYCLES;
      if (winner >= 0) begin
        level_accepts++;
      end
      if (t % steps == steps - 1) begin
        level_completions.push_back(result_anneal_cycles - 1);
        level_frozen.push_back(level_accepts == 0);
        result_frozen |= level_accepts == 0;
        level_accepts = 0;
      end
    end
    result_trials = trial_best.size();
    result_temperature = temperature;
    result_target_met = stop_on_target && $signed(best_cost) <= $signed(target_cost);

    // RESULT BEATS
    result_beats[0] = {best_cost, cost};
    result_beats[1] = {32'(result_accepts), 32'(result_trials)};
    result_beats[2] = {initial_cost, 32'd0};
    for (int n = 0; n < 8; n++) begin
      for (int e = 0; e < 8; e++) begin
        result_beats[3 + n][8 * e +: 8] = {2'b00, location[8 * n + e]};
        result_beats[11 + n][8 * e +: 8] = {2'b00, best_location[8 * n + e]};
      end
    end
  endfunction

endpackage
