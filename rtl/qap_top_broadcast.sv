// Broadcast sequencer and the broadcast output register.

module qap_top_broadcast
  import qap_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  // commands
  input  logic              trial_issue,
  input  logic [23:0]       trial_fields,          // a, la, a', la'
  input  logic              sites_issue,
  input  logic              sweep_start,
  input  logic [37:0]       sweep_fields,          // a, la, b, lb, a', la', write, build
  input  logic [3:0][8:0]   header_flow_difference,
  output logic [2:0]        column_pair,           // DATA beat fields for the row registers
  output logic [1:0]        macro_group,
  output logic [5:0]        flow_column,
  input  logic [LANES-1:0][8:0] lane_distance_difference,
  input  logic [8:0]        flow_difference,
  output logic              sweep_data_last,       // the last DATA beat is loaded in this cycle
  output logic              sweep_complete,        // the partitions' last write of the sweep
  // boundary
  output logic              bcast_valid,
  output logic [95:0]       bcast_data
);

  localparam int BEATS_PER_ROW = FACILITIES / LANES;
  localparam int BEATS_PER_PAIR = 8 / LANES;      // beats that cover one column pair
  localparam int BEAT_BITS = $clog2(SWEEP_BEATS);
  localparam int ROW_BEAT_BITS = $clog2(BEATS_PER_ROW);

  // DATA BEAT COUNT
  logic                 sending;
  logic [BEAT_BITS-1:0] beat;

  assign sweep_data_last = sending && (beat == BEAT_BITS'(SWEEP_BEATS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      beat <= '0;
    end else if (sweep_start) begin
      sending <= 1'b1;
      beat <= '0;
    end else if (sending) begin
      sending <= !sweep_data_last;
      beat <= beat + BEAT_BITS'(1);
    end
  end

  // DATA BEAT
  // Beat q of row r covers column pair q / BEATS_PER_PAIR and the macros of
  // group q mod BEATS_PER_PAIR. The first four beats of a row below 15 also
  // carry the flow difference of the next row for partitions 0 to 3.
  logic [ROW_BEAT_BITS-1:0] row_beat;
  logic [3:0]               row;

  assign row_beat = beat[ROW_BEAT_BITS-1:0];
  assign row = beat[BEAT_BITS-1 -: 4];
  assign column_pair = 3'(row_beat / BEATS_PER_PAIR);
  assign macro_group = 2'(row_beat % BEATS_PER_PAIR);

  logic [95:0] data_beat;
  logic        flow_valid;

  assign flow_valid = (row_beat < ROW_BEAT_BITS'(4)) && (row != 4'd15);
  assign flow_column = {row_beat[1:0], row + 4'd1};

  always_comb begin
    data_beat = '0;
    data_beat[95:92] = CMD_DATA;
    data_beat[9 * LANES - 1:0] = lane_distance_difference;
    if (flow_valid) begin
      data_beat[80:72] = flow_difference;
      data_beat[82:81] = row_beat[1:0];
      data_beat[83] = 1'b1;
    end
  end

  // HEADERS
  logic [95:0] trial_beat;
  logic [95:0] sweep_beat;
  logic [95:0] sites_beat;

  assign trial_beat = {CMD_TRIAL, 68'd0, trial_fields};
  assign sweep_beat = {CMD_SWEEP, 18'd0, header_flow_difference, sweep_fields};
  assign sites_beat = {CMD_SITES, 92'd0};

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      bcast_valid <= 1'b0;
      bcast_data <= '0;
    end else begin
      bcast_valid <= trial_issue || sites_issue || sweep_start || sending;
      if (trial_issue) begin
        bcast_data <= trial_beat;
      end else if (sites_issue) begin
        bcast_data <= sites_beat;
      end else if (sweep_start) begin
        bcast_data <= sweep_beat;
      end else if (sending) begin
        bcast_data <= data_beat;
      end else begin
        bcast_data <= '0;
      end
    end
  end

  // SWEEP COMPLETION
  // The partitions write the last DATA beat's entries SWEEP_WRITE_DELAY cycles
  // after it enters their input register.
  localparam int DRAIN_CYCLES = SWEEP_WRITE_DELAY + 2;

  logic [2:0] drain;

  assign sweep_complete = (drain == 3'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
    end else if (sweep_data_last) begin
      drain <= 3'(DRAIN_CYCLES);
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

endmodule
