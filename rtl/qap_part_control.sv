// Command decode and the sweep, trial and site sequencers of a partition.
module qap_part_control
  import qap_pkg::*;
  import qap_part_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    checks_armed,    // rst_n pin, read by the timing checks alone
  input  logic [1:0]              part_id,
  input  logic                    command_valid,
  input  logic [BCAST_BITS-1:0]   command,

  // SWEEP
  output logic                    header_load,
  output logic                    beat_valid,      // DATA beat in the input register
  output logic [ADDRESS_BITS-1:0] beat_address,
  output logic                    beat_group,
  output logic                    row_start,
  output logic                    lane_valid1,
  output logic                    lane_group1,
  output logic                    lane_valid2,
  output logic                    lane_write2,
  output logic                    write_valid,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic                    write_group,
  output logic                    site_hit,
  output logic [LANE_BITS-1:0]    site_lane,
  output logic                    column_hit,
  output logic [LANE_BITS-1:0]    column_lane,
  output logic                    buffer_capture,
  output logic                    finalize,
  output logic                    finalize_site,
  output logic                    finalize_next,

  // TRIAL
  output logic                    trial_load,
  output logic                    pair_valid,
  output logic [4:0]              pair,
  output logic                    refill_read,
  output logic [ADDRESS_BITS-1:0] refill_address,
  output logic                    column_read,
  output logic [1:0]              column_macro,
  output logic [ADDRESS_BITS-1:0] column_address,
  output logic                    column_half,
  output logic                    column_capture,
  output logic                    stream_valid,
  output logic [1:0]              stream_macro,
  output logic                    stream_rotate,
  output logic                    a_owner,
  output logic                    slot_valid,
  output logic [ROWS-1:0][5:0]    location,

  // SITES
  output logic                    sites_step,
  output logic                    sites_first,
  output logic                    sites_return,

  // COUNTS
  output logic                    sweep_done,
  output logic                    trial_received
);

  // COMMAND DECODE
  logic [3:0] code;
  logic       trial_command;
  logic       sweep_command;
  logic       sites_command;

  assign code = command[95:92];
  assign trial_command = command_valid && code == CMD_TRIAL;
  assign sweep_command = command_valid && code == CMD_SWEEP;
  assign sites_command = command_valid && code == CMD_SITES;

  assign header_load = sweep_command;
  assign trial_received = trial_command;

  // Header fields
  logic [5:0] sweep_a;
  logic [5:0] sweep_la;
  logic [5:0] sweep_b;
  logic [5:0] sweep_lb;
  logic [5:0] sweep_next;
  logic [5:0] sweep_next_location;
  logic       sweep_write;
  logic       sweep_build;
  logic [5:0] trial_a;
  logic [5:0] trial_next;
  logic [5:0] trial_next_location;

  assign sweep_a = command[5:0];
  assign sweep_la = command[11:6];
  assign sweep_b = command[17:12];
  assign sweep_lb = command[23:18];
  assign sweep_next = command[29:24];
  assign sweep_next_location = command[35:30];
  assign sweep_write = command[36];
  assign sweep_build = command[37];
  assign trial_a = command[5:0];
  assign trial_next = command[17:12];
  assign trial_next_location = command[23:18];

  // LOCATIONS OF OWN ROWS
  logic       move_a;
  logic       move_b;
  logic [5:0] a_target;

  assign move_a = sweep_command && sweep_a[5:4] == part_id;
  assign move_b = sweep_command && !sweep_build && sweep_b[5:4] == part_id;
  assign a_target = sweep_build ? sweep_la : sweep_lb;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (move_a && sweep_a[3:0] == 4'(i)) begin
        location[i] <= a_target;
      end
      if (move_b && sweep_b[3:0] == 4'(i)) begin
        location[i] <= sweep_la;
      end
    end
  end

  // NEXT FACILITY
  logic       next_owner;
  logic [3:0] next_row;
  logic [5:0] next_location;
  logic       write_mode;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_owner <= 1'b0;
      a_owner <= 1'b0;
    end
    else if (sweep_command) begin
      next_owner <= sweep_next[5:4] == part_id;
    end
    else if (trial_command) begin
      next_owner <= trial_next[5:4] == part_id;
      a_owner <= trial_a[5:4] == part_id;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_command) begin
      next_row <= sweep_next[3:0];
      next_location <= sweep_next_location;
      write_mode <= sweep_write;
    end
    else if (trial_command) begin
      next_row <= trial_next[3:0];
      next_location <= trial_next_location;
    end
  end

  // SWEEP SEQUENCER
  // The DATA beats follow the header on consecutive cycles, so the beat count alone
  // tells which beat is in the input register.
  logic                 sweep_active;
  logic [BEAT_BITS-1:0] beat;
  logic [3:0]           beat_row;
  logic [2:0]           beat_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
      beat <= '0;
    end
    else if (sweep_command) begin
      sweep_active <= 1'b1;
      beat <= '0;
    end
    else if (sweep_active) begin
      beat <= beat + 1'b1;
      if (&beat) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign beat_row = beat[BEAT_BITS-1 -: 4];
  assign beat_pair = beat[BEAT_BITS-5 -: 3];
  assign beat_group = GROUPS == 2 ? beat[0] : 1'b0;
  assign beat_address = {beat_row, beat_pair};
  assign beat_valid = sweep_active;
  assign row_start = sweep_active && beat_pair == 3'd0 && !beat_group;

  // Beat fields carried down the lane stages
  typedef struct packed {
    logic                    write;
    logic [ADDRESS_BITS-1:0] address;
    logic                    group;
    logic                    site_hit;
    logic [LANE_BITS-1:0]    site_lane;
    logic                    column_hit;
    logic [LANE_BITS-1:0]    column_lane;
    logic                    buffer_hit;
    logic                    next_row_hit;
    logic                    row_end;
    logic                    last;
  } stage_t;

  logic [5:0] row_location;
  stage_t stage0;

  // A location's lane is its macro within the beat's group and its half of the word.
  assign row_location = location[beat_row];
  assign stage0.write = write_mode;
  assign stage0.address = beat_address;
  assign stage0.group = beat_group;
  assign stage0.site_hit = row_location[3:1] == beat_pair && (GROUPS == 1 || row_location[5] == beat_group);
  assign stage0.site_lane = LANE_BITS'({row_location[5:4], row_location[0]});
  assign stage0.column_hit = next_location[3:1] == beat_pair && (GROUPS == 1 || next_location[5] == beat_group);
  assign stage0.column_lane = LANE_BITS'({next_location[5:4], next_location[0]});
  assign stage0.next_row_hit = beat_row == next_row;
  assign stage0.buffer_hit = next_owner && stage0.next_row_hit;
  assign stage0.row_end = beat_pair == 3'd7 && (GROUPS == 1 || beat_group);
  assign stage0.last = &beat;

  // Lane stages
  logic       valid1;
  logic       valid2;
  logic       valid3;
  stage_t stage1;
  stage_t stage2;
  stage_t stage3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end
    else begin
      valid1 <= sweep_active;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= stage0;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign lane_valid1 = valid1;
  assign lane_group1 = stage1.group;
  assign lane_valid2 = valid2;
  assign lane_write2 = stage2.write;
  assign write_valid = valid3;
  assign write_address = stage3.address;
  assign write_group = stage3.group;
  assign site_hit = valid3 && stage3.site_hit;
  assign site_lane = stage3.site_lane;
  assign column_hit = valid3 && stage3.column_hit;
  assign column_lane = stage3.column_lane;
  assign buffer_capture = valid3 && stage3.buffer_hit;
  assign sweep_done = valid3 && stage3.last;

  // TRIAL SEQUENCER
  always_ff @(posedge clk) begin
    if (reset) begin
      trial_load <= 1'b0;
      pair_valid <= 1'b0;
      pair <= '0;
    end
    else begin
      trial_load <= trial_command;
      if (trial_command) begin
        pair_valid <= 1'b1;
        pair <= '0;
      end
      else if (pair_valid) begin
        pair <= pair + 1'b1;
        if (&pair) begin
          pair_valid <= 1'b0;
        end
      end
    end
  end

  // Refill of the next row, one word a cycle in location order
  assign refill_read = pair_valid && next_owner;
  assign refill_address = {next_row, pair[2:0]};

  // Column reads in the cycles the refill leaves to the column's macro
  logic       column_pending;
  logic [3:0] column_row;
  logic [3:0] capture_row;

  assign column_macro = next_location[5:4];
  assign column_address = {column_row, next_location[3:1]};
  assign column_half = next_location[0];
  assign column_read = column_pending && !(refill_read && pair[4:3] == column_macro);

  always_ff @(posedge clk) begin
    if (reset) begin
      column_pending <= 1'b0;
      column_row <= '0;
    end
    else if (trial_command) begin
      column_pending <= 1'b1;
      column_row <= '0;
    end
    else if (column_read) begin
      column_row <= column_row + 1'b1;
      if (&column_row) begin
        column_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      column_capture <= 1'b0;
    end
    else begin
      column_capture <= column_read;
    end
  end

  always_ff @(posedge clk) begin
    capture_row <= column_row;
  end

  // Stream stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
      slot_valid <= 1'b0;
    end
    else begin
      stream_valid <= pair_valid;
      slot_valid <= stream_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_macro <= pair[4:3];
  end

  assign stream_rotate = stream_valid && (a_owner || next_owner);

  // ROW FINALIZE
  // Rows finish in order in both the sweep and the column reads, so the captures shift
  // into chains instead of being addressed.
  logic row_done;

  assign row_done = valid3 && stage3.row_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      finalize <= 1'b0;
      finalize_site <= 1'b0;
      finalize_next <= 1'b0;
    end
    else begin
      finalize <= row_done || column_capture;
      finalize_site <= row_done;
      finalize_next <= row_done ? stage3.next_row_hit : column_capture && capture_row == next_row;
    end
  end

  // SITES SEQUENCER
  logic       sites_active;
  logic [3:0] sites_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      sites_active <= 1'b0;
      sites_count <= '0;
      sites_return <= 1'b0;
    end
    else begin
      sites_return <= sites_active && &sites_count;
      if (sites_command) begin
        sites_active <= 1'b1;
        sites_count <= '0;
      end
      else if (sites_active) begin
        sites_count <= sites_count + 1'b1;
        if (&sites_count) begin
          sites_active <= 1'b0;
        end
      end
    end
  end

  assign sites_step = sites_active;
  assign sites_first = sites_count == 4'd0;

  // COMMAND TIMING CHECKS
  // A trial may be followed in its last refill cycle, and a TRIAL or SITES may follow a
  // sweep once its last beat has left the lanes. The checks wait for the reset pin, since
  // before the first reset every register, the synchronized reset too, may hold any value.
  logic busy;

  assign busy = (pair_valid && !(&pair)) || sites_active || sweep_active;

  always_ff @(posedge clk) begin
    if (checks_armed && !reset && sweep_active) begin
      assert (command_valid && code == CMD_DATA)
        else $error("qap_part: DATA beat missing in a sweep");
    end
    if (checks_armed && !reset && command_valid && code != CMD_DATA) begin
      assert (!busy)
        else $error("qap_part: command while a trial, site sum or sweep is in progress");
    end
    if (checks_armed && !reset && (trial_command || sites_command)) begin
      assert (!(valid1 || valid2 || valid3))
        else $error("qap_part: command before the last write of a sweep");
    end
  end

endmodule
