// Tile states as the STATUS register shows them.
package qap_top_pkg;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LOADING = 3'd1;
  localparam logic [2:0] STATE_LOADED = 3'd2;
  localparam logic [2:0] STATE_BUILD = 3'd3;
  localparam logic [2:0] STATE_ANNEAL = 3'd4;
  localparam logic [2:0] STATE_UNLOAD = 3'd5;

endpackage
