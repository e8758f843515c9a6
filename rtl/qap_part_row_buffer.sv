// Row buffer of 64 entries that is filled by the sweep or the refill and read in location order.
module qap_part_row_buffer
  import qap_pkg::*;
  import qap_part_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    capture,         // beat of the next row at the write stage
  input  logic                    capture_group,
  input  logic [LANES-1:0][31:0]  lanes,
  input  logic                    rotate,
  input  logic [1:0]              refill_macro,
  input  logic [MACROS-1:0][63:0] read_data,
  output logic [63:0]             head
);

  // The buffer is four chains of eight entry pairs, one chain for each macro. At rest pair
  // 8m + n of chain m holds entries 16m + 2n and 16m + 2n + 1. The sweep shifts each chain
  // eight times from its tail, and a trial rotates the whole buffer by 32 pairs, so both
  // leave it at rest without any write decode. The refill enters at the last tail.
  logic [MACROS-1:0][63:0] chain_head;
  logic [63:0]             refill;

  assign refill = read_data[refill_macro];
  assign head = chain_head[0];

  for (genvar m = 0; m < MACROS; m++) begin : g_chain
    localparam logic GROUP = 1'(m / LANE_MACROS);
    localparam int LANE = 2 * (m % LANE_MACROS);

    logic        shift_in;
    logic        chain_clk;
    logic [63:0] rotate_input;
    logic [63:0] tail_input;
    logic [63:0] pairs [CHAIN_PAIRS];

    assign shift_in = capture && (GROUPS == 1 || capture_group == GROUP);

    qap_clock_gate u_gate (
      .clk(clk),
      .enable(shift_in || rotate),
      .scan_en(scan_en),
      .gated_clk(chain_clk)
    );

    if (m == MACROS - 1) begin : g_last
      assign rotate_input = refill;
    end
    else begin : g_inner
      assign rotate_input = chain_head[m + 1];
    end

    assign tail_input = rotate ? rotate_input : {lanes[LANE + 1], lanes[LANE]};

    always_ff @(posedge chain_clk) begin
      for (int n = 0; n < CHAIN_PAIRS - 1; n++) begin
        pairs[n] <= pairs[n + 1];
      end
      pairs[CHAIN_PAIRS - 1] <= tail_input;
    end

    assign chain_head[m] = pairs[0];
  end

endmodule
