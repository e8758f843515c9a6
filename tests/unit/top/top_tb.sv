`timescale 1ps/1ps

module top_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #500 clk = ~clk;

  initial begin
    #1700;
    forever #5000 ring_clk = ~ring_clk;
  end

  // DEVICE
  logic        load_valid = 1'b0;
  logic [63:0] load_data = '0;
  logic        load_ready;
  logic        unload_valid;
  logic [63:0] unload_data;
  logic        unload_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0]  scan_out;
  logic        scan_ring_out;

  qap_tile u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .load_valid(load_valid),
    .load_data(load_data),
    .load_ready(load_ready),
    .unload_valid(unload_valid),
    .unload_data(unload_data),
    .unload_ready(unload_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .scan_ring_in(1'b0),
    .scan_ring_out(scan_ring_out)
  );

  // RING HOST
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_NOT_TAKEN = 2'd2;

  logic [15:0] received [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      received.push_back(ring_out_data);
    end
  end

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    status = STATUS_NOT_TAKEN;
    while (status == STATUS_NOT_TAKEN) begin
      received.delete();
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = {3'd4, write, 2'd0, 2'd0, address};
      @(posedge ring_clk);
      #1;
      ring_in_data = data[15:0];
      @(posedge ring_clk);
      #1;
      ring_in_data = data[31:16];
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      wait (received.size() == 3);
      status = received[0][11:10];
      value = {received[2], received[1]};
      repeat (2) @(posedge ring_clk);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(1'b1, address, data, status, value);
    if (status != STATUS_DONE) begin
      $error("write of register %0h ended with status %0d", address, status);
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(1'b0, address, 32'd0, status, value);
    if (status != STATUS_DONE) begin
      $error("read of register %0h ended with status %0d", address, status);
    end
  endtask

  // LOAD AND UNLOAD
  logic [63:0] load_beats [1032];
  logic [31:0] config_words [6];
  logic [63:0] expected [19];
  logic [63:0] results [19];

  task automatic send_load(input int first = 0, input int last = 1031);
    for (int n = first; n <= last; n++) begin
      load_valid = 1'b1;
      load_data = load_beats[n];
      forever begin
        @(negedge clk);
        if (load_ready) begin
          break;
        end
      end
      @(posedge clk);
      #1;
    end
    load_valid = 1'b0;
  endtask

  int seed = 1;
  int ready_percent = 70;

  task automatic take_unload();
    int n;
    n = 0;
    while (n < 19) begin
      @(negedge clk);
      unload_ready = ($urandom_range(99) < ready_percent);
      if (unload_valid && unload_ready) begin
        results[n] = unload_data;
        n++;
      end
    end
    @(negedge clk);
    unload_ready = 1'b0;
  endtask

  // CHECKS ON EVERY CYCLE
  // Control outputs are never unknown once the reset has been taken, the
  // serial cooling product is ready before it is used, and load_ready is low
  // from START to the last result beat.
  logic reset_taken = 1'b0;
  int   failures = 0;

  always @(posedge clk) begin
    if (reset_taken) begin
      if ($isunknown({load_ready, unload_valid, u_tile.u_top.bcast_valid, u_tile.u_top.u_flow0.chip_enable,
                      u_tile.u_top.u_flow1.chip_enable, u_tile.u_top.u_dist0.chip_enable, u_tile.u_top.u_dist1.chip_enable,
                      u_tile.u_top.u_flow0.write_enable, u_tile.u_top.u_flow1.write_enable, u_tile.u_top.u_dist0.write_enable,
                      u_tile.u_top.u_dist1.write_enable, u_tile.u_top.state})) begin
        $error("control output unknown after reset");
        failures++;
      end
      if (u_tile.u_top.u_cooling.next_level && (u_tile.u_top.u_cooling.remaining != '0)) begin
        $error("a new temperature was taken before the cooling product was formed");
        failures++;
      end
      if ((u_tile.u_top.state >= 3'd3) && load_ready) begin
        $error("load_ready high in state %0d", u_tile.u_top.state);
        failures++;
      end
    end
  end

  // BROADCAST FORMAT
  // Unused bits are zero, and the DATA beats of row 15 carry no flow difference.
  int sweep_beat = -1;

  always @(negedge clk) begin
    logic [95:0] beat;
    beat = u_tile.u_top.bcast_data;
    if (reset_taken && u_tile.u_top.bcast_valid) begin
      case (beat[95:92])
        4'd1: begin
          if (beat[91:24] != '0) begin
            $error("TRIAL with unused bits set: %024h", beat);
            failures++;
          end
        end
        4'd2: begin
          if (beat[91:74] != '0) begin
            $error("SWEEP with unused bits set: %024h", beat);
            failures++;
          end
          sweep_beat = 0;
        end
        4'd3: begin
          logic flow_expected;
          flow_expected = ((sweep_beat % 8) < 4) && ((sweep_beat / 8) < 15);
          if ((beat[91:84] != '0) || (beat[83] != flow_expected) || (!flow_expected && (beat[82:72] != '0)) || (flow_expected && (beat[82:81] != 2'(sweep_beat % 8)))) begin
            $error("DATA beat %0d of a sweep: %024h", sweep_beat, beat);
            failures++;
          end
          sweep_beat++;
        end
        4'd4: begin
          if (beat[91:0] != '0) begin
            $error("SITES with unused bits set: %024h", beat);
            failures++;
          end
        end
        default: begin
          $error("unknown broadcast command %0d", beat[95:92]);
          failures++;
        end
      endcase
    end
  end

  // ANNEAL CYCLES
  // Counted here from the first TRIAL command in the top's broadcast register
  // up to the cycle before unload_valid rises, which is the last completion.
  int   anneal_count = 0;
  logic counting = 1'b0;

  always @(negedge clk) begin
    if (unload_valid) begin
      counting = 1'b0;
    end
    if (u_tile.u_top.bcast_valid && (u_tile.u_top.bcast_data[95:92] == 4'd1)) begin
      counting = 1'b1;
    end
    if (counting) begin
      anneal_count++;
    end
  end

  // RESET RELEASE
  // load_ready must rise at the fourth clk edge after rst_n rises.
  task automatic release_reset();
    int edges;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    edges = 0;
    while (!load_ready) begin
      @(posedge clk);
      #1;
      edges++;
    end
    reset_taken = 1'b1;
    if (edges != 4) begin
      $error("load_ready rose at clk edge %0d after the reset, expected 4", edges);
      failures++;
    end
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic expect_status(input logic [1:0] status, input logic [1:0] wanted, input string what);
    if (status != wanted) begin
      $error("%s: status %0d, expected %0d", what, status, wanted);
      failures++;
    end
  endtask

  task automatic expect_value(input logic [31:0] value, input logic [31:0] wanted, input string what);
    if (value != wanted) begin
      $error("%s: %08h, expected %08h", what, value, wanted);
      failures++;
    end
  endtask

  // REGISTER MAP
  task automatic check_registers();
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(1'b0, 8'h00, 32'd0, status, value);
    expect_value(value, 32'h5150_0804, "ID");
    ring_access(1'b1, 8'h00, 32'd0, status, value);
    expect_status(status, 2'd3, "write of ID");
    ring_access(1'b0, 8'h0F, 32'd0, status, value);
    expect_status(status, 2'd3, "read of address 0x0F");
    ring_access(1'b1, 8'h09, 32'd5, status, value);
    expect_status(status, 2'd3, "write of COST");
    ring_access(1'b0, 8'h01, 32'd0, status, value);
    expect_value(value, 32'd0, "CTRL read");
    ring_access(1'b1, 8'h04, 32'hABCD_1234, status, value);
    expect_status(status, 2'd1, "write of ALPHA");
    ring_access(1'b0, 8'h04, 32'd0, status, value);
    expect_value(value, 32'h0000_1234, "ALPHA keeps 16 bits");
    ring_access(1'b1, 8'h01, 32'd1, status, value);
    expect_status(status, 2'd3, "START in IDLE");
    ring_access(1'b0, 8'h02, 32'd0, status, value);
    expect_value(value, 32'h0000_0020, "STATUS after a refused START");
    ring_access(1'b1, 8'h01, 32'd2, status, value);
    expect_status(status, 2'd1, "CLEAR");
    ring_access(1'b0, 8'h02, 32'd0, status, value);
    expect_value(value, 32'h0000_0000, "STATUS after CLEAR");
  endtask

  // ONE CASE
  string case_name;

  task automatic run_case();
    string       path;
    int          unload_file;
    logic [1:0]  status;
    logic [31:0] value;
    path = {"tests/cases/", case_name};
    $readmemh({path, ".load.hex"}, load_beats);
    $readmemh({path, ".config.hex"}, config_words);
    unload_file = $fopen({path, ".unload.hex"}, "r");

    send_load();
    repeat (4) @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      write_register(8'(3 + i), config_words[i]);
    end

    // A load with a repeated location leaves the tile in IDLE.
    if (unload_file == 0) begin
      read_register(8'h02, value);
      expect_value(value, 32'h0000_0010, "STATUS after a repeated location");
      ring_access(1'b1, 8'h01, 32'd3, status, value);
      expect_status(status, 2'd3, "CLEAR and START after a repeated location");
      read_register(8'h02, value);
      expect_value(value, 32'h0000_0020, "STATUS after CLEAR and START");
      write_register(8'h01, 32'd2);
      $display("RESULT case %s repeated location refused", case_name);
      return;
    end
    $fclose(unload_file);
    $readmemh({path, ".unload.hex"}, expected);

    read_register(8'h02, value);
    expect_value(value, 32'h0000_0002, "STATUS after the load");
    anneal_count = 0;
    counting = 1'b0;
    write_register(8'h01, 32'd1);
    fork
      take_unload();
      begin
        ring_access(1'b1, 8'h03, 32'd7, status, value);
        expect_status(status, 2'd3, "write of T0 during the run");
        ring_access(1'b0, 8'h03, 32'd0, status, value);
        expect_value(value, config_words[0], "T0 during the run");
      end
    join
    for (int n = 0; n < 19; n++) begin
      logic [63:0] mask;
      mask = (n == 2) ? 64'hFFFF_FFFF_0000_0000 : '1;
      if ((results[n] & mask) != (expected[n] & mask)) begin
        $error("%s unload beat %0d: %016h, expected %016h", case_name, n, results[n], expected[n]);
        failures++;
      end
    end
    read_register(8'h02, value);
    expect_value(value, 32'h0000_0040, "STATUS after the unload");
    read_register(8'h0E, value);
    expect_value(value, results[2][31:0], "CYCLES");
    expect_value(results[2][31:0], anneal_count, "anneal cycles against the count at the broadcast register");
    read_register(8'h0B, value);
    expect_value(value, results[1][31:0], "TRIALS");
    write_register(8'h01, 32'd2);
    $display("RESULT case %s trials %0d accepts %0d anneal_cycles %0d", case_name, results[1][31:0], results[1][63:32], results[2][31:0]);
    if (results[1][31:0] != 0) begin
      $display("FIGURE %s cycles_per_trial %0.2f", case_name, real'(results[2][31:0]) / real'(results[1][31:0]));
    end
  endtask

  // LOADS THAT MEET A START
  // A load is complete after 1032 beats, and a beat in LOADED begins a new one.
  task automatic check_restarted_loads();
    logic [1:0]  status;
    logic [31:0] value;
    $readmemh("tests/cases/short.load.hex", load_beats);
    send_load(0, 99);
    read_register(8'h02, value);
    expect_value(value, 32'h0000_0001, "STATUS in a partial load");
    ring_access(1'b1, 8'h01, 32'd1, status, value);
    expect_status(status, 2'd3, "START in LOADING");
    send_load(100, 1031);
    read_register(8'h02, value);
    expect_value(value, 32'h0000_0022, "STATUS after the load completed");
    write_register(8'h01, 32'd2);

    // START in the cycle in which the first beat of a new load moves
    fork
      ring_access(1'b1, 8'h01, 32'd1, status, value);
      begin
        forever begin
          @(negedge clk);
          if (u_tile.u_top.reg_request && u_tile.u_top.reg_write && (u_tile.u_top.reg_address == 8'h01)) begin
            break;
          end
        end
        load_valid = 1'b1;
        load_data = load_beats[0];
        @(posedge clk);
        #1;
        load_valid = 1'b0;
      end
    join
    expect_status(status, 2'd3, "START as a load beat moves");
    read_register(8'h02, value);
    expect_value(value, 32'h0000_0021, "STATUS after START met a load beat");
    send_load(1, 1031);
    send_load(0, 4);
    read_register(8'h02, value);
    expect_value(value, 32'h0000_0021, "STATUS after a new load began in LOADED");
    ring_access(1'b1, 8'h01, 32'd3, status, value);
    expect_status(status, 2'd3, "CLEAR and START after a new load began");
    read_register(8'h02, value);
    expect_value(value, 32'h0000_0021, "STATUS after CLEAR and a refused START");
    send_load(5, 1031);
    write_register(8'h01, 32'd2);
  endtask

  // CORE RESET IN A RUN
  // rst_n alone in the middle of the anneal returns the tile to IDLE.
  task automatic check_reset_in_run();
    logic [31:0] value;
    $readmemh("tests/cases/workload.load.hex", load_beats);
    $readmemh("tests/cases/workload.config.hex", config_words);
    send_load();
    for (int i = 0; i < 6; i++) begin
      write_register(8'(3 + i), config_words[i]);
    end
    write_register(8'h01, 32'd1);
    wait (u_tile.u_top.state == 3'd4);
    repeat (3000) @(posedge clk);
    #1;
    // The shortest core reset is 16 clk cycles and 4 ring_clk cycles.
    reset_taken = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int edges = 1; edges <= 4; edges++) begin
      @(posedge clk);
      #1;
      if (load_ready != (edges == 4)) begin
        $error("load_ready %0d at clk edge %0d after the core reset", load_ready, edges);
        failures++;
      end
    end
    reset_taken = 1'b1;
    if (unload_valid) begin
      $error("unload_valid after the core reset");
      failures++;
    end
    repeat (4) @(posedge ring_clk);
    read_register(8'h02, value);
    expect_value(value, 32'h0000_0000, "STATUS after a core reset in a run");
    read_register(8'h03, value);
    expect_value(value, 32'h0000_1000, "T0 after a core reset");
    $display("RESULT core reset in a run");
  endtask

  // RUN
  initial begin
    string cases;
    int    position;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "short";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    release_reset();
    check_registers();
    check_restarted_loads();
    check_reset_in_run();

    // The cases run one after another without a reset between them.
    while (cases.len() > 0) begin
      position = 0;
      while ((position < cases.len()) && (cases[position] != ",")) begin
        position++;
      end
      case_name = cases.substr(0, position - 1);
      cases = (position < cases.len()) ? cases.substr(position + 1, cases.len() - 1) : "";
      run_case();
    end

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", failures);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL (time-out)");
    $finish;
  end

endmodule
