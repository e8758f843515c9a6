// Site and column captures of the partition's rows and the slot terms formed from them.
module qap_part_capture
  import qap_pkg::*;
  import qap_part_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [LANES-1:0][31:0]  lanes,
  input  logic                    site_hit,
  input  logic [LANE_BITS-1:0]    site_lane,
  input  logic                    column_hit,
  input  logic [LANE_BITS-1:0]    column_lane,
  input  logic                    column_capture,
  input  logic [1:0]              column_macro,
  input  logic                    column_half,
  input  logic [MACROS-1:0][63:0] read_data,
  input  logic                    finalize,
  input  logic                    finalize_site,
  input  logic                    finalize_next,
  input  logic                    trial_load,
  input  logic                    sites_step,
  input  logic                    sites_first,
  output logic [ROWS-1:0][31:0]   slot_terms,      // H[i][la] - H[i][p(i)] of the trial
  output logic [31:0]             a_site,          // H[a][la] of the trial
  output logic [31:0]             sites_sum
);

  // CLOCK GATES
  logic entry_clk;
  logic site_clk;
  logic term_clk;
  logic next_site_clk;
  logic load_clk;
  logic sum_clk;

  qap_clock_gate u_entry_gate (
    .clk(clk),
    .enable(site_hit || column_hit || column_capture),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  qap_clock_gate u_site_gate (
    .clk(clk),
    .enable(finalize_site || column_capture || sites_step),
    .scan_en(scan_en),
    .gated_clk(site_clk)
  );

  qap_clock_gate u_term_gate (
    .clk(clk),
    .enable(finalize),
    .scan_en(scan_en),
    .gated_clk(term_clk)
  );

  qap_clock_gate u_next_site_gate (
    .clk(clk),
    .enable(finalize && finalize_next),
    .scan_en(scan_en),
    .gated_clk(next_site_clk)
  );

  qap_clock_gate u_load_gate (
    .clk(clk),
    .enable(trial_load),
    .scan_en(scan_en),
    .gated_clk(load_clk)
  );

  qap_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sites_step),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  // ENTRIES OF THE ROW IN PROGRESS
  logic [31:0] sites [ROWS];      // row 0 at the head when at rest
  logic [31:0] site_entry;
  logic [31:0] column_entry;
  logic [63:0] column_pair;
  logic [31:0] column_word;

  assign column_pair = read_data[column_macro];
  assign column_word = column_half ? column_pair[63:32] : column_pair[31:0];

  always_ff @(posedge entry_clk) begin
    if (site_hit) begin
      site_entry <= lanes[site_lane];
    end
    else if (column_capture) begin
      site_entry <= sites[0];
    end
    if (column_hit) begin
      column_entry <= lanes[column_lane];
    end
    else if (column_capture) begin
      column_entry <= column_word;
    end
  end

  // SITE CHAIN
  // A sweep shifts each new site in at the tail. The column reads and the site sum rotate
  // the chain once round, which brings row n to the head in step n.
  always_ff @(posedge site_clk) begin
    for (int i = 0; i < ROWS - 1; i++) begin
      sites[i] <= sites[i + 1];
    end
    sites[ROWS - 1] <= finalize_site ? site_entry : sites[0];
  end

  // NEXT SLOT TERMS
  logic [31:0] next_terms [ROWS];
  logic [31:0] next_a_site;

  always_ff @(posedge term_clk) begin
    for (int i = 0; i < ROWS - 1; i++) begin
      next_terms[i] <= next_terms[i + 1];
    end
    next_terms[ROWS - 1] <= column_entry - site_entry;
  end

  always_ff @(posedge next_site_clk) begin
    next_a_site <= site_entry;
  end

  // TRIAL LOAD
  always_ff @(posedge load_clk) begin
    for (int i = 0; i < ROWS; i++) begin
      slot_terms[i] <= next_terms[i];
    end
    a_site <= next_a_site;
  end

  // SITE SUM
  always_ff @(posedge sum_clk) begin
    if (sites_first) begin
      sites_sum <= sites[0];
    end
    else begin
      sites_sum <= sites_sum + sites[0];
    end
  end

endmodule
