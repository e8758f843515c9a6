module best_cost_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qap_reference_pkg::*;

  // RING
  localparam logic [1:0] REQUEST = 2'd0;
  localparam logic [1:0] DONE = 2'd1;
  localparam int TOP = 4;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.3;
  localparam longint TOP_ARRIVAL = 24;            // ring edges from the west pin to the top station
  localparam longint CLAIM_EDGES = 5;             // ring edges after arrival at which the top has taken the access
  localparam longint RETURN_EDGES = 100;          // a packet must be back at the east end by then

  // TOP REGISTERS
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_T0 = 8'h03;
  localparam logic [7:0] REG_COST = 8'h09;
  localparam logic [7:0] REG_BEST_COST = 8'h0A;
  localparam logic [31:0] CTRL_START = 32'h1;

  // SAMPLED READS
  // A read taken while clk stands still samples its register a fixed number of edges after clk resumes, so
  // reads that stop clk at edges N and N + 1 after START see the core one cycle apart.
  localparam longint READ_EDGES = 5;              // clk edges that one sampled read needs
  localparam longint SCAN_LEAD = 8;               // scan start ahead of the first trial's start, in cycles
  localparam longint SCAN_LENGTH = 80;            // longer than the bound of 56 cycles from a trial start to its decision
  localparam longint WATCHDOG_NS = 2_000_000;

  // PORTS
  logic clk;
  logic rst_n;
  logic load_valid;
  logic [63:0] load_data;
  logic load_ready;
  logic unload_valid;
  logic [63:0] unload_data;
  logic unload_ready;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0] scan_out;
  logic scan_ring_out;

  qap_tile dut (
    .clk (clk),
    .rst_n (rst_n),
    .load_valid (load_valid),
    .load_data (load_data),
    .load_ready (load_ready),
    .unload_valid (unload_valid),
    .unload_data (unload_data),
    .unload_ready (unload_ready),
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (8'd0),
    .scan_out (scan_out),
    .scan_ring_in (1'b0),
    .scan_ring_out (scan_ring_out)
  );

  // CLOCKS
  // clk runs freely while clk_free is set, and otherwise up to edge clk_stop, where it stands low.
  real clk_period = 1.0;
  bit clk_free = 1'b1;
  longint clk_edge = 0;
  longint clk_stop = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever begin
      wait (clk_free || clk_edge < clk_stop);
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  longint ring_edge = 0;

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // CORE-SIDE MONITOR
  // Inputs change at falling edges and ports are sampled at the rising edge that the tile sees.
  bit watch_start = 1'b0;
  longint start_edge = 0;                         // edge at which load_ready fell for START
  int unload_count = 0;
  longint first_unload_edge = 0;
  logic [63:0] unload_beats [UNLOAD_BEATS];

  always @(posedge clk) begin
    clk_edge++;
    if (watch_start && load_ready === 1'b0) begin
      start_edge = clk_edge - 1;
      watch_start = 1'b0;
    end
    if (unload_valid === 1'b1 && unload_ready) begin
      if (unload_count == 0) begin
        first_unload_edge = clk_edge;
      end
      if (unload_count < UNLOAD_BEATS) begin
        unload_beats[unload_count] = unload_data;
      end
      unload_count++;
    end
  end

  // RING MONITOR
  // Packets come back in the order in which they were sent.
  logic [47:0] returned [$];
  logic [47:0] forming = '0;
  int forming_length = 0;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (!ring_rst_n) begin
      forming_length = 0;
      returned.delete();
    end
    else if (ring_out_valid === 1'b1) begin
      if (forming_length < 3) begin
        forming[16 * forming_length +: 16] = ring_out_data;
      end
      forming_length++;
    end
    else if (forming_length != 0) begin
      if (forming_length != 3) begin
        fail($sformatf("a run of %0d words came back", forming_length));
      end
      returned.push_back(forming);
      forming = '0;
      forming_length = 0;
    end
  end

  // RING HOST
  // Returns the ring edge at which the tile samples the header.
  task automatic ring_send(input logic write, input logic [7:0] address, input logic [31:0] data,
                           output longint header_edge);
    logic [15:0] words [3];

    words[0] = {3'(TOP), write, REQUEST, 2'b00, address};
    words[1] = data[15:0];
    words[2] = data[31:16];
    @(negedge ring_clk);
    header_edge = ring_edge + 1;
    for (int i = 0; i < 3; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
  endtask

  task automatic ring_reply(input logic write, input logic [7:0] address, input longint header_edge,
                            output logic [31:0] value);
    logic [47:0] packet;

    value = 32'd0;
    while (returned.size() == 0 && ring_edge < header_edge + RETURN_EDGES) begin
      @(negedge ring_clk);
    end
    if (returned.size() == 0) begin
      fail($sformatf("access of address 0x%02h did not come back", address));
      return;
    end
    packet = returned.pop_front();
    if (packet[15:0] !== {3'(TOP), write, DONE, 2'b00, address}) begin
      fail($sformatf("access of address 0x%02h came back with header 0x%04h", address, packet[15:0]));
    end
    value = packet[47:16];
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    longint header_edge;
    logic [31:0] ignored;

    ring_send(1'b1, address, data, header_edge);
    ring_reply(1'b1, address, header_edge, ignored);
  endtask

  // clk stands still before and after the read.
  task automatic sampled_read(input logic [7:0] address, output logic [31:0] value);
    longint header_edge;

    ring_send(1'b0, address, 32'd0, header_edge);
    while (ring_edge < header_edge + TOP_ARRIVAL + CLAIM_EDGES) begin
      @(negedge ring_clk);
    end
    clk_stop = clk_edge + READ_EDGES;
    wait (clk_edge == clk_stop);
    ring_reply(1'b0, address, header_edge, value);
  endtask

  // PROBLEM
  // At T0 = 0 a trial accepts only a swap that lowers the cost.
  logic [31:0] random_state = 32'h5EED_0C05;

  function automatic logic [31:0] next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  task automatic make_problem();
    logic [7:0] values [FACILITIES][FACILITIES];
    logic [5:0] places [FACILITIES];
    logic [5:0] swap;
    logic [31:0] draw;
    int other;

    for (int matrix = 0; matrix < 2; matrix++) begin
      for (int i = 0; i < FACILITIES; i++) begin
        for (int j = i; j < FACILITIES; j++) begin
          draw = next_random();
          values[i][j] = (i == j) ? 8'd0 : draw[7:0];
          values[j][i] = values[i][j];
        end
      end
      for (int n = 0; n < 512; n++) begin
        for (int e = 0; e < 8; e++) begin
          load_beats[512 * matrix + n][8 * e +: 8] = values[n / 8][8 * (n % 8) + e];
        end
      end
    end

    for (int i = 0; i < FACILITIES; i++) begin
      places[i] = 6'(i);
    end
    for (int i = FACILITIES - 1; i > 0; i--) begin
      other = int'(next_random() % 32'(i + 1));
      swap = places[i];
      places[i] = places[other];
      places[other] = swap;
    end
    for (int n = 0; n < 8; n++) begin
      for (int e = 0; e < 8; e++) begin
        load_beats[1024 + n][8 * e +: 8] = {2'b00, places[8 * n + e]};
      end
    end
  endtask

  // RUNS
  task automatic load_problem();
    int index;

    index = 0;
    @(negedge clk);
    load_valid = 1'b1;
    load_data = load_beats[0];
    while (index < LOAD_BEATS) begin
      @(posedge clk);
      if (load_ready === 1'b1) begin
        index++;
      end
      @(negedge clk);
      if (index < LOAD_BEATS) begin
        load_data = load_beats[index];
      end
      else begin
        load_valid = 1'b0;
      end
    end
  endtask

  // clk stops at edge start_edge + stop_at, or runs on for a stop_at of zero.
  task automatic start_run(input longint stop_at);
    longint header_edge;
    logic [31:0] ignored;

    load_problem();
    unload_count = 0;
    start_edge = 0;
    watch_start = 1'b1;
    ring_send(1'b1, REG_CTRL, CTRL_START, header_edge);
    wait (start_edge != 0);
    if (stop_at != 0) begin
      clk_stop = start_edge + stop_at;
      clk_free = 1'b0;
    end
    ring_reply(1'b1, REG_CTRL, header_edge, ignored);
  endtask

  task automatic finish_run(input string label);
    longint deadline;

    clk_free = 1'b1;
    deadline = clk_edge + 20000;
    while (unload_count < UNLOAD_BEATS && clk_edge < deadline) begin
      @(negedge clk);
    end
    if (unload_count != UNLOAD_BEATS) begin
      fail($sformatf("%s: %0d of %0d result beats came", label, unload_count, UNLOAD_BEATS));
      return;
    end
    for (int b = 0; b < UNLOAD_BEATS; b++) begin
      if (b != 2 && unload_beats[b] !== result_beats[b]) begin
        fail($sformatf("%s: result beat %0d is %016h, the reference gives %016h", label, b, unload_beats[b],
                       result_beats[b]));
      end
    end
    if (unload_beats[2][63:32] !== result_beats[2][63:32]) begin
      fail($sformatf("%s: initial cost %0d, the reference gives %0d", label, unload_beats[2][63:32],
                     result_beats[2][63:32]));
    end
  endtask

  // TEST: BEST_COST
  // BEST_COST settles two cycles after an accept (specification, section Cooling and the run), and COST
  // takes the swap one cycle after it at the earliest, so BEST_COST must hold an improved cost one cycle
  // after COST first does. Every run repeats one problem, whose core timing from START never changes.
  logic [31:0] initial_cost;
  logic [31:0] improved_cost;
  logic [31:0] cost_read [SCAN_LENGTH + READ_EDGES];
  bit cost_taken [SCAN_LENGTH + READ_EDGES];

  task automatic test_best_cost();
    longint scan_start;
    longint improved_at;
    longint pause;
    logic [31:0] value;

    make_problem();
    settings[SET_T0] = 32'd0;
    settings[SET_ALPHA] = 32'h0000_F000;
    settings[SET_STEPS] = 32'd1;
    settings[SET_LEVELS] = 32'd1;
    settings[SET_SEED_PICK] = 32'd1;
    settings[SET_SEED_NOISE] = 32'd2;
    unpack_load();
    run_reference();
    initial_cost = result_beats[2][63:32];
    improved_cost = result_beats[0][31:0];
    if (result_accepts != 1 || $signed(improved_cost) >= $signed(initial_cost)) begin
      fail("the problem's trial does not improve the cost, so the test cannot run");
      return;
    end
    $display("problem: initial cost %0d, improved to %0d by the first trial", initial_cost, improved_cost);

    for (int i = 0; i < SETTINGS; i++) begin
      register_write(REG_T0 + 8'(i), settings[i]);
    end

    // FIRST TRIAL'S START
    // The anneal cycles end where the only trial completes, a few cycles before the first result beat.
    start_run(0);
    finish_run("free run");
    scan_start = first_unload_edge - start_edge - longint'(unload_beats[2][31:0]) - SCAN_LEAD;
    $display("free run: first result beat %0d cycles after START, %0d anneal cycles, scan from cycle %0d",
             first_unload_edge - start_edge, unload_beats[2][31:0], scan_start);

    // COST AT EVERY CYCLE OF THE SCAN
    for (int i = 0; i < SCAN_LENGTH + READ_EDGES; i++) begin
      cost_taken[i] = 1'b0;
    end
    for (longint offset = 0; offset < READ_EDGES; offset++) begin
      start_run(scan_start + offset);
      wait (clk_edge == clk_stop);
      pause = offset;
      while (pause < SCAN_LENGTH) begin
        sampled_read(REG_COST, value);
        cost_read[pause] = value;
        cost_taken[pause] = 1'b1;
        pause += READ_EDGES;
      end
      finish_run($sformatf("scan %0d", offset));
    end

    improved_at = -1;
    for (int i = 0; i < SCAN_LENGTH; i++) begin
      if (!cost_taken[i]) begin
        fail($sformatf("COST was not read at scan cycle %0d", i));
      end
      else if (cost_read[i] !== initial_cost && cost_read[i] !== improved_cost) begin
        fail($sformatf("COST read %0d at scan cycle %0d, neither the initial nor the improved cost",
                       cost_read[i], i));
      end
      else if (improved_at < 0 && cost_read[i] === improved_cost) begin
        improved_at = i;
      end
      else if (improved_at >= 0 && cost_read[i] !== improved_cost) begin
        fail($sformatf("COST went back to %0d at scan cycle %0d", cost_read[i], i));
      end
    end
    if (improved_at <= 0) begin
      fail($sformatf("the scan holds no cycle with the initial COST followed by the improved one (%0d)",
                     improved_at));
      return;
    end
    $display("COST reads the improved cost from scan cycle %0d on", improved_at);

    // BEST_COST ONE CYCLE LATER
    start_run(scan_start + improved_at + 1);
    wait (clk_edge == clk_stop);
    sampled_read(REG_BEST_COST, value);
    if (value !== improved_cost) begin
      fail($sformatf("BEST_COST reads %0d one cycle after COST read the improved cost %0d", value,
                     improved_cost));
    end
    else begin
      $display("BEST_COST reads the improved cost one cycle after COST");
    end
    finish_run("best cost");
  endtask

  // MAIN
  string test_name;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    load_valid = 1'b0;
    load_data = 64'd0;
    unload_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "best_cost";
    end
    $display("test %s, clk period %0.3f ns", test_name, clk_period);

    // POWER-UP RESET
    repeat (8) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    case (test_name)
      "best_cost": test_best_cost();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    clk_free = 1'b1;
    repeat (20) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
