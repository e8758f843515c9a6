// Annealing partition holding sixteen rows of the local-field matrix.
module qap_part
  import qap_pkg::*;
  import qap_part_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [1:0]  part_id,          // static
  input  logic        bcast_valid,
  input  logic [95:0] bcast_data,
  output logic        ret_valid,
  output logic [63:0] ret_data,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        scan_ring_in,
  output logic        scan_ring_out
);

  // RESETS
  logic core_reset;
  logic ring_reset;

  qap_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  qap_reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .test_mode(test_mode),
    .reset(ring_reset)
  );

  // BROADCAST INPUT
  logic                  command_valid;
  logic [BCAST_BITS-1:0] command;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_valid <= 1'b0;
    end
    else begin
      command_valid <= bcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    command <= bcast_data;
  end

  // CONTROL
  logic                    header_load;
  logic                    beat_valid;
  logic [ADDRESS_BITS-1:0] beat_address;
  logic                    beat_group;
  logic                    row_start;
  logic                    lane_valid1;
  logic                    lane_group1;
  logic                    lane_valid2;
  logic                    lane_write2;
  logic                    write_valid;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    write_group;
  logic                    site_hit;
  logic [LANE_BITS-1:0]    site_lane;
  logic                    column_hit;
  logic [LANE_BITS-1:0]    column_lane;
  logic                    buffer_capture;
  logic                    finalize;
  logic                    finalize_site;
  logic                    finalize_next;
  logic                    trial_load;
  logic                    pair_valid;
  logic [4:0]              pair;
  logic                    refill_read;
  logic [ADDRESS_BITS-1:0] refill_address;
  logic                    column_read;
  logic [1:0]              column_macro;
  logic [ADDRESS_BITS-1:0] column_address;
  logic                    column_half;
  logic                    column_capture;
  logic                    stream_valid;
  logic [1:0]              stream_macro;
  logic                    stream_rotate;
  logic                    a_owner;
  logic                    slot_valid;
  logic [ROWS-1:0][5:0]    location;
  logic                    sites_step;
  logic                    sites_first;
  logic                    sites_return;
  logic                    sweep_done;
  logic                    trial_received;

  qap_part_control u_control (
    .clk(clk),
    .reset(core_reset),
    .checks_armed(rst_n),
    .part_id(part_id),
    .command_valid(command_valid),
    .command(command),
    .header_load(header_load),
    .beat_valid(beat_valid),
    .beat_address(beat_address),
    .beat_group(beat_group),
    .row_start(row_start),
    .lane_valid1(lane_valid1),
    .lane_group1(lane_group1),
    .lane_valid2(lane_valid2),
    .lane_write2(lane_write2),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_group(write_group),
    .site_hit(site_hit),
    .site_lane(site_lane),
    .column_hit(column_hit),
    .column_lane(column_lane),
    .buffer_capture(buffer_capture),
    .finalize(finalize),
    .finalize_site(finalize_site),
    .finalize_next(finalize_next),
    .trial_load(trial_load),
    .pair_valid(pair_valid),
    .pair(pair),
    .refill_read(refill_read),
    .refill_address(refill_address),
    .column_read(column_read),
    .column_macro(column_macro),
    .column_address(column_address),
    .column_half(column_half),
    .column_capture(column_capture),
    .stream_valid(stream_valid),
    .stream_macro(stream_macro),
    .stream_rotate(stream_rotate),
    .a_owner(a_owner),
    .slot_valid(slot_valid),
    .location(location),
    .sites_step(sites_step),
    .sites_first(sites_first),
    .sites_return(sites_return),
    .sweep_done(sweep_done),
    .trial_received(trial_received)
  );

  // UPDATE LANES
  logic [MACROS-1:0][63:0] read_data;
  logic [LANES-1:0][31:0]  lane_sum;

  qap_part_lanes u_lanes (
    .clk(clk),
    .scan_en(scan_en),
    .part_id(part_id),
    .command(command),
    .header_load(header_load),
    .beat_valid(beat_valid),
    .row_start(row_start),
    .valid1(lane_valid1),
    .group1(lane_group1),
    .valid2(lane_valid2),
    .write2(lane_write2),
    .read_data(read_data),
    .sum(lane_sum)
  );

  // MACRO BANKS
  qap_part_memory u_memory (
    .clk(clk),
    .beat_valid(beat_valid),
    .beat_address(beat_address),
    .beat_group(beat_group),
    .refill_read(refill_read),
    .refill_macro(pair[4:3]),
    .refill_address(refill_address),
    .column_read(column_read),
    .column_macro(column_macro),
    .column_address(column_address),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_group(write_group),
    .write_lanes(lane_sum),
    .read_data(read_data)
  );

  // CAPTURES
  logic [ROWS-1:0][31:0] slot_terms;
  logic [31:0]           a_site;
  logic [31:0]           sites_sum;
  logic [63:0]           head;

  qap_part_capture u_capture (
    .clk(clk),
    .scan_en(scan_en),
    .lanes(lane_sum),
    .site_hit(site_hit),
    .site_lane(site_lane),
    .column_hit(column_hit),
    .column_lane(column_lane),
    .column_capture(column_capture),
    .column_macro(column_macro),
    .column_half(column_half),
    .read_data(read_data),
    .finalize(finalize),
    .finalize_site(finalize_site),
    .finalize_next(finalize_next),
    .trial_load(trial_load),
    .sites_step(sites_step),
    .sites_first(sites_first),
    .slot_terms(slot_terms),
    .a_site(a_site),
    .sites_sum(sites_sum)
  );

  qap_part_row_buffer u_row_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .capture(buffer_capture),
    .capture_group(write_group),
    .lanes(lane_sum),
    .rotate(stream_rotate),
    .refill_macro(stream_macro),
    .read_data(read_data),
    .head(head)
  );

  // TRIAL STREAM
  logic [63:0] partial_sum;

  qap_part_stream u_stream (
    .clk(clk),
    .scan_en(scan_en),
    .pair_valid(pair_valid),
    .pair(pair),
    .location(location),
    .stream_valid(stream_valid),
    .a_owner(a_owner),
    .head(head),
    .a_site(a_site),
    .slot_terms(slot_terms),
    .partial_sum(partial_sum)
  );

  // RETURN OUTPUT
  logic return_clk;

  qap_clock_gate u_return_gate (
    .clk(clk),
    .enable(slot_valid || sites_return),
    .scan_en(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ret_valid <= 1'b0;
    end
    else begin
      ret_valid <= slot_valid || sites_return;
    end
  end

  always_ff @(posedge return_clk) begin
    ret_data <= sites_return ? {32'd0, sites_sum} : partial_sum;
  end

  // RING STATION AND REGISTERS
  logic        reg_request;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_refused;

  qap_ring_station u_station (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .station_id({1'b0, part_id}),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .core_reset(core_reset),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_refused(reg_refused)
  );

  qap_part_registers u_registers (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .part_id(part_id),
    .request(reg_request),
    .write(reg_write),
    .address(reg_address),
    .write_data(reg_write_data),
    .read_data(reg_read_data),
    .refused(reg_refused),
    .sweep_done(sweep_done),
    .trial_received(trial_received)
  );

  // SCAN
  // The chains are inserted by the flow, which connects these ports.
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

endmodule
