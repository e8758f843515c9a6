// Shared sizes and command codes of the annealing tile.
package qap_pkg;

  // SIZES
  localparam int FACILITIES = 64;
  localparam int PARTITIONS = 4;
  localparam int ROWS = FACILITIES / PARTITIONS;     // rows of H in one partition
  localparam int LANES = 8;
  localparam int ENTRY_BITS = 32;
  localparam int INDEX_BITS = 6;
  localparam int DIFF_BITS = 9;
  localparam int SWEEP_BEATS = FACILITIES * ROWS / LANES;

  // BOUNDARY
  localparam int BCAST_BITS = 96;
  localparam int RET_BITS = 64;
  localparam int SWEEP_WRITE_DELAY = 3;              // DATA beat in partition input register to its write

  // BROADCAST COMMANDS
  localparam logic [3:0] CMD_TRIAL = 4'd1;
  localparam logic [3:0] CMD_SWEEP = 4'd2;
  localparam logic [3:0] CMD_DATA = 4'd3;
  localparam logic [3:0] CMD_SITES = 4'd4;

  // RING
  localparam logic [2:0] TOP_STATION = 3'd4;
  localparam int RING_LATENCY = 12;
  localparam logic [15:0] ID_PREFIX = 16'h5150;

endpackage
