// Port control of the F and D memories.

module qap_top_memory (
  input  logic         clk,
  input  logic         reset,
  // loader writes, already registered
  input  logic         matrix_write,
  input  logic         matrix_write_distance,
  input  logic         matrix_write_half,
  input  logic [5:0]   matrix_write_row,
  // row reads, data in the second cycle after the request
  input  logic         read_request,
  input  logic [5:0]   read_flow_row,
  input  logic [5:0]   read_distance_row,
  // macro pins, index 0 for columns 0 to 31 and 1 for columns 32 to 63
  output logic [1:0]   flow_chip_enable,
  output logic [1:0]   flow_write_enable,
  output logic [5:0]   flow_address,
  output logic [1:0]   distance_chip_enable,
  output logic [1:0]   distance_write_enable,
  output logic [5:0]   distance_address
);

  logic       read_pending;
  logic [5:0] flow_row;
  logic [5:0] distance_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      flow_row <= read_flow_row;
      distance_row <= read_distance_row;
    end
  end

  // WRITE ENABLES
  logic [1:0] half_select;

  assign half_select = matrix_write_half ? 2'b10 : 2'b01;

  assign flow_write_enable = (matrix_write && !matrix_write_distance) ? half_select : 2'b00;
  assign distance_write_enable = (matrix_write && matrix_write_distance) ? half_select : 2'b00;

  // Reads and loader writes never meet, since loads are refused during a run.
  assign flow_chip_enable = flow_write_enable | {2{read_pending}};
  assign distance_chip_enable = distance_write_enable | {2{read_pending}};
  assign flow_address = matrix_write ? matrix_write_row : flow_row;
  assign distance_address = matrix_write ? matrix_write_row : distance_row;

endmodule
