module part_ring_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qap_pkg::*;

  localparam int PART = 3;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 2.9;
  localparam int STATION_DELAY = 12;
  localparam int BUSY_SPACING = 8;                // header to header, closer packets get NOT_TAKEN
  localparam int PACKET_SPACING = 4;              // three words and one idle cycle

  // RING PACKET
  localparam logic [1:0] REQUEST = 2'd0;
  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] NOT_TAKEN = 2'd2;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;

  typedef struct {
    logic [15:0] header;
    logic [31:0] data;
  } packet_t;

  // PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ret_valid;
  logic [63:0] ret_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [1:0]  scan_out;
  logic        scan_ring_out;

  qap_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .part_id(2'(PART)),
    .bcast_valid(1'b0),
    .bcast_data(96'd0),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .scan_ring_in(1'b0),
    .scan_ring_out(scan_ring_out)
  );

  // CLOCKS
  real clk_period = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_OFFSET);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ERRORS
  int errors = 0;
  int ring_cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at ring cycle %0d: %s", ring_cycle, message);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  // RING OUTPUT MONITOR
  // Words leave on rising edges of ring_clk and are sampled at falling edges. Three valid words make a packet.
  bit          monitor_on = 1'b0;
  logic [15:0] words [$];
  packet_t     returned [$];

  always @(negedge ring_clk) begin
    if (monitor_on) begin
      if (ring_out_valid === 1'b1) begin
        words.push_back(ring_out_data);
      end
      else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
      else if (words.size() != 0) begin
        if (words.size() != 3) begin
          fail($sformatf("run of %0d valid words at the ring output", words.size()));
        end
        else begin
          returned.push_back('{header: words[0], data: {words[2], words[1]}});
        end
        words.delete();
      end
    end
  end

  // RING DRIVER
  // A word driven at a falling edge is sampled at the next rising edge.
  function automatic packet_t request(input bit write, input logic [7:0] address, input logic [31:0] data);
    packet_t packet;
    packet.header = {3'(PART), write, REQUEST, 2'b00, address};
    packet.data = data;
    return packet;
  endfunction

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  endtask

  task automatic ring_word(input logic [15:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
  endtask

  task automatic send(input packet_t packet);
    ring_word(packet.header);
    ring_word(packet.data[15:0]);
    ring_word(packet.data[31:16]);
  endtask

  // Packets sent at the given header spacing, and returned once all have left the station
  task automatic exchange(input packet_t sent [$], input int spacing, output packet_t answers [$]);
    returned.delete();
    foreach (sent[n]) begin
      send(sent[n]);
      ring_idle(spacing - 3);
    end
    ring_idle(STATION_DELAY + 4);
    answers = returned;
    if (answers.size() != sent.size()) begin
      fail($sformatf("%0d packets sent, %0d returned", sent.size(), answers.size()));
    end
  endtask

  // One packet alone, which must come back DONE
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    packet_t sent [$];
    packet_t answers [$];
    sent.push_back(request(write, address, data));
    exchange(sent, BUSY_SPACING, answers);
    read_data = 'x;
    if (answers.size() == 1) begin
      if (answers[0].header !== {sent[0].header[15:12], DONE, sent[0].header[9:0]}) begin
        fail($sformatf("access of address %02h returned header %04h", address, answers[0].header));
      end
      if (write && answers[0].data !== data) begin
        fail($sformatf("write of address %02h returned data %08h", address, answers[0].data));
      end
      read_data = answers[0].data;
    end
  endtask

  // TEST: SPACING
  // Two writes of SCRATCH at each header spacing from the closest well-formed one to the busy time. With clk at
  // its functional rate the first must be DONE. The second must be NOT_TAKEN and without effect when closer than
  // the busy time, and DONE otherwise.
  task automatic test_spacing();
    logic [31:0] value;
    access(1'b0, REG_ID, 32'd0, value);
    if (value !== {ID_PREFIX, 8'(LANES), 8'(PART)}) begin
      fail($sformatf("ID reads %08h", value));
    end
    for (int spacing = PACKET_SPACING; spacing <= BUSY_SPACING; spacing++) begin
      packet_t sent [$];
      packet_t answers [$];
      logic [31:0] first;
      logic [31:0] second;
      logic [1:0]  second_status;
      first = 32'h1111_0000 + 32'(spacing);
      second = 32'h2222_0000 + 32'(spacing);
      sent.push_back(request(1'b1, REG_SCRATCH, first));
      sent.push_back(request(1'b1, REG_SCRATCH, second));
      exchange(sent, spacing, answers);
      second_status = spacing < BUSY_SPACING ? NOT_TAKEN : DONE;
      if (answers.size() == 2) begin
        if (answers[0].header !== {sent[0].header[15:12], DONE, sent[0].header[9:0]}) begin
          fail($sformatf("spacing %0d: first write returned header %04h", spacing, answers[0].header));
        end
        if (answers[1].header !== {sent[1].header[15:12], second_status, sent[1].header[9:0]}) begin
          fail($sformatf("spacing %0d: second write returned header %04h, expected status %0d", spacing,
                         answers[1].header, second_status));
        end
      end
      access(1'b0, REG_SCRATCH, 32'd0, value);
      if (value !== (spacing < BUSY_SPACING ? first : second)) begin
        fail($sformatf("spacing %0d: SCRATCH reads %08h after the two writes", spacing, value));
      end
    end
  endtask

  // MAIN
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "spacing";
    end

    // Both resets, at least 16 clk and 5 ring_clk cycles long, then the core's release across to the ring side
    ring_idle(2);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_idle(8);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(8);
    monitor_on = 1'b1;

    case (test_name)
      "spacing": test_spacing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s: %0d errors", test_name, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2000.0 * RING_PERIOD);
    $display("ERROR: watchdog after %0.0f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
