// Control and status registers of the top station.

module qap_top_registers
  import qap_pkg::*;
  import qap_top_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  // station core side
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_refused,
  // run state and events
  input  logic [2:0]  state,
  input  logic        load_moving,        // a load beat moves in this cycle
  input  logic        perm_error_set,
  input  logic        perm_error_clear,
  input  logic        run_done_set,
  input  logic        frozen_set,
  input  logic        first_trial,        // from an accepted START to the first trial
  output logic        start,              // accepted START
  // status values
  input  logic [31:0] cost,
  input  logic [31:0] best_cost,
  input  logic [31:0] trials,
  input  logic [31:0] accepts,
  input  logic [31:0] temperature,
  input  logic [31:0] cycles,
  // run configuration
  output logic [31:0] start_temperature,
  output logic [15:0] alpha,
  output logic [15:0] steps,
  output logic [15:0] levels,
  output logic [31:0] seed_pick,
  output logic [31:0] seed_noise,
  output logic [31:0] target_cost,
  output logic        stop_on_target,
  input  logic        target_reached      // armed, and the best cost meets the target
);

  // ADDRESSES
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_T0 = 8'h03;
  localparam logic [7:0] ADDRESS_ALPHA = 8'h04;
  localparam logic [7:0] ADDRESS_STEPS = 8'h05;
  localparam logic [7:0] ADDRESS_LEVELS = 8'h06;
  localparam logic [7:0] ADDRESS_SEED_PICK = 8'h07;
  localparam logic [7:0] ADDRESS_SEED_NOISE = 8'h08;
  localparam logic [7:0] ADDRESS_COST = 8'h09;
  localparam logic [7:0] ADDRESS_BEST_COST = 8'h0A;
  localparam logic [7:0] ADDRESS_TRIALS = 8'h0B;
  localparam logic [7:0] ADDRESS_ACCEPTS = 8'h0C;
  localparam logic [7:0] ADDRESS_TEMPERATURE = 8'h0D;
  localparam logic [7:0] ADDRESS_CYCLES = 8'h0E;
  localparam logic [7:0] ADDRESS_TARGET_COST = 8'h11;
  localparam logic [7:0] ADDRESS_OPTIONS = 8'h12;

  localparam logic [31:0] IDENTITY = {ID_PREFIX, 8'(LANES), 5'd0, TOP_STATION};

  logic perm_error;
  logic start_refused;
  logic run_done;
  logic target_met;
  logic frozen;

  // ACCESS DECODE
  logic known_address;
  logic config_address;
  logic running;
  logic config_write;
  logic control_write;
  logic start_requested;
  logic clear;
  logic start_refusal;

  assign known_address = (reg_address <= ADDRESS_CYCLES) || (reg_address == ADDRESS_TARGET_COST) || (reg_address == ADDRESS_OPTIONS);
  assign config_address = ((reg_address >= ADDRESS_T0) && (reg_address <= ADDRESS_SEED_NOISE)) || (reg_address == ADDRESS_TARGET_COST) || (reg_address == ADDRESS_OPTIONS);
  assign running = (state == STATE_BUILD) || (state == STATE_ANNEAL) || (state == STATE_UNLOAD);
  assign config_write = reg_request && reg_write && config_address && !running;
  assign control_write = reg_request && reg_write && (reg_address == ADDRESS_CTRL);
  assign start_requested = control_write && reg_write_data[0];
  assign clear = control_write && reg_write_data[1];
  assign start = start_requested && (state == STATE_LOADED) && !load_moving;
  assign start_refusal = start_requested && !start;

  always_comb begin
    reg_refused = 1'b0;
    if (!known_address) begin
      reg_refused = 1'b1;
    end else if (reg_write) begin
      reg_refused = !(config_address || (reg_address == ADDRESS_CTRL)) || (config_address && running) || start_refusal;
    end
  end

  // CONFIGURATION BANK
  // The reset goes into the gate's enable, since the bank's reset is synchronous.
  logic config_clk;

  qap_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write || reset),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      start_temperature <= 32'h0000_1000;
      alpha <= 16'hF000;
      steps <= 16'd32;
      levels <= 16'd8;
      seed_pick <= 32'd1;
      seed_noise <= 32'd2;
      target_cost <= 32'd0;
      stop_on_target <= 1'b0;
    end else begin
      if (reg_address == ADDRESS_T0) begin
        start_temperature <= reg_write_data;
      end
      if (reg_address == ADDRESS_ALPHA) begin
        alpha <= reg_write_data[15:0];
      end
      if (reg_address == ADDRESS_STEPS) begin
        steps <= reg_write_data[15:0];
      end
      if (reg_address == ADDRESS_LEVELS) begin
        levels <= reg_write_data[15:0];
      end
      if (reg_address == ADDRESS_SEED_PICK) begin
        seed_pick <= reg_write_data;
      end
      if (reg_address == ADDRESS_SEED_NOISE) begin
        seed_noise <= reg_write_data;
      end
      if (reg_address == ADDRESS_TARGET_COST) begin
        target_cost <= reg_write_data;
      end
      if (reg_address == ADDRESS_OPTIONS) begin
        stop_on_target <= reg_write_data[0];
      end
    end
  end

  // STICKY STATUS BITS
  // CLEAR acts before the events of its own cycle. A load that completes with
  // an error as the next load's first beat moves leaves the flag clear.
  // FROZEN is cleared through first_trial, one cycle after the START.
  always_ff @(posedge clk) begin
    if (reset) begin
      perm_error <= 1'b0;
      start_refused <= 1'b0;
      run_done <= 1'b0;
      target_met <= 1'b0;
      frozen <= 1'b0;
    end else begin
      perm_error <= ((perm_error && !clear) || perm_error_set) && !perm_error_clear;
      start_refused <= (start_refused && !clear) || start_refusal;
      run_done <= (run_done && !clear && !start) || run_done_set;
      target_met <= (target_met && !clear && !start) || (run_done_set && target_reached);
      frozen <= (frozen && !clear && !first_trial) || frozen_set;
    end
  end

  // READ DATA
  always_comb begin
    case (reg_address)
      ADDRESS_ID: reg_read_data = IDENTITY;
      ADDRESS_STATUS: reg_read_data = {24'd0, target_met, run_done, start_refused, perm_error, frozen, state};
      ADDRESS_T0: reg_read_data = start_temperature;
      ADDRESS_ALPHA: reg_read_data = {16'd0, alpha};
      ADDRESS_STEPS: reg_read_data = {16'd0, steps};
      ADDRESS_LEVELS: reg_read_data = {16'd0, levels};
      ADDRESS_SEED_PICK: reg_read_data = seed_pick;
      ADDRESS_SEED_NOISE: reg_read_data = seed_noise;
      ADDRESS_COST: reg_read_data = cost;
      ADDRESS_BEST_COST: reg_read_data = best_cost;
      ADDRESS_TRIALS: reg_read_data = trials;
      ADDRESS_ACCEPTS: reg_read_data = accepts;
      ADDRESS_TEMPERATURE: reg_read_data = temperature;
      ADDRESS_CYCLES: reg_read_data = cycles;
      ADDRESS_TARGET_COST: reg_read_data = target_cost;
      ADDRESS_OPTIONS: reg_read_data = {31'd0, stop_on_target};
      default: reg_read_data = 32'd0;
    endcase
  end

endmodule
