// Load stream controller with diagonal zeroing and the permutation check.

module qap_top_load (
  input  logic         clk,
  input  logic         reset,
  input  logic         load_valid,
  input  logic [63:0]  load_data,
  input  logic         load_ready,
  input  logic         loading,               // state is LOADING
  output logic         load_moving,
  output logic         load_first_beat,       // a moving beat begins a new load
  output logic         load_done,             // the last beat has been checked
  output logic         load_perm_error,       // with load_done
  // matrix writes, valid in the cycle after the fourth beat of a word moved
  output logic         matrix_write,
  output logic         matrix_write_distance,
  output logic         matrix_write_half,
  output logic [5:0]   matrix_write_row,
  output logic [255:0] matrix_write_data,
  // permutation writes
  output logic         permutation_write,
  output logic [2:0]   permutation_write_group,
  output logic [7:0][5:0] permutation_write_data
);

  localparam int LOAD_BEATS = 1032;
  localparam int MATRIX_BEATS = 1024;

  logic [10:0] count;          // beats moved in this load
  logic [63:0] beat;
  logic [10:0] beat_index;
  logic        beat_valid;
  logic [191:0] gather;        // first three beats of a word
  logic [63:0] seen;           // locations given so far
  logic        check_pending;

  // PORT STAGE
  // load_valid arrives late in the cycle, so everything that a moving beat
  // loads is formed from registers alone, and the port only enables it.
  logic first_position;          // the next beat to move begins a new load

  assign first_position = !loading || (count == 11'(LOAD_BEATS));
  assign load_moving = load_valid && load_ready;
  assign load_first_beat = load_moving && first_position;

  // Beat n carries row n / 8 of its matrix, entries 8 (n mod 8) to 8 (n mod 8) + 7.
  logic [7:0] diagonal;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      diagonal[e] = (count < 11'(MATRIX_BEATS)) && ({count[2:0], 3'(e)} == count[8:3]);
    end
  end

  logic [10:0] moving_index;
  logic [10:0] next_count;
  logic        next_matrix_write;

  assign moving_index = first_position ? 11'd0 : count;
  assign next_count = moving_index + 11'd1;
  assign next_matrix_write = (moving_index < 11'(MATRIX_BEATS)) && (moving_index[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      beat_valid <= 1'b0;
      matrix_write <= 1'b0;
    end else begin
      beat_valid <= load_moving;
      matrix_write <= load_moving && next_matrix_write;
      if (load_moving) begin
        count <= next_count;
      end
    end
  end

  // A first beat is beat 0 whatever count holds, so it takes the mask of F row 0.
  logic [7:0] moving_diagonal;

  assign moving_diagonal = first_position ? 8'h01 : diagonal;

  always_ff @(posedge clk) begin
    if (load_moving) begin
      beat_index <= moving_index;
      matrix_write_distance <= moving_index[9];
      matrix_write_half <= moving_index[2];
      matrix_write_row <= moving_index[8:3];
      for (int e = 0; e < 8; e++) begin
        beat[8 * e +: 8] <= moving_diagonal[e] ? 8'd0 : load_data[8 * e +: 8];
      end
    end
  end

  // GATHER
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      case (beat_index[1:0])
        2'd0: gather[63:0] <= beat;
        2'd1: gather[127:64] <= beat;
        2'd2: gather[191:128] <= beat;
        default: ;
      endcase
    end
  end

  assign matrix_write_data = {beat, gather};

  // PERMUTATION
  assign permutation_write = beat_valid && (beat_index >= 11'(MATRIX_BEATS));
  assign permutation_write_group = beat_index[2:0];

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      permutation_write_data[e] = beat[8 * e +: 6];
    end
  end

  // The permutation is valid when its 64 locations cover every location.
  logic [63:0] beat_locations;

  always_comb begin
    beat_locations = '0;
    for (int e = 0; e < 8; e++) begin
      beat_locations[beat[8 * e +: 6]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (permutation_write) begin
      seen <= (beat_index[2:0] == 3'd0) ? beat_locations : (seen | beat_locations);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= permutation_write && (beat_index == 11'(LOAD_BEATS - 1)) && !load_first_beat;
    end
  end

  assign load_done = check_pending && !load_first_beat;
  assign load_perm_error = !(&seen);

endmodule
