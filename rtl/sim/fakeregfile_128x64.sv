// Simulation model of the 128 x 64 two-port register file macro.

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Read port, output held while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The read returns the old word, which the design is not meant to rely on. The checks start
  // once one port has been used while the other was idle, so that a random or all-ones start
  // state before reset does not trip them. Each port's clock has an edge only in a cycle that
  // uses the port, so an idle cycle shows on neither clock, and an edge with the port's enable
  // low is a gate left open.
  logic read_alone_seen;
  logic write_alone_seen;

  initial read_alone_seen = 1'b0;
  initial write_alone_seen = 1'b0;

  always_ff @(posedge rclk) begin
    if (ren_in && !wen_in) begin
      read_alone_seen <= 1'b1;
    end
    if (read_alone_seen || write_alone_seen) begin
      assert (ren_in)
        else $error("fakeregfile_128x64: rclk edge with ren_in low");
      assert (!(ren_in && wen_in && raddr_in == waddr_in))
        else $error("fakeregfile_128x64: read and write of address %0d in one cycle", raddr_in);
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in && !ren_in) begin
      write_alone_seen <= 1'b1;
    end
    if (read_alone_seen || write_alone_seen) begin
      assert (wen_in)
        else $error("fakeregfile_128x64: wclk edge with wen_in low");
    end
  end

endmodule
