// Shared logic of the annealing tile: streams, F and D, trial evaluation and control.

module qap_top
  import qap_pkg::*;
  import qap_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load_valid,
  input  logic [63:0]      load_data,
  output logic             load_ready,
  output logic             unload_valid,
  output logic [63:0]      unload_data,
  input  logic             unload_ready,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_in_valid,
  input  logic [15:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [15:0]      ring_out_data,
  output logic             bcast_valid,
  output logic [95:0]      bcast_data,
  input  logic [3:0]       ret_valid,
  input  logic [3:0][63:0] ret_data,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [7:0]       scan_in,
  output logic [7:0]       scan_chain_out,
  input  logic             scan_ring_in,
  output logic             scan_ring_chain_out
);

  // SCAN
  // The chains pass straight through in RTL. Scan insertion stitches the top's
  // flip-flops between each input and its output, in front of the partitions.
  assign scan_chain_out = scan_in;
  assign scan_ring_chain_out = scan_ring_in;

  // RESETS
  logic reset;
  logic ring_reset;

  qap_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(reset)
  );

  qap_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .test_mode(test_mode),
    .reset(ring_reset)
  );

  // REGISTER RING
  logic        reg_request;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_refused;

  qap_ring_station #(
    .LATENCY(RING_LATENCY)
  ) u_station (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .station_id(TOP_STATION),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .core_reset(reset),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_refused(reg_refused)
  );

  logic [2:0]  state;
  logic        load_moving;
  logic        load_first_beat;
  logic        load_done;
  logic        load_perm_error;
  logic        unload_done;
  logic        start;
  logic [31:0] cost;
  logic [31:0] best_cost;
  logic [31:0] initial_cost;
  logic [31:0] trials;
  logic [31:0] accepts;
  logic [31:0] temperature;
  logic [31:0] cycles;
  logic [31:0] start_temperature;
  logic [15:0] alpha;
  logic [15:0] steps;
  logic [15:0] levels;
  logic [31:0] seed_pick;
  logic [31:0] seed_noise;
  logic [31:0] target_cost;
  logic        stop_on_target;
  logic        target_reached;
  logic        frozen_set;
  logic        first_trial;

  qap_top_registers u_registers (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_refused(reg_refused),
    .state(state),
    .load_moving(load_moving),
    .perm_error_set(load_done && load_perm_error),
    .perm_error_clear(load_first_beat),
    .run_done_set(unload_done),
    .frozen_set(frozen_set),
    .first_trial(first_trial),
    .start(start),
    .cost(cost),
    .best_cost(best_cost),
    .trials(trials),
    .accepts(accepts),
    .temperature(temperature),
    .cycles(cycles),
    .start_temperature(start_temperature),
    .alpha(alpha),
    .steps(steps),
    .levels(levels),
    .seed_pick(seed_pick),
    .seed_noise(seed_noise),
    .target_cost(target_cost),
    .stop_on_target(stop_on_target),
    .target_reached(target_reached)
  );

  // LOAD
  logic           matrix_write;
  logic           matrix_write_distance;
  logic           matrix_write_half;
  logic [5:0]     matrix_write_row;
  logic [255:0]   matrix_write_data;
  logic           permutation_write;
  logic [2:0]     permutation_write_group;
  logic [7:0][5:0] permutation_write_data;

  qap_top_load u_load (
    .clk(clk),
    .reset(reset),
    .load_valid(load_valid),
    .load_data(load_data),
    .load_ready(load_ready),
    .loading(state == STATE_LOADING),
    .load_moving(load_moving),
    .load_first_beat(load_first_beat),
    .load_done(load_done),
    .load_perm_error(load_perm_error),
    .matrix_write(matrix_write),
    .matrix_write_distance(matrix_write_distance),
    .matrix_write_half(matrix_write_half),
    .matrix_write_row(matrix_write_row),
    .matrix_write_data(matrix_write_data),
    .permutation_write(permutation_write),
    .permutation_write_group(permutation_write_group),
    .permutation_write_data(permutation_write_data)
  );

  // RUN CONTROL
  logic        run_start;
  logic        picker_shift;
  logic [5:0]  next_facility;
  logic [5:0]  ahead_facility;
  logic [5:0]  build_location;
  logic [5:0]  next_location;
  logic [5:0]  ahead_location;
  logic [5:0]  build_row;
  logic        inverse_write;
  logic        exchange;
  logic [5:0]  trial_facility;
  logic [5:0]  trial_location;
  logic        read_request;
  logic [5:0]  read_flow_row;
  logic [5:0]  read_distance_row;
  logic        row_capture;
  logic        build_capture;
  logic        exchange_capture;
  logic        trial_issue;
  logic [23:0] trial_fields;
  logic        sites_issue;
  logic        sweep_start;
  logic [37:0] sweep_fields;
  logic        sweep_data_last;
  logic        sweep_complete;
  logic        expect_sites;
  logic        sites_valid;
  logic [31:0] sites_sum;
  logic        decision_valid;
  logic        decision_accept;
  logic [5:0]  winner_location;
  logic [5:0]  winner_facility;
  logic [31:0] winner_delta;
  logic        first_level;
  logic        next_level;
  logic        unload_start;

  qap_top_control u_control (
    .clk(clk),
    .reset(reset),
    .state(state),
    .load_ready(load_ready),
    .load_first_beat(load_first_beat),
    .load_done(load_done),
    .load_perm_error(load_perm_error),
    .start(start),
    .steps(steps),
    .levels(levels),
    .best_cost(best_cost),
    .target_cost(target_cost),
    .stop_on_target(stop_on_target),
    .target_reached(target_reached),
    .run_start(run_start),
    .picker_shift(picker_shift),
    .next_facility(next_facility),
    .ahead_facility(ahead_facility),
    .build_location(build_location),
    .next_location(next_location),
    .ahead_location(ahead_location),
    .build_row(build_row),
    .inverse_write(inverse_write),
    .exchange(exchange),
    .trial_facility(trial_facility),
    .trial_location(trial_location),
    .read_request(read_request),
    .read_flow_row(read_flow_row),
    .read_distance_row(read_distance_row),
    .row_capture(row_capture),
    .build_capture(build_capture),
    .exchange_capture(exchange_capture),
    .trial_issue(trial_issue),
    .trial_fields(trial_fields),
    .sites_issue(sites_issue),
    .sweep_start(sweep_start),
    .sweep_fields(sweep_fields),
    .sweep_data_last(sweep_data_last),
    .sweep_complete(sweep_complete),
    .expect_sites(expect_sites),
    .sites_valid(sites_valid),
    .decision_valid(decision_valid),
    .decision_accept(decision_accept),
    .winner_location(winner_location),
    .winner_facility(winner_facility),
    .first_level(first_level),
    .next_level(next_level),
    .frozen_set(frozen_set),
    .first_trial(first_trial),
    .unload_start(unload_start),
    .unload_done(unload_done),
    .trials(trials),
    .accepts(accepts),
    .cycles(cycles)
  );

  qap_top_picker u_picker (
    .clk(clk),
    .reset(reset),
    .seed_load(run_start),
    .seed(seed_pick),
    .shift(picker_shift),
    .next_facility(next_facility),
    .ahead_facility(ahead_facility)
  );

  qap_top_cooling u_cooling (
    .clk(clk),
    .reset(reset),
    .run_start(run_start),
    .first_level(first_level),
    .next_level(next_level),
    .start_temperature(start_temperature),
    .alpha(alpha),
    .temperature(temperature)
  );

  // PERMUTATION
  logic [63:0][5:0] permutation;
  logic [63:0][5:0] inverse;
  logic [63:0][5:0] best_permutation;
  logic             best_snapshot;

  qap_top_permutation u_permutation (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load_write(permutation_write),
    .load_group(permutation_write_group),
    .load_locations(permutation_write_data),
    .inverse_write(inverse_write),
    .inverse_location(build_location),
    .inverse_facility(build_row),
    .exchange(exchange),
    .exchange_facility(trial_facility),
    .exchange_location(trial_location),
    .partner_facility(winner_facility),
    .partner_location(winner_location),
    .snapshot(best_snapshot || run_start),
    .build_row(build_row),
    .next_facility(next_facility),
    .ahead_facility(ahead_facility),
    .build_location(build_location),
    .next_location(next_location),
    .ahead_location(ahead_location),
    .permutation(permutation),
    .inverse(inverse),
    .best_permutation(best_permutation)
  );

  // F AND D MEMORIES
  logic [1:0]   flow_chip_enable;
  logic [1:0]   flow_write_enable;
  logic [5:0]   flow_address;
  logic [1:0]   distance_chip_enable;
  logic [1:0]   distance_write_enable;
  logic [5:0]   distance_address;
  logic [511:0] flow_read_data;
  logic [511:0] distance_read_data;

  qap_top_memory u_memory (
    .clk(clk),
    .reset(reset),
    .matrix_write(matrix_write),
    .matrix_write_distance(matrix_write_distance),
    .matrix_write_half(matrix_write_half),
    .matrix_write_row(matrix_write_row),
    .read_request(read_request),
    .read_flow_row(read_flow_row),
    .read_distance_row(read_distance_row),
    .flow_chip_enable(flow_chip_enable),
    .flow_write_enable(flow_write_enable),
    .flow_address(flow_address),
    .distance_chip_enable(distance_chip_enable),
    .distance_write_enable(distance_write_enable),
    .distance_address(distance_address)
  );

  qap_ram_64x256 u_flow0 (
    .clk(clk),
    .chip_enable(flow_chip_enable[0]),
    .write_enable(flow_write_enable[0]),
    .address(flow_address),
    .write_data(matrix_write_data),
    .read_data(flow_read_data[255:0])
  );

  qap_ram_64x256 u_flow1 (
    .clk(clk),
    .chip_enable(flow_chip_enable[1]),
    .write_enable(flow_write_enable[1]),
    .address(flow_address),
    .write_data(matrix_write_data),
    .read_data(flow_read_data[511:256])
  );

  qap_ram_64x256 u_dist0 (
    .clk(clk),
    .chip_enable(distance_chip_enable[0]),
    .write_enable(distance_write_enable[0]),
    .address(distance_address),
    .write_data(matrix_write_data),
    .read_data(distance_read_data[255:0])
  );

  qap_ram_64x256 u_dist1 (
    .clk(clk),
    .chip_enable(distance_chip_enable[1]),
    .write_enable(distance_write_enable[1]),
    .address(distance_address),
    .write_data(matrix_write_data),
    .read_data(distance_read_data[511:256])
  );

  // ROWS AND DIFFERENCES
  logic [63:0][7:0]       flow_row;
  logic [1:0][7:0]        distance_pair;
  logic [3:0][8:0]        header_flow_difference;
  logic [LANES-1:0][8:0]  lane_distance_difference;
  logic [8:0]             flow_difference;
  logic [2:0]             column_pair;
  logic [1:0]             macro_group;
  logic [5:0]             flow_column;
  logic                   distance_shift;

  qap_top_rows u_rows (
    .clk(clk),
    .scan_en(scan_en),
    .flow_read_data(flow_read_data),
    .distance_read_data(distance_read_data),
    .row_capture(row_capture),
    .build_capture(build_capture),
    .exchange_capture(exchange_capture),
    .distance_shift(distance_shift),
    .column_pair(column_pair),
    .macro_group(macro_group),
    .flow_column(flow_column),
    .flow_row(flow_row),
    .distance_pair(distance_pair),
    .header_flow_difference(header_flow_difference),
    .lane_distance_difference(lane_distance_difference),
    .flow_difference(flow_difference)
  );

  // TRIAL EVALUATION
  logic             noise_step;
  logic             pair_valid;
  logic             pair_last;
  logic [4:0]       pair_index;
  logic [1:0][31:0] pair_half_delta;
  logic [1:0][5:0]  pair_facility;
  logic [1:0][26:0] noise;

  qap_top_evaluate u_evaluate (
    .clk(clk),
    .reset(reset),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .trial_start(trial_issue),
    .expect_sites(expect_sites),
    .pinv(inverse),
    .flow_row(flow_row),
    .distance_pair(distance_pair),
    .noise_step(noise_step),
    .distance_shift(distance_shift),
    .sites_valid(sites_valid),
    .sites_sum(sites_sum),
    .pair_valid(pair_valid),
    .pair_last(pair_last),
    .pair_index(pair_index),
    .pair_half_delta(pair_half_delta),
    .pair_facility(pair_facility)
  );

  qap_top_noise u_noise (
    .clk(clk),
    .reset(reset),
    .seed_load(run_start),
    .seed(seed_noise),
    .step(noise_step),
    .temperature(temperature),
    .noise(noise)
  );

  qap_top_accept u_accept (
    .clk(clk),
    .reset(reset),
    .trial_start(trial_issue),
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

  qap_top_cost u_cost (
    .clk(clk),
    .reset(reset),
    .run_start(run_start),
    .sites_valid(sites_valid),
    .sites_sum(sites_sum),
    .exchange(exchange),
    .exchange_delta(winner_delta),
    .cost(cost),
    .best_cost(best_cost),
    .initial_cost(initial_cost),
    .best_snapshot(best_snapshot)
  );

  // BROADCAST
  qap_top_broadcast u_broadcast (
    .clk(clk),
    .reset(reset),
    .trial_issue(trial_issue),
    .trial_fields(trial_fields),
    .sites_issue(sites_issue),
    .sweep_start(sweep_start),
    .sweep_fields(sweep_fields),
    .header_flow_difference(header_flow_difference),
    .column_pair(column_pair),
    .macro_group(macro_group),
    .flow_column(flow_column),
    .lane_distance_difference(lane_distance_difference),
    .flow_difference(flow_difference),
    .sweep_data_last(sweep_data_last),
    .sweep_complete(sweep_complete),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data)
  );

  // UNLOAD
  qap_top_unload u_unload (
    .clk(clk),
    .reset(reset),
    .unload_start(unload_start),
    .cost(cost),
    .best_cost(best_cost),
    .initial_cost(initial_cost),
    .trials(trials),
    .accepts(accepts),
    .cycles(cycles),
    .permutation(permutation),
    .best_permutation(best_permutation),
    .unload_valid(unload_valid),
    .unload_data(unload_data),
    .unload_ready(unload_ready),
    .unload_done(unload_done)
  );

endmodule
