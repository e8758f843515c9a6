// Row registers of F and D, and the differences that a sweep broadcasts.

module qap_top_rows
  import qap_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [511:0]           flow_read_data,       // F macro words, columns 0 to 63
  input  logic [511:0]           distance_read_data,   // D macro words, columns 0 to 63
  input  logic                   row_capture,          // F row a and D row la of a trial
  input  logic                   build_capture,        // F row j and D row p(j) of a build sweep
  input  logic                   exchange_capture,     // F row b and D row lb of an exchange
  input  logic                   distance_shift,       // move the next slot pair to the head
  input  logic [2:0]             column_pair,          // DATA beat fields
  input  logic [1:0]             macro_group,
  input  logic [5:0]             flow_column,
  output logic [63:0][7:0]       flow_row,             // F row a
  output logic [1:0][7:0]        distance_pair,        // D row la at the head slot pair
  output logic [3:0][8:0]        header_flow_difference,
  output logic [LANES-1:0][8:0]  lane_distance_difference,
  output logic [8:0]             flow_difference
);

  localparam int MACROS_PER_BEAT = LANES / 2;

  logic [63:0][7:0] flow_read;
  logic [63:0][7:0] distance_read;

  assign flow_read = flow_read_data;
  assign distance_read = distance_read_data;

  // F ROW A
  // A build sweep keeps F row j here, so that fd = F row a - F row b with F row b taken as zero.
  logic flow_row_clk;

  qap_clock_gate u_flow_row_gate (
    .clk(clk),
    .enable(row_capture || build_capture),
    .scan_en(scan_en),
    .gated_clk(flow_row_clk)
  );

  always_ff @(posedge flow_row_clk) begin
    flow_row <= flow_read;
  end

  // D ROW LA
  // The row turns by one slot pair for each pair of a trial, so that after
  // the 32 pairs it is back in place for an exchange.
  logic [63:0][7:0] distance_row;
  logic             distance_row_clk;

  qap_clock_gate u_distance_row_gate (
    .clk(clk),
    .enable(row_capture || distance_shift),
    .scan_en(scan_en),
    .gated_clk(distance_row_clk)
  );

  always_ff @(posedge distance_row_clk) begin
    if (row_capture) begin
      distance_row <= distance_read;
    end else begin
      distance_row <= {distance_row[1:0], distance_row[63:2]};
    end
  end

  assign distance_pair = distance_row[1:0];

  // F ROW B
  logic [63:0][7:0] partner_row;
  logic             partner_row_clk;

  qap_clock_gate u_partner_row_gate (
    .clk(clk),
    .enable(exchange_capture),
    .scan_en(scan_en),
    .gated_clk(partner_row_clk)
  );

  always_ff @(posedge partner_row_clk) begin
    partner_row <= flow_read;
  end

  // D ROW LB
  // A build sweep keeps D row p(j) here, so that dd = D row lb - D row la with D row la taken as zero.
  logic [63:0][7:0] target_row;
  logic             target_row_clk;
  logic             building;

  qap_clock_gate u_target_row_gate (
    .clk(clk),
    .enable(build_capture || exchange_capture),
    .scan_en(scan_en),
    .gated_clk(target_row_clk)
  );

  always_ff @(posedge target_row_clk) begin
    target_row <= distance_read;
    building <= build_capture;
  end

  // HEADER
  // The header leaves as the rows are captured, so its differences come from the macro outputs.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (build_capture) begin
        header_flow_difference[p] = {1'b0, flow_read[16 * p]};
      end else begin
        header_flow_difference[p] = {1'b0, flow_row[16 * p]} - {1'b0, flow_read[16 * p]};
      end
    end
  end

  // DATA BEAT
  // Lane l covers macro group * LANES / 2 + l / 2 and column 2 * column_pair + l mod 2 of it.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [5:0] column;
      logic [7:0] subtrahend;
      column = {2'(int'(macro_group) * MACROS_PER_BEAT + l / 2), column_pair, 1'(l % 2)};
      subtrahend = building ? 8'd0 : distance_row[column];
      lane_distance_difference[l] = {1'b0, target_row[column]} - {1'b0, subtrahend};
    end
  end

  logic [7:0] flow_subtrahend;

  assign flow_subtrahend = building ? 8'd0 : partner_row[flow_column];
  assign flow_difference = {1'b0, flow_row[flow_column]} - {1'b0, flow_subtrahend};

endmodule
