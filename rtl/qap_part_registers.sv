// Partition registers served to the ring station.
module qap_part_registers
  import qap_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  part_id,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        refused,
  input  logic        sweep_done,
  input  logic        trial_received
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_SWEEPS = 8'h02;
  localparam logic [7:0] ADDRESS_TRIALS = 8'h03;

  // REGISTER BANK
  logic        scratch_write;
  logic        bank_clk;
  logic [31:0] scratch;
  logic [31:0] sweeps;
  logic [31:0] trials;

  assign scratch_write = request && write && address == ADDRESS_SCRATCH;

  // The reset is part of the gate's enable, since the bank takes it on a clock edge.
  qap_clock_gate u_bank_gate (
    .clk(clk),
    .enable(reset || scratch_write || sweep_done || trial_received),
    .scan_en(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      scratch <= '0;
      sweeps <= '0;
      trials <= '0;
    end
    else begin
      if (scratch_write) begin
        scratch <= write_data;
      end
      if (sweep_done) begin
        sweeps <= sweeps + 1'b1;
      end
      if (trial_received) begin
        trials <= trials + 1'b1;
      end
    end
  end

  // READ AND REFUSAL
  always_comb begin
    read_data = '0;
    refused = 1'b0;
    case (address)
      ADDRESS_ID: begin
        read_data = {ID_PREFIX, 8'(LANES), 6'd0, part_id};
        refused = write;
      end
      ADDRESS_SCRATCH: begin
        read_data = scratch;
      end
      ADDRESS_SWEEPS: begin
        read_data = sweeps;
        refused = write;
      end
      ADDRESS_TRIALS: begin
        read_data = trials;
        refused = write;
      end
      default: begin
        refused = 1'b1;
      end
    endcase
  end

endmodule
