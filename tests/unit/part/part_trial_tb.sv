module part_trial_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qap_pkg::*;

  localparam int PART = 1;
  localparam int GROUPS = 8 / LANES;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 4.1;
  localparam int IDLE_GAP = 16;

  // PARTITION TIMING CONTRACT
  // From the partition timing contract of the Cassis-QAP specification
  localparam int WRITE_DELAY = SWEEP_WRITE_DELAY;
  localparam int SITES_DELAY = 18;
  localparam int TRIAL_RETURN_LIMIT = 4;
  localparam int TRIAL_NEXT_COMMAND = 4;
  localparam int SITES_NEXT_COMMAND = 4;
  localparam int PAIRS = 32;

  // PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        bcast_valid = 1'b0;
  logic [95:0] bcast_data = '0;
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
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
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
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  // RETURN MONITOR
  // Inputs change at falling edges, and the return is sampled there too.
  bit          reset_done = 1'b0;
  bit          return_expected = 1'b0;
  int          return_cycles [$];
  logic [63:0] return_beats [$];

  always @(negedge clk) begin
    if (reset_done && ret_valid !== 1'b0) begin
      if (ret_valid !== 1'b1) begin
        fail("ret_valid unknown");
      end
      else if (!return_expected) begin
        fail("return beat that no command asked for");
      end
      else begin
        return_cycles.push_back(cycle);
        return_beats.push_back(ret_data);
      end
    end
  end

  // MEMORY SCHEDULE
  // Set in cycles without a command in progress, in which the specification has no memory port clocked
  bit memories_idle = 1'b0;

  // REFERENCE
  // Rows 16 PART to 16 PART + 15 of H after the build sweeps of those rows
  logic [7:0]  flow [64][64];
  logic [7:0]  distance [64][64];
  int          location [64];
  int          facility [64];
  int          flow_difference [64];
  int          distance_difference [64];
  logic [31:0] h [16][64];
  logic [31:0] random_state = 32'h6C07_8965;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void make_problem();
    for (int i = 0; i < 64; i++) begin
      for (int j = i; j < 64; j++) begin
        flow[i][j] = i == j ? 8'd0 : 8'(next_random());
        flow[j][i] = flow[i][j];
        distance[i][j] = i == j ? 8'd0 : 8'(next_random());
        distance[j][i] = distance[i][j];
      end
      location[i] = i;
    end
    for (int i = 63; i > 0; i--) begin
      int j;
      int swap;
      j = int'(next_random() % 32'(i + 1));
      swap = location[i];
      location[i] = location[j];
      location[j] = swap;
    end
    for (int i = 0; i < 64; i++) begin
      facility[location[i]] = i;
    end
  endfunction

  function automatic void model_sweep(input bit write);
    for (int r = 0; r < 16; r++) begin
      for (int k = 0; k < 64; k++) begin
        logic [31:0] product;
        product = 32'(flow_difference[16 * PART + r] * distance_difference[k]);
        h[r][k] = write ? product : h[r][k] + product;
      end
    end
  endfunction

  function automatic bit own(input int i);
    return i / 16 == PART;
  endfunction

  function automatic logic [31:0] site_sum();
    logic [31:0] sum;
    sum = '0;
    for (int r = 0; r < 16; r++) begin
      sum += h[r][location[16 * PART + r]];
    end
    return sum;
  endfunction

  // Partial sum of slot k in a trial of facility a
  function automatic logic [31:0] slot_sum(input int a, input int k);
    logic [31:0] sum;
    int la;
    int b;
    sum = '0;
    la = location[a];
    b = facility[k];
    if (own(a)) begin
      sum += h[a % 16][k] - h[a % 16][la];
    end
    if (own(b)) begin
      sum += h[b % 16][la] - h[b % 16][k];
    end
    return sum;
  endfunction

  // BROADCAST DRIVER
  // A beat driven in cycle n is in the partition's input register in cycle n + 1.
  task automatic drive(input logic [95:0] beat);
    @(negedge clk);
    bcast_valid = 1'b1;
    bcast_data = beat;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      bcast_valid = 1'b0;
      bcast_data = '0;
    end
  endtask

  // Column of lane l in beat n of a sweep
  function automatic int lane_column(input int n, input int l);
    int c;
    int g;
    int macro;
    c = (n / GROUPS) % 8;
    g = n % GROUPS;
    macro = GROUPS == 1 ? l / 2 : 2 * g + l / 2;
    return 16 * macro + 2 * c + l % 2;
  endfunction

  // Build sweep of row j of F, as the top sends it after START
  task automatic build_sweep(input int j, input int next, input bit write);
    logic [95:0] beat;
    for (int i = 0; i < 64; i++) begin
      flow_difference[i] = int'(flow[j][i]);
      distance_difference[i] = int'(distance[location[j]][i]);
    end
    beat = '0;
    beat[95:92] = CMD_SWEEP;
    beat[5:0] = 6'(j);
    beat[11:6] = 6'(location[j]);
    beat[29:24] = 6'(next);
    beat[35:30] = 6'(location[next]);
    beat[36] = write;
    beat[37] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      beat[38 + 9 * p +: 9] = 9'(flow_difference[16 * p]);
    end
    drive(beat);
    for (int n = 0; n < SWEEP_BEATS; n++) begin
      int r;
      int position;
      r = n / (8 * GROUPS);
      position = n % (8 * GROUPS);
      beat = '0;
      beat[95:92] = CMD_DATA;
      for (int l = 0; l < LANES; l++) begin
        beat[9 * l +: 9] = 9'(distance_difference[lane_column(n, l)]);
      end
      if (position < 4 && r < 15) begin
        beat[80:72] = 9'(flow_difference[16 * position + r + 1]);
        beat[82:81] = 2'(position);
        beat[83] = 1'b1;
      end
      drive(beat);
    end
    model_sweep(write);
  endtask

  // Site sum against the reference and its return timing
  task automatic sites();
    logic [95:0] beat;
    int command_cycle;
    beat = '0;
    beat[95:92] = CMD_SITES;
    return_cycles.delete();
    return_beats.delete();
    return_expected = 1'b1;
    drive(beat);
    command_cycle = cycle + 1;
    idle(SITES_DELAY + SITES_NEXT_COMMAND);
    return_expected = 1'b0;
    if (return_beats.size() != 1) begin
      fail($sformatf("%0d return beats after SITES", return_beats.size()));
    end
    else if (return_cycles[0] - command_cycle != SITES_DELAY) begin
      fail($sformatf("SITES returned after %0d cycles, expected %0d", return_cycles[0] - command_cycle, SITES_DELAY));
    end
    else if (return_beats[0] !== {32'd0, site_sum()}) begin
      fail($sformatf("site sum %016h, expected %016h", return_beats[0], {32'd0, site_sum()}));
    end
  endtask

  // One trial with every return beat against the reference. Its facility a must be the one that the
  // previous command named next.
  task automatic trial(input int a, input int next);
    logic [95:0] beat;
    int command_cycle;
    beat = '0;
    beat[95:92] = CMD_TRIAL;
    beat[5:0] = 6'(a);
    beat[11:6] = 6'(location[a]);
    beat[17:12] = 6'(next);
    beat[23:18] = 6'(location[next]);
    return_cycles.delete();
    return_beats.delete();
    return_expected = 1'b1;
    drive(beat);
    command_cycle = cycle + 1;
    idle(TRIAL_RETURN_LIMIT + PAIRS + TRIAL_NEXT_COMMAND);
    return_expected = 1'b0;
    if (return_beats.size() != PAIRS) begin
      fail($sformatf("trial of facility %0d returned %0d beats", a, return_beats.size()));
      return;
    end
    if (return_cycles[0] - command_cycle > TRIAL_RETURN_LIMIT) begin
      fail($sformatf("trial of facility %0d returned its first beat after %0d cycles", a,
                     return_cycles[0] - command_cycle));
    end
    for (int j = 0; j < PAIRS; j++) begin
      logic [63:0] expected;
      expected = {slot_sum(a, 2 * j + 1), slot_sum(a, 2 * j)};
      if (return_cycles[j] != return_cycles[0] + j) begin
        fail($sformatf("trial of facility %0d: beat %0d not on consecutive cycles", a, j));
      end
      if (return_beats[j] !== expected) begin
        fail($sformatf("trial of facility %0d: beat %0d is %016h, expected %016h", a, j, return_beats[j], expected));
      end
    end
  endtask

  // Cycles without a command, after a margin for the last write of a sweep
  task automatic pause(input int cycles);
    idle(2);
    memories_idle = 1'b1;
    idle(cycles);
    memories_idle = 1'b0;
  endtask

  // TEST: TRIALS
  // The trials take an own facility followed by an own one, which refills the row buffer, an own one followed by a
  // foreign one, and a foreign one followed by an own one.
  task automatic test_trials();
    int facilities [5];
    make_problem();
    facilities[0] = 16 * PART + 5;
    facilities[1] = 16 * PART + 9;
    facilities[2] = 16 * ((PART + 2) % 4) + 3;
    facilities[3] = 16 * PART + 12;
    facilities[4] = 16 * ((PART + 1) % 4) + 14;
    for (int r = 0; r < 16; r++) begin
      build_sweep(16 * PART + r, facilities[0], r == 0);
    end
    idle(WRITE_DELAY);
    pause(IDLE_GAP);
    sites();
    pause(IDLE_GAP);
    for (int t = 0; t < 4; t++) begin
      trial(facilities[t], facilities[t + 1]);
      pause(IDLE_GAP);
    end
  endtask

  // MAIN
  string test_name;
  int    reset_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "trials";
    end

    // Both resets, at least 16 clk and 5 ring_clk cycles long
    reset_cycles = 16 + int'(6.0 * RING_PERIOD / clk_period);
    idle(2);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    idle(reset_cycles);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    reset_done = 1'b1;
    pause(IDLE_GAP);

    case (test_name)
      "trials": test_trials();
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
    #(20000.0 * clk_period);
    $display("ERROR: watchdog after %0.0f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
