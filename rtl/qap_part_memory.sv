// The partition's four register-file banks with their read and write address selection.
module qap_part_memory
  import qap_pkg::*;
  import qap_part_pkg::*;
(
  input  logic                    clk,
  input  logic                    beat_valid,
  input  logic [ADDRESS_BITS-1:0] beat_address,
  input  logic                    beat_group,
  input  logic                    refill_read,
  input  logic [1:0]              refill_macro,
  input  logic [ADDRESS_BITS-1:0] refill_address,
  input  logic                    column_read,
  input  logic [1:0]              column_macro,
  input  logic [ADDRESS_BITS-1:0] column_address,
  input  logic                    write_valid,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic                    write_group,
  input  logic [LANES-1:0][31:0]  write_lanes,
  output logic [MACROS-1:0][63:0] read_data
);

  for (genvar m = 0; m < MACROS; m++) begin : g_bank
    localparam int LANE = 2 * (m % LANE_MACROS);
    localparam logic GROUP = 1'(m / LANE_MACROS);

    logic                    sweep_hit;
    logic                    refill_hit;
    logic                    column_hit;
    logic                    read_enable;
    logic [ADDRESS_BITS-1:0] read_address;
    logic                    write_hit;

    // Read port, shared by the sweep, the refill and the column reads
    assign sweep_hit = beat_valid && (GROUPS == 1 || beat_group == GROUP);
    assign refill_hit = refill_read && refill_macro == 2'(m);
    assign column_hit = column_read && column_macro == 2'(m);
    assign read_enable = sweep_hit || refill_hit || column_hit;
    assign read_address = beat_valid ? beat_address : refill_hit ? refill_address : column_address;

    // Write port, used by the sweep alone
    assign write_hit = write_valid && (GROUPS == 1 || write_group == GROUP);

    qap_rf_128x64 u_bank (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[m]),
      .write_enable(write_hit),
      .write_address(write_address),
      .write_data({write_lanes[LANE + 1], write_lanes[LANE]})
    );
  end

endmodule
