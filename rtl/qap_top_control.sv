// Run controller: tile state, build of H, trial sequence and run length.

module qap_top_control
  import qap_top_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  output logic [2:0]  state,
  output logic        load_ready,
  // load and start
  input  logic        load_first_beat,
  input  logic        load_done,
  input  logic        load_perm_error,
  input  logic        start,
  input  logic [15:0] steps,
  input  logic [15:0] levels,
  input  logic [31:0] best_cost,
  input  logic [31:0] target_cost,
  input  logic        stop_on_target,
  output logic        target_reached,     // armed, and the best cost meets the target
  output logic        run_start,
  // picker and permutation
  output logic        picker_shift,
  input  logic [5:0]  next_facility,
  input  logic [5:0]  ahead_facility,
  input  logic [5:0]  build_location,
  input  logic [5:0]  next_location,
  input  logic [5:0]  ahead_location,
  output logic [5:0]  build_row,
  output logic        inverse_write,
  output logic        exchange,
  output logic [5:0]  trial_facility,      // a
  output logic [5:0]  trial_location,      // la
  // memories and rows
  output logic        read_request,
  output logic [5:0]  read_flow_row,
  output logic [5:0]  read_distance_row,
  output logic        row_capture,
  output logic        build_capture,
  output logic        exchange_capture,
  // broadcast
  output logic        trial_issue,
  output logic [23:0] trial_fields,
  output logic        sites_issue,
  output logic        sweep_start,
  output logic [37:0] sweep_fields,
  input  logic        sweep_data_last,
  input  logic        sweep_complete,
  // evaluation and decision
  output logic        expect_sites,
  input  logic        sites_valid,
  input  logic        decision_valid,
  input  logic        decision_accept,
  input  logic [5:0]  winner_location,     // lb
  input  logic [5:0]  winner_facility,     // b
  // cooling
  output logic        first_level,
  output logic        next_level,
  // frozen level
  output logic        frozen_set,
  output logic        first_trial,        // from an accepted START to the first trial
  // unload
  output logic        unload_start,
  input  logic        unload_done,
  // counts
  output logic [31:0] trials,
  output logic [31:0] accepts,
  output logic [31:0] cycles
);

  typedef enum logic [2:0] {
    PHASE_INIT,        // the picker draws the first two facilities
    PHASE_SWEEP,       // build sweeps
    PHASE_DRAIN,       // last build sweep being written
    PHASE_SITES,       // waiting for the site sums
    PHASE_SETTLE,      // before the first trial
    PHASE_TRIAL,       // waiting for the decision
    PHASE_EXCHANGE     // waiting for the exchange sweep's last write
  } phase_t;

  phase_t     phase;
  logic [1:0] wait_count;
  logic       build_final;         // the read of row 63 is issued
  logic [15:0] level_count;        // temperatures begun
  logic [15:0] level_trials;       // trials begun at this temperature
  logic       anneal_active;       // from the first trial's start to the last one's end

  // EVENTS
  logic building;
  logic annealing;
  logic build_read;
  logic trials_enabled;
  logic settled;
  logic rejected;
  logic accepted;
  logic completed;
  logic last_trial;
  logic target_stop;

  assign building = (state == STATE_BUILD);
  assign annealing = (state == STATE_ANNEAL);
  assign build_read = building && (((phase == PHASE_INIT) && (wait_count == 2'd3)) || ((phase == PHASE_SWEEP) && sweep_data_last && !build_final));
  assign trials_enabled = (steps != 16'd0) && (levels != 16'd0);
  assign settled = annealing && (phase == PHASE_SETTLE) && (wait_count == 2'd3);
  assign rejected = annealing && (phase == PHASE_TRIAL) && decision_valid && !decision_accept;
  assign accepted = annealing && (phase == PHASE_TRIAL) && decision_valid && decision_accept;
  assign completed = rejected || (annealing && (phase == PHASE_EXCHANGE) && sweep_complete);
  assign last_trial = (level_count == levels) && (level_trials == steps);

  // The stop is judged only where a trial would start, so BEST_COST is
  // never compared before the initial cost is known.
  assign target_stop = target_reached && (settled || completed);

  // TARGET COMPARISON
  // The comparison is registered to keep it off the trial start's paths.
  // BEST_COST settles two cycles after an accept and the configuration only
  // changes outside a run, so the register holds the current result wherever
  // the stop is judged, as the assertion below states.
  always_ff @(posedge clk) begin
    if (reset) begin
      target_reached <= 1'b0;
    end else begin
      target_reached <= stop_on_target && ($signed(best_cost) <= $signed(target_cost));
    end
  end

  judged_inputs_settled: assert property (@(posedge clk) disable iff (reset)
    (settled || completed) |-> ($stable(best_cost) && $stable(target_cost) && $stable(stop_on_target)));

  assign run_start = start;
  assign picker_shift = (building && (phase == PHASE_INIT) && (wait_count < 2'd2)) || trial_issue;
  assign inverse_write = build_read;
  assign exchange = accepted;
  assign trial_issue = ((settled && trials_enabled) || (completed && !last_trial)) && !target_stop;
  assign sites_issue = building && (phase == PHASE_DRAIN) && sweep_complete;
  assign unload_start = (settled && !trials_enabled) || (completed && last_trial) || target_stop;
  assign first_level = trial_issue && first_trial;
  assign next_level = trial_issue && !first_trial && (level_trials == steps);

  // STATE
  logic [2:0] state_next;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE, STATE_LOADED: begin
        if (load_first_beat) begin
          state_next = STATE_LOADING;
        end else if (start) begin
          state_next = STATE_BUILD;
        end
      end
      STATE_LOADING: begin
        if (load_first_beat) begin
          state_next = STATE_LOADING;
        end else if (load_done) begin
          state_next = load_perm_error ? STATE_IDLE : STATE_LOADED;
        end
      end
      STATE_BUILD: begin
        if ((phase == PHASE_SITES) && sites_valid) begin
          state_next = STATE_ANNEAL;
        end
      end
      STATE_ANNEAL: begin
        if (unload_start) begin
          state_next = STATE_UNLOAD;
        end
      end
      STATE_UNLOAD: begin
        if (unload_done) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // load_ready rises one cycle after the reset ends, at the fourth clock edge
  // after rst_n rises.
  logic out_of_reset;
  logic ready_next;
  logic ready_register;

  assign ready_next = out_of_reset && ((state_next == STATE_IDLE) || (state_next == STATE_LOADING) || (state_next == STATE_LOADED));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      out_of_reset <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      state <= state_next;
      out_of_reset <= 1'b1;
      ready_register <= ready_next;
    end
  end

  // The port falls with the synchronized reset, a cycle ahead of the edge at
  // which the load logic takes it, so that no beat moves at that edge.
  assign load_ready = ready_register && !reset;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset || start) begin
      phase <= PHASE_INIT;
      wait_count <= '0;
      build_row <= '0;
      build_final <= 1'b0;
      expect_sites <= 1'b0;
    end else begin
      if (wait_count != 2'd3) begin
        wait_count <= wait_count + 2'd1;
      end
      if (build_read) begin
        phase <= PHASE_SWEEP;
        build_row <= build_row + 6'd1;
        build_final <= (build_row == 6'd63);
      end else if (building && (phase == PHASE_SWEEP) && sweep_data_last) begin
        phase <= PHASE_DRAIN;
      end else if (sites_issue) begin
        phase <= PHASE_SITES;
        expect_sites <= 1'b1;
      end else if (building && (phase == PHASE_SITES) && sites_valid) begin
        phase <= PHASE_SETTLE;
        wait_count <= '0;
        expect_sites <= 1'b0;
      end else if (trial_issue) begin
        phase <= PHASE_TRIAL;
      end else if (accepted) begin
        phase <= PHASE_EXCHANGE;
      end
    end
  end

  // TRIAL AND LEVEL COUNTS
  always_ff @(posedge clk) begin
    if (reset || start) begin
      first_trial <= 1'b1;
      level_count <= '0;
      level_trials <= '0;
      anneal_active <= 1'b0;
      trials <= '0;
      accepts <= '0;
      cycles <= '0;
    end else begin
      if (trial_issue) begin
        first_trial <= 1'b0;
        anneal_active <= 1'b1;
        if (first_trial || (level_trials == steps)) begin
          level_count <= level_count + 16'd1;
          level_trials <= 16'd1;
        end else begin
          level_trials <= level_trials + 16'd1;
        end
      end else if (unload_start) begin
        anneal_active <= 1'b0;
      end
      if (completed) begin
        trials <= trials + 32'd1;
      end
      if (completed && !rejected) begin
        accepts <= accepts + 32'd1;
      end
      if (anneal_active) begin
        cycles <= cycles + 32'd1;
      end
    end
  end

  // LEVEL WITHOUT AN ACCEPT
  // A level is judged in the cycle after its last trial completes, which is
  // the cycle after the next level's first trial issues, or the first cycle
  // after anneal_active falls at the end of the run.
  logic level_started;             // the cycle after a level's first trial issues
  logic level_quiet;               // no accept since this level's first trial

  always_ff @(posedge clk) begin
    if (reset) begin
      level_started <= 1'b0;
      level_quiet <= 1'b0;
    end else begin
      level_started <= first_level || next_level;
      level_quiet <= anneal_active && (level_started || (level_quiet && !accepted));
    end
  end

  assign frozen_set = level_quiet && (level_started || !anneal_active);

  // TRIAL REGISTERS
  always_ff @(posedge clk) begin
    if (trial_issue) begin
      trial_facility <= next_facility;
      trial_location <= next_location;
    end
  end

  assign trial_fields = {ahead_location, ahead_facility, next_location, next_facility};

  // ROW READS
  // Build sweep j reads F row j and D row p(j), a trial F row a and D row la,
  // and an exchange F row b and D row lb. The data arrives two cycles later.
  typedef enum logic [1:0] {
    READ_NONE,
    READ_TRIAL,
    READ_BUILD,
    READ_EXCHANGE
  } read_t;

  read_t read_kind;
  read_t read_kind_1;
  read_t read_kind_2;

  always_comb begin
    read_kind = READ_NONE;
    read_flow_row = next_facility;
    read_distance_row = next_location;
    if (build_read) begin
      read_kind = READ_BUILD;
      read_flow_row = build_row;
      read_distance_row = build_location;
    end else if (accepted) begin
      read_kind = READ_EXCHANGE;
      read_flow_row = winner_facility;
      read_distance_row = winner_location;
    end else if (trial_issue) begin
      read_kind = READ_TRIAL;
    end
  end

  assign read_request = (read_kind != READ_NONE);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_kind_1 <= READ_NONE;
      read_kind_2 <= READ_NONE;
    end else begin
      read_kind_1 <= read_kind;
      read_kind_2 <= read_kind_1;
    end
  end

  assign row_capture = (read_kind_2 == READ_TRIAL);
  assign build_capture = (read_kind_2 == READ_BUILD);
  assign exchange_capture = (read_kind_2 == READ_EXCHANGE);
  assign sweep_start = build_capture || exchange_capture;

  // SWEEP HEADER
  // The next facility's location after the exchange is lb if a' = a and la if a' = b.
  logic [5:0] exchange_next_location;

  always_comb begin
    if (next_facility == trial_facility) begin
      exchange_next_location = winner_location;
    end else if (next_facility == winner_facility) begin
      exchange_next_location = trial_location;
    end else begin
      exchange_next_location = next_location;
    end
  end

  always_ff @(posedge clk) begin
    if (build_read) begin
      sweep_fields <= {1'b1, (build_row == 6'd0), next_location, next_facility, 12'd0, build_location, build_row};
    end else if (accepted) begin
      sweep_fields <= {2'b00, exchange_next_location, next_facility, winner_location, winner_facility, trial_location, trial_facility};
    end
  end

endmodule
