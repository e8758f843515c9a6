--- a/rtl/qap_top.sv
+++ b/rtl/qap_top.sv
@@ -105,6 +105,8 @@
   logic [31:0] target_cost;
   logic        stop_on_target;
   logic        target_reached;
+  logic        frozen_set;
+  logic        first_trial;
 
   qap_top_registers u_registers (
     .clk(clk),
@@ -121,6 +123,8 @@
     .perm_error_set(load_done && load_perm_error),
     .perm_error_clear(load_first_beat),
     .run_done_set(unload_done),
+    .frozen_set(frozen_set),
+    .first_trial(first_trial),
     .start(start),
     .cost(cost),
     .best_cost(best_cost),
@@ -207,6 +211,7 @@
   logic        first_level;
   logic        next_level;
   logic        unload_start;
+  logic        level_begun;
 
   qap_top_control u_control (
     .clk(clk),
@@ -256,6 +261,9 @@
     .winner_facility(winner_facility),
     .first_level(first_level),
     .next_level(next_level),
+    .level_begun(level_begun),
+    .frozen_set(frozen_set),
+    .first_trial(first_trial),
     .unload_start(unload_start),
     .unload_done(unload_done),
     .trials(trials),
@@ -281,7 +289,8 @@
     .next_level(next_level),
     .start_temperature(start_temperature),
     .alpha(alpha),
-    .temperature(temperature)
+    .temperature(temperature),
+    .level_begun(level_begun)
   );
 
   // PERMUTATION
--- a/rtl/qap_top_control.sv
+++ b/rtl/qap_top_control.sv
@@ -56,6 +56,10 @@
   // cooling
   output logic        first_level,
   output logic        next_level,
+  input  logic        level_begun,        // the cycle after a level start
+  // frozen level
+  output logic        frozen_set,
+  output logic        first_trial,        // from an accepted START to the first trial
   // unload
   output logic        unload_start,
   input  logic        unload_done,
@@ -78,7 +82,6 @@
   phase_t     phase;
   logic [1:0] wait_count;
   logic       build_final;         // the read of row 63 is issued
-  logic       first_trial;
   logic [15:0] level_count;        // temperatures begun
   logic [15:0] level_trials;       // trials begun at this temperature
   logic       anneal_active;       // from the first trial's start to the last one's end
@@ -263,6 +266,26 @@
     end
   end
 
+  // LEVEL WITHOUT AN ACCEPT
+  // Built from spare cells by a metal-only ECO, so every term is a register
+  // or an early net: the cooling count marks the cycle after a level start,
+  // and phase EXCHANGE the cycles after an accept. A level is judged frozen
+  // in the cycle after its last trial completes, either at the next level's
+  // start or where anneal_active has fallen at the end of the run.
+  // The register holds the complement, as the spare flip-flop does.
+  logic level_quiet_n;
+  logic level_quiet;               // no accept since this level's first trial
+  logic in_exchange;
+
+  assign level_quiet = ~level_quiet_n;
+  assign in_exchange = phase[2] & phase[1];
+
+  always_ff @(posedge clk) begin
+    level_quiet_n <= ~(anneal_active & (level_begun | (level_quiet & ~in_exchange)));
+  end
+
+  assign frozen_set = level_quiet & (level_begun | ~anneal_active);
+
   // TRIAL REGISTERS
   always_ff @(posedge clk) begin
     if (trial_issue) begin
--- a/rtl/qap_top_cooling.sv
+++ b/rtl/qap_top_cooling.sv
@@ -8,7 +8,8 @@
   input  logic        next_level,         // a trial starts a new temperature
   input  logic [31:0] start_temperature,
   input  logic [15:0] alpha,
-  output logic [31:0] temperature
+  output logic [31:0] temperature,
+  output logic        level_begun         // the cycle after a level start
 );
 
   // The next temperature (T * ALPHA) >> 16 is formed by shift and add, one
@@ -22,6 +23,9 @@
 
   assign added = partial + (multiplier[0] ? {1'b0, temperature} : 33'd0);
 
+  // The count is 16 only in the cycle after a level start.
+  assign level_begun = remaining[4];
+
   always_ff @(posedge clk) begin
     if (reset || run_start) begin
       temperature <= '0;
--- a/rtl/qap_top_registers.sv
+++ b/rtl/qap_top_registers.sv
@@ -20,6 +20,8 @@
   input  logic        perm_error_set,
   input  logic        perm_error_clear,
   input  logic        run_done_set,
+  input  logic        frozen_set,
+  input  logic        first_trial,        // from an accepted START to the first trial
   output logic        start,              // accepted START
   // status values
   input  logic [31:0] cost,
@@ -65,6 +67,10 @@
   logic start_refused;
   logic run_done;
   logic target_met;
+  logic frozen_n;                  // complement, as the spare flip-flop holds it
+  logic frozen;
+
+  assign frozen = ~frozen_n;
 
   // ACCESS DECODE
   logic known_address;
@@ -147,17 +153,21 @@
   // STICKY STATUS BITS
   // CLEAR acts before the events of its own cycle. A load that completes with
   // an error as the next load's first beat moves leaves the flag clear.
+  // FROZEN is cleared by first_trial, the registered stand-in for START that
+  // the ECO taps, one cycle after the START itself.
   always_ff @(posedge clk) begin
     if (reset) begin
       perm_error <= 1'b0;
       start_refused <= 1'b0;
       run_done <= 1'b0;
       target_met <= 1'b0;
+      frozen_n <= 1'b1;
     end else begin
       perm_error <= ((perm_error && !clear) || perm_error_set) && !perm_error_clear;
       start_refused <= (start_refused && !clear) || start_refusal;
       run_done <= (run_done && !clear && !start) || run_done_set;
       target_met <= (target_met && !clear && !start) || (run_done_set && target_reached);
+      frozen_n <= !((frozen && !clear && !first_trial) || frozen_set);
     end
   end
 
@@ -165,7 +175,7 @@
   always_comb begin
     case (reg_address)
       ADDRESS_ID: reg_read_data = IDENTITY;
-      ADDRESS_STATUS: reg_read_data = {24'd0, target_met, run_done, start_refused, perm_error, 1'b0, state};
+      ADDRESS_STATUS: reg_read_data = {24'd0, target_met, run_done, start_refused, perm_error, frozen, state};
       ADDRESS_T0: reg_read_data = start_temperature;
       ADDRESS_ALPHA: reg_read_data = {16'd0, alpha};
       ADDRESS_STEPS: reg_read_data = {16'd0, steps};
