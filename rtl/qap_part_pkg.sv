// Sizes of the annealing partition derived from the shared constants.
package qap_part_pkg;

  import qap_pkg::*;

  localparam int MACROS = 4;
  localparam int ADDRESS_BITS = 7;
  localparam int LANE_MACROS = LANES / 2;           // macros written by one DATA beat
  localparam int GROUPS = MACROS / LANE_MACROS;     // DATA beats for one column pair
  localparam int LANE_BITS = $clog2(LANES);
  localparam int BEAT_BITS = $clog2(SWEEP_BEATS);
  localparam int PAIRS = FACILITIES / 2;            // return beats of a trial
  localparam int CHAIN_PAIRS = PAIRS / MACROS;      // row buffer pairs behind one macro

endpackage
