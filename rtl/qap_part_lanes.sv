// Update lanes that add the product of a flow and a distance difference to each entry.
module qap_part_lanes
  import qap_pkg::*;
  import qap_part_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [1:0]               part_id,
  input  logic [BCAST_BITS-1:0]    command,
  input  logic                     header_load,
  input  logic                     beat_valid,
  input  logic                     row_start,
  input  logic                     valid1,
  input  logic                     group1,
  input  logic                     valid2,
  input  logic                     write2,
  input  logic [MACROS-1:0][63:0]  read_data,
  output logic [LANES-1:0][31:0]   sum
);

  // CLOCK GATES
  logic load_clk;
  logic stage1_clk;
  logic stage2_clk;

  qap_clock_gate u_load_gate (
    .clk(clk),
    .enable(header_load || beat_valid),
    .scan_en(scan_en),
    .gated_clk(load_clk)
  );

  qap_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(valid1),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  qap_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(valid2),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  // FLOW DIFFERENCE OF THE ROW
  logic [8:0]        header_flow;
  logic              beat_flow;
  logic signed [8:0] flow_next;
  logic signed [8:0] flow;

  assign header_flow = command[38 + 9 * part_id +: 9];
  assign beat_flow = command[83] && command[82:81] == part_id;

  always_ff @(posedge load_clk) begin
    if (header_load) begin
      flow_next <= header_flow;
    end
    else if (beat_flow) begin
      flow_next <= command[80:72];
    end
  end

  always_ff @(posedge load_clk) begin
    if (row_start) begin
      flow <= flow_next;
    end
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int MACRO = l / 2;
    localparam int HALF = l % 2;

    logic signed [8:0]  distance;
    logic signed [16:0] product;
    logic [31:0]        entry;
    logic [31:0]        old;
    logic [31:0]        increment;
    logic [31:0]        total;

    always_ff @(posedge load_clk) begin
      if (beat_valid) begin
        distance <= command[9 * l +: 9];
      end
    end

    // Old entry from the lane's macro in the beat's group
    if (GROUPS == 1) begin : g_single
      assign entry = read_data[MACRO][32 * HALF +: 32];
    end
    else begin : g_grouped
      assign entry = group1 ? read_data[MACRO + LANE_MACROS][32 * HALF +: 32] : read_data[MACRO][32 * HALF +: 32];
    end

    always_ff @(posedge stage1_clk) begin
      product <= flow * distance;
      old <= entry;
    end

    assign increment = {{15{product[16]}}, product};

    always_ff @(posedge stage2_clk) begin
      if (write2) begin
        total <= increment;
      end
      else begin
        total <= old + increment;
      end
    end

    assign sum[l] = total;
  end

endmodule
