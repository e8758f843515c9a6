// Unit testbench of the annealing partition against a reference model of H.
`timescale 1ns/1ps

module part_tb;

  import qap_pkg::CMD_DATA;
  import qap_pkg::CMD_SITES;
  import qap_pkg::CMD_SWEEP;
  import qap_pkg::CMD_TRIAL;
  import qap_pkg::ID_PREFIX;
  import qap_pkg::LANES;
  import qap_pkg::SWEEP_BEATS;

  localparam int PARTS = 4;
  localparam int GROUPS = 8 / LANES;
  localparam int MACROS = 4;
  localparam int TRIALS = 40;
  localparam int PAIRS_PER_TRIAL = 32;
  localparam int RETURN_TIMEOUT = 200;

  // PARTITION TIMING CONTRACT
  // Cycles count from the one in which a beat is in the partition's input register, as in the partition timing
  // contract of the Cassis-QAP specification. The write delay is stated here and not taken from the design's
  // package, so that a wrong constant there cannot pass its own test.
  localparam int LANE_STAGES = 3;                              // old word and product, sum, write
  localparam int SWEEP_WRITE_DELAY = LANE_STAGES;              // DATA beat to the write of its entries
  localparam int SWEEP_NEXT_HEADER = 1;                        // last DATA beat to the next SWEEP header
  localparam int SWEEP_NEXT_COMMAND = SWEEP_WRITE_DELAY + 1;   // last DATA beat to the next TRIAL or SITES
  localparam int TRIAL_RETURN_LIMIT = 4;                       // TRIAL to its first return beat, at most
  localparam int TRIAL_NEXT_COMMAND = 4;                       // last return beat to the next command
  localparam int SITES_RETURN_DELAY = 18;                      // SITES to its return beat
  localparam int SITES_NEXT_COMMAND = 4;                       // return beat to the next command

  // RESETS
  // Minimum lengths from the resets table of the Cassis-QAP interface note. The contract sets no spacing after a
  // core reset, so the first command comes at the first edge after the two-stage reset synchronizer releases.
  localparam int CORE_RESET_CLK_CYCLES = 16;
  localparam int CORE_RESET_RING_CYCLES = 5;
  localparam int RING_RESET_CLK_CYCLES = 16;
  localparam int RING_RESET_RING_CYCLES = 4;
  localparam int RESET_SYNC_STAGES = 2;
  localparam int RESET_FIRST_COMMAND = RESET_SYNC_STAGES + 1;  // rst_n rising to the first command

  // CLOCKS
  // The core clock defaults to the grade's 0.8 ns and follows +period_ns. The ring clock is asynchronous to clk in
  // the design, so its phase is offset here.
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.7;

  real clk_period = 0.8;

  // PORTS
  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              ring_rst_n = 1'b0;
  logic              bcast_valid = 1'b0;
  logic [95:0]       bcast_data = '0;
  logic [PARTS-1:0]  ret_valid;
  logic [63:0]       ret_data [PARTS];
  logic [PARTS:0]    ring_valid;
  logic [15:0]       ring_data [PARTS + 1];
  logic [1:0]        scan_out [PARTS];
  logic [PARTS-1:0]  scan_ring_out;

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

  // Cycles of clk that cover both minimum lengths of a reset
  function automatic int reset_cycles(input int clk_cycles, input int ring_cycles);
    int cycles;
    cycles = int'($ceil(real'(ring_cycles) * RING_PERIOD / clk_period));
    return cycles > clk_cycles ? cycles : clk_cycles;
  endfunction

  initial begin
    ring_valid[0] = 1'b0;
    ring_data[0] = '0;
  end

  for (genvar P = 0; P < PARTS; P++) begin : g_part
    qap_part u_part (
      .clk(clk),
      .rst_n(rst_n),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .part_id(2'(P)),
      .bcast_valid(bcast_valid),
      .bcast_data(bcast_data),
      .ret_valid(ret_valid[P]),
      .ret_data(ret_data[P]),
      .ring_in_valid(ring_valid[P]),
      .ring_in_data(ring_data[P]),
      .ring_out_valid(ring_valid[P + 1]),
      .ring_out_data(ring_data[P + 1]),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(2'b00),
      .scan_out(scan_out[P]),
      .scan_ring_in(1'b0),
      .scan_ring_out(scan_ring_out[P])
    );
  end

  // CYCLE COUNT
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // PROBES
  // Stimulus changes and monitors sample at falling edges, clear of the design's rising edges.
  logic [PARTS-1:0]         command_valid;
  logic [3:0]               command_code [PARTS];
  logic [PARTS-1:0][MACROS-1:0] read_enable;
  logic [PARTS-1:0][MACROS-1:0] write_enable;

  for (genvar P = 0; P < PARTS; P++) begin : g_probe
    assign command_valid[P] = g_part[P].u_part.command_valid;
    assign command_code[P] = g_part[P].u_part.command[95:92];
    for (genvar m = 0; m < MACROS; m++) begin : g_bank
      assign read_enable[P][m] = g_part[P].u_part.u_memory.g_bank[m].read_enable;
      assign write_enable[P][m] = g_part[P].u_part.u_memory.g_bank[m].write_hit;
    end
  end

  // CONTROL OUTPUTS NEVER UNKNOWN
  bit x_check = 1'b0;

  always @(negedge clk) begin
    if (x_check) begin
      if ($isunknown({ret_valid, read_enable, write_enable})) begin
        fail("unknown return valid or macro enable");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (x_check && $isunknown(ring_valid[PARTS])) begin
      fail("unknown ring output valid");
    end
  end

  // WRITE TIMING
  // Every DATA beat is written exactly SWEEP_WRITE_DELAY cycles after it is in the input register. A core
  // reset cuts a sweep short, so the check rests around it.
  bit write_check = 1'b1;
  logic [PARTS-1:0][SWEEP_WRITE_DELAY-1:0] data_history;
  int header_cycle [PARTS];
  int first_write_delay = -1;
  bit header_seen [PARTS];

  initial begin
    data_history = '0;
    for (int P = 0; P < PARTS; P++) begin
      header_seen[P] = 1'b0;
    end
  end

  always @(negedge clk) begin
    for (int P = 0; P < PARTS; P++) begin
      logic data_beat;
      int writes;
      data_beat = command_valid[P] === 1'b1 && command_code[P] == CMD_DATA;
      writes = $countones(write_enable[P]);
      if (!write_check) begin
        data_beat = 1'b0;
      end
      else if ((writes != 0) != data_history[P][SWEEP_WRITE_DELAY - 1]) begin
        fail($sformatf("partition %0d writes %0d banks, DATA beat %0d cycles before: %0b", P, writes,
                       SWEEP_WRITE_DELAY, data_history[P][SWEEP_WRITE_DELAY - 1]));
      end
      if (writes != 0 && writes != LANES / 2) begin
        fail($sformatf("partition %0d writes %0d banks at once", P, writes));
      end
      // First write of a sweep, skipping the last writes of the sweep before it
      if (writes != 0 && header_seen[P] && cycle - SWEEP_WRITE_DELAY > header_cycle[P]) begin
        if (P == 0 && first_write_delay < 0) begin
          first_write_delay = cycle - header_cycle[P];
        end
        if (cycle - header_cycle[P] != SWEEP_WRITE_DELAY + 1) begin
          fail($sformatf("partition %0d first write %0d cycles after the header", P, cycle - header_cycle[P]));
        end
        header_seen[P] = 1'b0;
      end
      if (command_valid[P] === 1'b1 && command_code[P] == CMD_SWEEP) begin
        header_cycle[P] = cycle;
        header_seen[P] = 1'b1;
      end
      data_history[P] = {data_history[P][SWEEP_WRITE_DELAY-2:0], data_beat};
    end
  end

  // COMMAND SPACING
  // Every command at the ports is held against the contract, whatever the driver meant to send. A command counts from
  // the last DATA beat of a sweep, or from the last return beat of a trial or a site sum in any partition. The
  // least spacing seen for each pair of commands shows whether the runs reach the contract's earliest cycle.
  typedef enum int {
    KIND_SWEEP,
    KIND_TRIAL,
    KIND_SITES,
    KIND_NONE
  } kind_t;

  kind_t previous_kind = KIND_NONE;
  int    previous_end = 0;
  int    data_left = 0;
  int    returns_left [PARTS];
  int    least_spacing [3][3];
  int    spacing_errors = 0;
  string spacing_message = "";

  initial begin
    for (int P = 0; P < PARTS; P++) begin
      returns_left[P] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        least_spacing[i][j] = -1;
      end
    end
  end

  function automatic kind_t kind_of(input logic [3:0] code);
    case (code)
      CMD_SWEEP: return KIND_SWEEP;
      CMD_TRIAL: return KIND_TRIAL;
      CMD_SITES: return KIND_SITES;
      default: return KIND_NONE;
    endcase
  endfunction

  function automatic string kind_name(input kind_t kind);
    case (kind)
      KIND_SWEEP: return "SWEEP";
      KIND_TRIAL: return "TRIAL";
      KIND_SITES: return "SITES";
      default: return "none";
    endcase
  endfunction

  function automatic int earliest_spacing(input kind_t previous, input kind_t next);
    case (previous)
      KIND_SWEEP: return next == KIND_SWEEP ? SWEEP_NEXT_HEADER : SWEEP_NEXT_COMMAND;
      KIND_TRIAL: return TRIAL_NEXT_COMMAND;
      KIND_SITES: return SITES_NEXT_COMMAND;
      default: return 0;
    endcase
  endfunction

  function automatic void spacing_fail(input string message);
    spacing_errors++;
    spacing_message = message;
    $display("SPACING at cycle %0d: %s", cycle + 1, message);
  endfunction

  // A beat at the ports at a rising edge is in the input register in the cycle that the edge starts.
  always @(posedge clk) begin
    kind_t kind;
    int    beat_cycle;
    int    spacing;
    bit    pending;
    beat_cycle = cycle + 1;
    kind = kind_of(bcast_data[95:92]);
    pending = 1'b0;
    for (int P = 0; P < PARTS; P++) begin
      pending = pending || returns_left[P] != 0;
    end
    if (rst_n !== 1'b1) begin
      previous_kind = KIND_NONE;
      data_left = 0;
      for (int P = 0; P < PARTS; P++) begin
        returns_left[P] = 0;
      end
    end
    else if (bcast_valid === 1'b1 && bcast_data[95:92] == CMD_DATA) begin
      if (data_left == 0) begin
        spacing_fail("DATA beat outside a sweep");
      end
      else begin
        data_left--;
        if (data_left == 0) begin
          previous_kind = KIND_SWEEP;
          previous_end = beat_cycle;
        end
      end
    end
    else if (bcast_valid === 1'b1) begin
      spacing = beat_cycle - previous_end;
      if (kind == KIND_NONE) begin
        spacing_fail($sformatf("unknown command %0d", bcast_data[95:92]));
      end
      else if (data_left != 0) begin
        spacing_fail($sformatf("%s with %0d DATA beats of the sweep missing", kind_name(kind), data_left));
      end
      else if (pending) begin
        spacing_fail($sformatf("%s before the last return beat of the %s", kind_name(kind), kind_name(previous_kind)));
      end
      else if (previous_kind != KIND_NONE && spacing < earliest_spacing(previous_kind, kind)) begin
        spacing_fail($sformatf("%s %0d cycles after the last beat of the %s, the contract allows %0d at the earliest",
                               kind_name(kind), spacing, kind_name(previous_kind),
                               earliest_spacing(previous_kind, kind)));
      end
      else if (previous_kind != KIND_NONE) begin
        if (least_spacing[previous_kind][kind] < 0 || spacing < least_spacing[previous_kind][kind]) begin
          least_spacing[previous_kind][kind] = spacing;
        end
      end
      previous_kind = kind;
      case (kind)
        KIND_SWEEP: data_left = SWEEP_BEATS;
        KIND_TRIAL: begin
          for (int P = 0; P < PARTS; P++) begin
            returns_left[P] = PAIRS_PER_TRIAL;
          end
        end
        KIND_SITES: begin
          for (int P = 0; P < PARTS; P++) begin
            returns_left[P] = 1;
          end
        end
        default: ;
      endcase
    end
    else if (data_left != 0) begin
      spacing_fail($sformatf("sweep stopped with %0d DATA beats missing", data_left));
      data_left = 0;
    end
  end

  always @(negedge clk) begin
    for (int P = 0; P < PARTS; P++) begin
      if (ret_valid[P] === 1'b1 && returns_left[P] != 0) begin
        returns_left[P]--;
        previous_end = cycle;
      end
    end
  end

  // RETURN COLLECTION
  typedef struct {
    int          cycle;
    logic [63:0] data;
  } return_beat_t;

  return_beat_t returns [PARTS][$];
  int command_cycle;
  bit returns_expected = 1'b0;

  always @(negedge clk) begin
    for (int P = 0; P < PARTS; P++) begin
      if (ret_valid[P] === 1'b1 && !returns_expected) begin
        fail($sformatf("partition %0d returns a beat that no command asked for", P));
      end
      if (ret_valid[P] === 1'b1) begin
        return_beat_t beat;
        beat.cycle = cycle;
        beat.data = ret_data[P];
        returns[P].push_back(beat);
      end
    end
    if (command_valid[0] === 1'b1 && command_code[0] != CMD_DATA) begin
      command_cycle = cycle;
    end
  end

  // REFERENCE MODEL
  int unsigned flow [64][64];
  int unsigned distance [64][64];
  int          location [64];
  int          facility [64];
  logic [31:0] h [64][64];
  int          flow_difference [64];
  int          distance_difference [64];
  int          sweeps_done = 0;
  int          trials_done = 0;

  function automatic void make_problem();
    for (int i = 0; i < 64; i++) begin
      for (int j = i; j < 64; j++) begin
        flow[i][j] = i == j ? 0 : $urandom_range(0, 255);
        flow[j][i] = flow[i][j];
        distance[i][j] = i == j ? 0 : $urandom_range(0, 255);
        distance[j][i] = distance[i][j];
      end
    end
    for (int i = 0; i < 64; i++) begin
      location[i] = i;
    end
    for (int i = 63; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(0, i);
      swap = location[i];
      location[i] = location[j];
      location[j] = swap;
    end
    for (int i = 0; i < 64; i++) begin
      facility[location[i]] = i;
    end
  endfunction

  function automatic void model_sweep(input bit write);
    for (int i = 0; i < 64; i++) begin
      for (int k = 0; k < 64; k++) begin
        logic [31:0] product;
        product = 32'(flow_difference[i] * distance_difference[k]);
        h[i][k] = write ? product : h[i][k] + product;
      end
    end
  endfunction

  function automatic logic [31:0] slot_term(input int part, input int a, input int la, input int k);
    logic [31:0] term;
    int b;
    term = '0;
    b = facility[k];
    if (a / 16 == part) begin
      term = term + h[a][k] - h[a][la];
    end
    if (b / 16 == part) begin
      term = term + h[b][la] - h[b][k];
    end
    return term;
  endfunction

  function automatic logic [31:0] site_sum(input int part);
    logic [31:0] sum;
    sum = '0;
    for (int i = 16 * part; i < 16 * part + 16; i++) begin
      sum = sum + h[i][location[i]];
    end
    return sum;
  endfunction

  // BROADCAST DRIVER
  // Each call takes one cycle. A beat driven in cycle n is in the input register in cycle n + 1.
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

  // COMMAND SCHEDULE
  // Earliest input register cycles that the contract allows for the next SWEEP header and for the next TRIAL or
  // SITES. Each command goes in exactly at its own, unless a ring access has already passed it. The early cycles
  // move one command ahead of the contract, for the run that shows what the partition does with it.
  int next_header = 0;
  int next_command = 0;
  int early_cycles = 0;

  task automatic send(input logic [95:0] beat);
    int earliest;
    earliest = beat[95:92] == CMD_SWEEP ? next_header : next_command;
    earliest = earliest - early_cycles;
    early_cycles = 0;

    // A beat driven after this falling edge is in the input register two cycles on.
    while (cycle + 2 < earliest) begin
      idle(1);
    end
    drive(beat);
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

  // Header and DATA beats from flow_difference and distance_difference
  // A reset beat lowers rst_n while the beats still come, as the top's own reset would stop them.
  task automatic sweep(input int a, input int la, input int b, input int lb, input int next,
                       input int next_location, input bit write, input bit build, input int beats = SWEEP_BEATS,
                       input int reset_beat = -1);
    logic [95:0] beat;
    beat = '0;
    beat[95:92] = CMD_SWEEP;
    beat[5:0] = 6'(a);
    beat[11:6] = 6'(la);
    beat[17:12] = 6'(b);
    beat[23:18] = 6'(lb);
    beat[29:24] = 6'(next);
    beat[35:30] = 6'(next_location);
    beat[36] = write;
    beat[37] = build;
    for (int P = 0; P < PARTS; P++) begin
      beat[38 + 9 * P +: 9] = 9'(flow_difference[16 * P]);
    end
    send(beat);
    for (int n = 0; n < beats; n++) begin
      int r;
      int position;
      if (n == reset_beat) begin
        rst_n = 1'b0;
        write_check = 1'b0;
      end
      r = n / (8 * GROUPS);
      position = n % (8 * GROUPS);
      beat = '0;
      beat[95:92] = CMD_DATA;
      for (int l = 0; l < LANES; l++) begin
        beat[9 * l +: 9] = 9'(distance_difference[lane_column(n, l)]);
      end
      if (position < PARTS && r < 15) begin
        beat[80:72] = 9'(flow_difference[16 * position + r + 1]);
        beat[82:81] = 2'(position);
        beat[83] = 1'b1;
      end
      drive(beat);
    end
    next_header = cycle + 1 + SWEEP_NEXT_HEADER;
    next_command = cycle + 1 + SWEEP_NEXT_COMMAND;
  endtask

  // Build of H as after START: 64 sweeps back to back
  task automatic build(input int first);
    for (int j = 0; j < 64; j++) begin
      for (int i = 0; i < 64; i++) begin
        flow_difference[i] = int'(flow[j][i]);
        distance_difference[i] = int'(distance[location[j]][i]);
      end
      sweep(j, location[j], 0, 0, first, location[first], j == 0, 1'b1);
      model_sweep(j == 0);
      sweeps_done++;
    end
  endtask

  // Site sums, one beat from each partition
  int sites_delay = -1;

  task automatic sites();
    logic [95:0] beat;
    int start;
    int seen;
    int last;
    for (int P = 0; P < PARTS; P++) begin
      returns[P].delete();
    end
    beat = '0;
    beat[95:92] = CMD_SITES;
    returns_expected = 1'b1;
    send(beat);
    start = cycle;
    seen = 0;
    while (seen == 0) begin
      idle(1);
      seen = ret_valid[0] === 1'b1;
      if (cycle - start > RETURN_TIMEOUT) begin
        fail("no return beat after SITES");
        seen = 1;
      end
    end
    last = cycle;
    idle(1);
    returns_expected = 1'b0;
    for (int P = 0; P < PARTS; P++) begin
      int delay;
      if (returns[P].size() != 1) begin
        fail($sformatf("partition %0d returned %0d beats after SITES", P, returns[P].size()));
        continue;
      end
      if (returns[P][0].data !== {32'd0, site_sum(P)}) begin
        fail($sformatf("partition %0d site sum %h, expected %h", P, returns[P][0].data, site_sum(P)));
      end
      delay = returns[P][0].cycle - command_cycle;
      if (P == 0) begin
        sites_delay = delay;
      end
      if (delay != SITES_RETURN_DELAY) begin
        fail($sformatf("partition %0d SITES return beat %0d cycles after SITES, the contract says %0d", P, delay,
                       SITES_RETURN_DELAY));
      end
      if (returns[P][0].cycle > last) begin
        last = returns[P][0].cycle;
      end
    end
    next_header = last + SITES_NEXT_COMMAND;
    next_command = last + SITES_NEXT_COMMAND;
  endtask

  // One trial, checked beat by beat in every partition
  // A TRIAL sent ahead of the contract is not held to it, so its findings are counted apart.
  int trial_delay = -1;
  int trial_last = -1;
  int early_findings = 0;

  task automatic trial(input int a, input int next, input int next_location);
    logic [95:0] beat;
    int seen;
    int start;
    int last;
    bit early;
    for (int P = 0; P < PARTS; P++) begin
      returns[P].delete();
    end
    beat = '0;
    beat[95:92] = CMD_TRIAL;
    beat[5:0] = 6'(a);
    beat[11:6] = 6'(location[a]);
    beat[17:12] = 6'(next);
    beat[23:18] = 6'(next_location);
    returns_expected = 1'b1;
    early = early_cycles != 0;
    send(beat);
    trials_done++;
    start = cycle;
    seen = 0;
    while (seen < PAIRS_PER_TRIAL) begin
      idle(1);
      if (ret_valid[0] === 1'b1) begin
        seen++;
      end
      if (cycle - start > RETURN_TIMEOUT) begin
        fail("trial return incomplete");
        seen = PAIRS_PER_TRIAL;
      end
    end
    last = cycle;
    idle(1);
    returns_expected = 1'b0;

    for (int P = 0; P < PARTS; P++) begin
      int first;
      if (returns[P].size() != PAIRS_PER_TRIAL) begin
        trial_fail(early, $sformatf("partition %0d returned %0d beats", P, returns[P].size()));
        continue;
      end
      first = returns[P][0].cycle - command_cycle;
      if (trial_delay < 0) begin
        trial_delay = first;
      end
      if (first != trial_delay || first > TRIAL_RETURN_LIMIT) begin
        trial_fail(early, $sformatf("partition %0d first return %0d cycles after TRIAL", P, first));
      end
      trial_last = returns[P][PAIRS_PER_TRIAL - 1].cycle - command_cycle;
      if (returns[P][PAIRS_PER_TRIAL - 1].cycle > last) begin
        last = returns[P][PAIRS_PER_TRIAL - 1].cycle;
      end
      for (int j = 0; j < PAIRS_PER_TRIAL; j++) begin
        logic [63:0] expected;
        expected = {slot_term(P, a, location[a], 2 * j + 1), slot_term(P, a, location[a], 2 * j)};
        if (returns[P][j].cycle != returns[P][0].cycle + j) begin
          trial_fail(early, $sformatf("partition %0d beat %0d not on consecutive cycles", P, j));
        end
        if (returns[P][j].data !== expected) begin
          trial_fail(early, $sformatf("partition %0d trial a=%0d beat %0d: %h, expected %h", P, a, j,
                                      returns[P][j].data, expected));
        end
      end
    end
    next_header = last + TRIAL_NEXT_COMMAND;
    next_command = last + TRIAL_NEXT_COMMAND;
  endtask

  function automatic void trial_fail(input bit early, input string message);
    if (early) begin
      early_findings++;
      $display("EARLY TRIAL at cycle %0d: %s", cycle, message);
    end
    else begin
      fail(message);
    end
  endfunction

  // Exchange of a with the facility at location lb, then the sweep that rewrites H
  task automatic exchange(input int a, input int lb, input int next);
    int b;
    int la;
    int next_location;
    b = facility[lb];
    la = location[a];
    for (int i = 0; i < 64; i++) begin
      flow_difference[i] = int'(flow[a][i]) - int'(flow[b][i]);
      distance_difference[i] = int'(distance[lb][i]) - int'(distance[la][i]);
    end
    location[a] = lb;
    location[b] = la;
    facility[la] = b;
    facility[lb] = a;
    next_location = location[next];
    sweep(a, la, b, lb, next, next_location, 1'b0, 1'b0);
    model_sweep(1'b0);
    sweeps_done++;
  endtask

  // RING ACCESS
  task automatic ring_access(input logic [2:0] station, input bit write, input logic [7:0] address,
                             input logic [31:0] data, output logic [1:0] status, output logic [31:0] value);
    logic [15:0] words [3];
    int count;
    int waited;

    // The last DATA beat of a sweep stays driven until the next beat or an idle cycle replaces it.
    idle(1);
    @(negedge ring_clk);
    ring_valid[0] = 1'b1;
    ring_data[0] = {station, write, 2'b00, 2'b00, address};
    @(negedge ring_clk);
    ring_data[0] = data[15:0];
    @(negedge ring_clk);
    ring_data[0] = data[31:16];
    @(negedge ring_clk);
    ring_valid[0] = 1'b0;
    ring_data[0] = '0;
    count = 0;
    waited = 0;
    while (count < 3 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
      if (ring_valid[PARTS] === 1'b1) begin
        words[count] = ring_data[PARTS];
        count++;
      end
    end
    if (count < 3) begin
      fail("ring packet lost");
    end
    status = words[0][11:10];
    value = {words[2], words[1]};
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_expect(input logic [2:0] station, input bit write, input logic [7:0] address,
                             input logic [31:0] data, input logic [1:0] status, input logic [31:0] value);
    logic [1:0] seen_status;
    logic [31:0] seen_value;
    ring_access(station, write, address, data, seen_status, seen_value);
    if (seen_status !== status || (!write && status == 2'd1 && seen_value !== value)) begin
      fail($sformatf("ring station %0d %s 0x%02h: status %0d value %h, expected %0d %h", station,
                     write ? "write" : "read", address, seen_status, seen_value, status, value));
    end
  endtask

  task automatic check_counts();
    for (int P = 0; P < PARTS; P++) begin
      ring_expect(3'(P), 1'b0, 8'h02, '0, 2'd1, 32'(sweeps_done));
      ring_expect(3'(P), 1'b0, 8'h03, '0, 2'd1, 32'(trials_done));
    end
  endtask

  // RESETS
  task automatic core_reset();
    idle(1);
    rst_n = 1'b0;
    write_check = 1'b0;
    idle(reset_cycles(CORE_RESET_CLK_CYCLES, CORE_RESET_RING_CYCLES));
    rst_n = 1'b1;
    write_check = 1'b1;
    next_header = cycle + RESET_FIRST_COMMAND;
    next_command = cycle + RESET_FIRST_COMMAND;
    sweeps_done = 0;
    trials_done = 0;
  endtask

  // Partition at rest: nothing returned and no macro enabled
  task automatic expect_idle(input int cycles, input string when);
    for (int c = 0; c < cycles; c++) begin
      idle(1);
      if (ret_valid !== '0 || read_enable !== '0 || write_enable !== '0) begin
        fail($sformatf("partition not at rest %s", when));
      end
    end
  endtask

  // SCENARIO
  int a;
  int next;
  int accepts = 0;
  int same_partition = 0;
  int same_facility = 0;
  int next_is_b = 0;
  int refill_same_facility = 0;
  int refill_same_partition = 0;
  int refill_other = 0;

  function automatic int pick_next(input int current, input int kind);
    int candidate;
    case (kind)
      0: candidate = current;
      1: begin
        candidate = 16 * (current / 16) + $urandom_range(0, 15);
      end
      default: candidate = $urandom_range(0, 63);
    endcase
    return candidate;
  endfunction

  task automatic anneal(input int count);
    for (int t = 0; t < count; t++) begin
      int kind;
      int lb;
      bit accept;
      kind = $urandom_range(0, 3);
      next = pick_next(a, kind);
      if (next == a) begin
        same_facility++;
      end
      else if (next / 16 == a / 16) begin
        same_partition++;
      end
      trial(a, next, location[next]);
      accept = $urandom_range(0, 1);
      if (accept) begin
        lb = $urandom_range(0, 63);
        if (kind == 3 && next != a) begin
          lb = location[next];
        end
        if (lb == location[a]) begin
          lb = (lb + 1) % 64;
        end
        if (facility[lb] == next) begin
          next_is_b++;
        end
        exchange(a, lb, next);
        accepts++;
      end
      else if (next == a) begin
        refill_same_facility++;
      end
      else if (next / 16 == a / 16) begin
        refill_same_partition++;
      end
      else begin
        refill_other++;
      end
      a = next;
    end
  endtask

  // Reset in the middle of a sweep or a trial, then a full rebuild and checked trials
  task automatic reset_during_sweep();
    int lb;
    lb = (location[a] + 5) % 64;
    for (int i = 0; i < 64; i++) begin
      flow_difference[i] = int'(flow[a][i]) - int'(flow[facility[lb]][i]);
      distance_difference[i] = int'(distance[lb][i]) - int'(distance[location[a]][i]);
    end
    sweep(a, location[a], facility[lb], lb, a, location[a], 1'b0, 1'b0, 54, 50);
    core_reset();
    expect_idle(8, "after a reset in a sweep");
  endtask

  task automatic reset_during_trial();
    logic [95:0] beat;
    beat = '0;
    beat[95:92] = CMD_TRIAL;
    beat[5:0] = 6'(a);
    beat[11:6] = 6'(location[a]);
    beat[17:12] = 6'(a);
    beat[23:18] = 6'(location[a]);
    returns_expected = 1'b1;
    send(beat);
    idle(12);
    core_reset();
    returns_expected = 1'b0;
  endtask

  // SPACING COVERAGE
  task automatic expect_earliest(input kind_t previous, input kind_t next);
    int earliest;
    earliest = earliest_spacing(previous, next);
    if (least_spacing[previous][next] != earliest) begin
      fail($sformatf("%s after %s: least spacing %0d cycles, not the contract's earliest %0d", kind_name(next),
                     kind_name(previous), least_spacing[previous][next], earliest));
    end
  endtask

  task automatic report_spacing();
    for (int i = 0; i < 3; i++) begin
      string line;
      line = $sformatf("MEASURE least spacing after the last beat of %s:", kind_name(kind_t'(i)));
      for (int j = 0; j < 3; j++) begin
        if (least_spacing[i][j] < 0) begin
          line = {line, $sformatf(" %s -", kind_name(kind_t'(j)))};
        end
        else begin
          line = {line, $sformatf(" %s %0d", kind_name(kind_t'(j)), least_spacing[i][j])};
        end
      end
      $display("%s cycles", line);
    end
    expect_earliest(KIND_SWEEP, KIND_SWEEP);
    expect_earliest(KIND_SWEEP, KIND_TRIAL);
    expect_earliest(KIND_SWEEP, KIND_SITES);
    expect_earliest(KIND_TRIAL, KIND_SWEEP);
    expect_earliest(KIND_TRIAL, KIND_TRIAL);
    expect_earliest(KIND_SITES, KIND_TRIAL);
  endtask

  // MAIN
  // With +trial_early the first TRIAL after the first SITES comes one cycle before the contract allows, 3 cycles
  // after the return beat. The run shows that the spacing check flags it, and counts what the partition returns
  // for it against the model. Every other command keeps the contract.
  logic [1:0]  ring_status;
  logic [31:0] ring_value;
  int seed;
  bit trial_early;
  string run_name;
  int reset_hold;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trial_early = $test$plusargs("trial_early");
    run_name = trial_early ? "trial_early" : "contract";

    // Reset of both domains, as long as the longer of the two asks
    idle(2);
    $display("MEASURE clk period %0.3f ns, ring_clk %0.1f ns", clk_period, RING_PERIOD);
    reset_hold = reset_cycles(CORE_RESET_CLK_CYCLES, CORE_RESET_RING_CYCLES);
    if (reset_cycles(RING_RESET_CLK_CYCLES, RING_RESET_RING_CYCLES) > reset_hold) begin
      reset_hold = reset_cycles(RING_RESET_CLK_CYCLES, RING_RESET_RING_CYCLES);
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    idle(reset_hold);
    x_check = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    expect_idle(20, "after reset");
    repeat (4) @(negedge ring_clk);
    if (scan_out[0] !== 2'b00 || scan_ring_out !== '0) begin
      fail("scan outputs not tied low");
    end

    // Registers
    for (int P = 0; P < PARTS; P++) begin
      ring_expect(3'(P), 1'b0, 8'h00, '0, 2'd1, {ID_PREFIX, 8'(LANES), 8'(P)});
      ring_expect(3'(P), 1'b0, 8'h01, '0, 2'd1, 32'd0);
    end
    ring_expect(3'd2, 1'b1, 8'h01, 32'hA5C3_0F96, 2'd1, '0);
    ring_expect(3'd2, 1'b0, 8'h01, '0, 2'd1, 32'hA5C3_0F96);
    ring_expect(3'd1, 1'b0, 8'h01, '0, 2'd1, 32'd0);
    ring_expect(3'd0, 1'b1, 8'h00, 32'd7, 2'd3, '0);
    ring_expect(3'd3, 1'b1, 8'h02, 32'd7, 2'd3, '0);
    ring_expect(3'd1, 1'b0, 8'h04, '0, 2'd3, '0);
    ring_expect(3'd4, 1'b0, 8'h00, '0, 2'd0, '0);

    // Build, site sums and trials with exchanges
    make_problem();
    a = $urandom_range(0, 63);
    build(a);
    sites();
    $display("MEASURE header to first write: %0d cycles", first_write_delay);
    $display("MEASURE SITES to return beat: %0d cycles", sites_delay);
    if (trial_early) begin
      early_cycles = 1;
    end
    anneal(TRIALS);
    $display("MEASURE TRIAL to first return beat: %0d cycles, to last: %0d", trial_delay, trial_last);
    sites();
    check_counts();

    // Core reset in a sweep, rebuild, trials
    reset_during_sweep();
    check_counts();
    ring_expect(3'd2, 1'b0, 8'h01, '0, 2'd1, 32'd0);
    build(a);
    sites();
    anneal(8);

    // Core reset in a trial, then a rebuild from the first cycle the reset allows
    reset_during_trial();
    make_problem();
    build(a);
    sites();
    anneal(8);
    check_counts();

    $display("COVER accepts %0d, next = a %0d, next in the partition of a %0d, next = b %0d", accepts,
             same_facility, same_partition, next_is_b);
    $display("COVER refills: next = a %0d, next in the partition of a %0d, elsewhere %0d", refill_same_facility,
             refill_same_partition, refill_other);
    if (accepts == 0 || same_facility == 0 || same_partition == 0 || next_is_b == 0 || refill_same_facility == 0
        || refill_same_partition == 0 || refill_other == 0) begin
      fail("scenario not covered");
    end
    report_spacing();
    if (trial_early) begin
      string flagged;
      flagged = $sformatf("TRIAL %0d cycles after the last beat of the SITES, the contract allows %0d at the earliest",
                          SITES_NEXT_COMMAND - 1, SITES_NEXT_COMMAND);
      $display("MEASURE early TRIAL: %0d findings against the model and the return timing", early_findings);
      if (spacing_errors != 1 || spacing_message != flagged) begin
        fail($sformatf("spacing check flagged %0d commands, expected the early TRIAL alone", spacing_errors));
      end
    end
    else if (spacing_errors != 0) begin
      fail($sformatf("%0d commands against the contract's spacing", spacing_errors));
    end
    if (errors != 0) begin
      $fatal(1, "part_tb FAIL: %0d errors (%s, seed %0d, LANES %0d, clk %0.3f ns)", errors, run_name, seed, LANES,
             clk_period);
    end
    $display("part_tb PASS (%s, seed %0d, LANES %0d, clk %0.3f ns)", run_name, seed, LANES, clk_period);
    $finish;
  end

endmodule
