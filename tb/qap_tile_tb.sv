// Self-checking testbench of the annealing tile at its ports.
module qap_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qap_reference_pkg::*;

  // Every task that touches bench state is copied into each caller by the simulator, so the stream drivers,
  // the ring host and the result checks run as single processes that the tests hand requests to.

  // RING PROTOCOL
  localparam logic [1:0] REQUEST = 2'd0;
  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] NOT_TAKEN = 2'd2;
  localparam logic [1:0] REFUSED = 2'd3;
  localparam int TOP = 4;
  localparam longint RING_LATENCY = 60;
  localparam longint STATION_DELAY = 12;
  localparam longint SAME_STATION_SPACING = 13;     // header to header, so that the previous access has completed
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.3;
  int ring_order [5] = '{0, 1, 4, 2, 3};            // stations from west to east

  // OUTCOMES OF A RING REQUEST
  localparam logic [1:0] EXPECT_STATUS = 2'd0;      // comes back with the expected status
  localparam logic [1:0] EXPECT_TAKEN = 2'd1;       // DONE or NOT_TAKEN, a read that is DONE as expected
  localparam logic [1:0] EXPECT_LOST = 2'd2;        // cleared by a ring reset
  localparam logic [1:0] EXPECT_UNCHANGED = 2'd3;   // a run that no station serves

  // TOP REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_T0 = 8'h03;
  localparam logic [7:0] REG_ALPHA = 8'h04;
  localparam logic [7:0] REG_STEPS = 8'h05;
  localparam logic [7:0] REG_LEVELS = 8'h06;
  localparam logic [7:0] REG_SEED_PICK = 8'h07;
  localparam logic [7:0] REG_SEED_NOISE = 8'h08;
  localparam logic [7:0] REG_COST = 8'h09;
  localparam logic [7:0] REG_BEST_COST = 8'h0A;
  localparam logic [7:0] REG_TRIALS = 8'h0B;
  localparam logic [7:0] REG_ACCEPTS = 8'h0C;
  localparam logic [7:0] REG_TEMPERATURE = 8'h0D;
  localparam logic [7:0] REG_CYCLES = 8'h0E;
  localparam logic [7:0] REG_TARGET_COST = 8'h11;
  localparam logic [7:0] REG_OPTIONS = 8'h12;

  // PARTITION REGISTERS
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_SWEEPS = 8'h02;
  localparam logic [7:0] REG_PART_TRIALS = 8'h03;

  // CONTROL AND STATUS
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;
  localparam logic [31:0] PERM_ERROR = 32'h10;
  localparam logic [31:0] START_REFUSED = 32'h20;
  localparam logic [31:0] RUN_DONE = 32'h40;
  localparam logic [31:0] TARGET_MET = 32'h80;
  localparam logic [31:0] STICKY = 32'hF0;
  localparam logic [31:0] STOP_ON_TARGET = 32'h1;
  localparam logic [31:0] IDLE = 32'd0;
  localparam logic [31:0] LOADING = 32'd1;
  localparam logic [31:0] LOADED = 32'd2;
  localparam logic [31:0] BUILD = 32'd3;
  localparam logic [31:0] ANNEAL = 32'd4;
  localparam logic [31:0] UNLOAD = 32'd5;
  localparam logic [31:0] TOP_ID = 32'h5150_0804;
  localparam logic [31:0] ALL = 32'hFFFF_FFFF;

  // RESET LENGTHS
  localparam longint RESET_CLK_EDGES = 16;
  localparam longint RESET_RING_EDGES = 4;        // ring_rst_n
  localparam longint CORE_RESET_RING_EDGES = 5;   // rst_n, alone or with ring_rst_n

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
  logic test_mode;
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
    .test_mode (test_mode),
    .scan_in (8'd0),
    .scan_out (scan_out),
    .scan_ring_in (1'b0),
    .scan_ring_out (scan_ring_out)
  );

  // CLOCKS
  // clk stands low after edge clk_hold while clk_hold is set, so that a ring access can be served in a chosen cycle.
  real clk_period = 1.0;
  longint clk_edge = 0;
  longint clk_hold = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      if (!clk) begin
        wait (clk_hold < 0 || clk_edge < clk_hold);
      end
      clk = ~clk;
    end
  end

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
    if (errors == 40) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // BENCH RANDOM NUMBERS
  logic [31:0] load_random = 32'h1357_9BDF;
  logic [31:0] unload_random = 32'h2468_ACE1;
  logic [31:0] ring_random = 32'h0F1E_2D3C;

  // FROZEN STATUS BIT
  // Events act at clk edges counted like clk_edge, and a read served in the cycle that ends at edge x sees those up to
  // x - 1. The Cassis-QAP specification (section Frozen anneal) puts a frozen level's set at the edge after its last
  // decision, a START's clear at the edge after the START and a CLEAR's at its own edge, and a set wins a tie with a
  // CLEAR. The reference gives each decision as an anneal cycle. No document gives the edges from START to the first
  // anneal cycle, so the bench learns them from a read of CYCLES in an anneal and, until then, bounds each set by the
  // 64 build sweeps and by the first result beat.
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam longint MIN_BUILD_CYCLES = 64 * SWEEP_CYCLES;
  localparam int CLEAR_EVENT = 0;
  localparam int SET_EVENT = 1;
  localparam int RESET_EVENT = 2;
  localparam int MAX_UNSURE = 6;              // events of unknown edge in one prediction
  localparam int FROZEN_OPEN = 2;             // a prediction that the events leave open
  localparam int NOT_STATUS = -1;             // an access that is no read of STATUS

  longint anneal_offset = -1;                 // clk edges from the START edge to the first anneal cycle
  longint access_delay = -1;                  // clk edges from the ring edge at which an access starts to its cycle

  // RUNS
  longint run_start_edges [$];
  longint run_abort_edges [$];                // core reset that ended the run early
  longint run_first_beats [$];                // 0 until the first result beat moves
  longint run_anneal_cycles [$];

  // SETS
  int set_runs [$];
  longint set_completions [$];

  // CLEARS, STARTS AND CORE RESETS
  longint clear_low [$];
  longint clear_high [$];
  bit clear_optional [$];                     // may not have acted at all
  int clear_kind [$];

  int frozen_reads = 0;                       // reads of STATUS whose bit 3 was checked
  int frozen_set_reads = 0;                   // those that expected it set

  function automatic void frozen_clear(input longint low, input longint high, input bit optional, input int kind);
    clear_low.push_back(low);
    clear_high.push_back(high);
    clear_optional.push_back(optional);
    clear_kind.push_back(kind);
  endfunction

  // The reference of the run must be prepared before its START.
  function automatic void frozen_run_start(input longint edge_number);
    run_start_edges.push_back(edge_number);
    run_abort_edges.push_back(NEVER);
    run_first_beats.push_back(0);
    run_anneal_cycles.push_back(result_anneal_cycles);
    for (int n = 0; n < level_frozen.size(); n++) begin
      if (level_frozen[n]) begin
        set_runs.push_back(run_start_edges.size() - 1);
        set_completions.push_back(level_completions[n]);
      end
    end
    frozen_clear(edge_number + 1, edge_number + 1, 1'b0, CLEAR_EVENT);
  endfunction

  function automatic void frozen_core_reset(input longint edge_number);
    int last;

    last = run_start_edges.size() - 1;
    if (last >= 0 && run_abort_edges[last] == NEVER) begin
      run_abort_edges[last] = edge_number;
    end
    frozen_clear(edge_number, edge_number, 1'b0, RESET_EVENT);
  endfunction

  function automatic void frozen_first_beat(input longint edge_number);
    int last;

    last = run_start_edges.size() - 1;
    if (last >= 0 && run_first_beats[last] == 0) begin
      run_first_beats[last] = edge_number;
    end
  endfunction

  // Edges at which set n may act. A set that a core reset overtook may not act, and one after it never does.
  function automatic bit set_window(input int n, output longint low, output longint high, output bit optional);
    int run;

    run = set_runs[n];
    if (anneal_offset >= 0) begin
      low = run_start_edges[run] + anneal_offset + set_completions[n] + 1;
      high = low;
    end
    else begin
      low = run_start_edges[run] + MIN_BUILD_CYCLES + set_completions[n] + 1;
      high = NEVER;
      if (run_first_beats[run] != 0) begin
        high = run_first_beats[run] - (run_anneal_cycles[run] - 1 - set_completions[n]);
      end
    end
    optional = 1'b0;
    if (low > run_abort_edges[run]) begin
      return 1'b0;
    end
    if (high > run_abort_edges[run]) begin
      high = run_abort_edges[run];
      optional = 1'b1;
    end
    return 1'b1;
  endfunction

  // The bit for a read served in the cycle that ends at edge x: 0, 1, or FROZEN_OPEN.
  function automatic int frozen_at(input longint x);
    longint low [$];
    longint high [$];
    bit optional [$];
    int kind [$];
    longint event_low;
    longint event_high;
    bit event_optional;
    longint sure_edge;
    int sure_kind;
    int unsure [$];
    int choices;
    int combination;
    int pick;
    longint edge_number;
    longint last_edge;
    int last_kind;
    int value;
    int result;

    // Events that may have acted by edge x - 1
    for (int n = 0; n < clear_low.size(); n++) begin
      if (clear_low[n] <= x - 1) begin
        low.push_back(clear_low[n]);
        high.push_back(clear_high[n]);
        optional.push_back(clear_optional[n]);
        kind.push_back(clear_kind[n]);
      end
    end
    for (int n = 0; n < set_runs.size(); n++) begin
      if (set_window(n, event_low, event_high, event_optional) && event_low <= x - 1) begin
        low.push_back(event_low);
        high.push_back(event_high);
        optional.push_back(event_optional);
        kind.push_back(SET_EVENT);
      end
    end

    // The last event that surely acted decides, unless one of unknown edge may have acted after it
    sure_edge = -1;
    sure_kind = CLEAR_EVENT;
    for (int n = 0; n < low.size(); n++) begin
      if (low[n] == high[n] && !optional[n]
          && (low[n] > sure_edge || (low[n] == sure_edge && kind[n] > sure_kind))) begin
        sure_edge = low[n];
        sure_kind = kind[n];
      end
    end
    for (int n = 0; n < low.size(); n++) begin
      if ((low[n] != high[n] || optional[n]) && high[n] >= sure_edge) begin
        unsure.push_back(n);
      end
    end
    if (unsure.size() > MAX_UNSURE) begin
      return FROZEN_OPEN;
    end

    // Each unsure event acts at its first edge, at its last, or not at all if it is optional
    choices = 1;
    for (int i = 0; i < unsure.size(); i++) begin
      choices *= 3;
    end
    result = -1;
    for (combination = 0; combination < choices; combination++) begin
      last_edge = sure_edge;
      last_kind = sure_kind;
      pick = combination;
      for (int i = 0; i < unsure.size(); i++) begin
        edge_number = NEVER;
        case (pick % 3)
          0: edge_number = low[unsure[i]];
          1: edge_number = high[unsure[i]];
          default: edge_number = optional[unsure[i]] ? NEVER : low[unsure[i]];
        endcase
        pick /= 3;
        if (edge_number <= x - 1
            && (edge_number > last_edge || (edge_number == last_edge && kind[unsure[i]] > last_kind))) begin
          last_edge = edge_number;
          last_kind = kind[unsure[i]];
        end
      end
      value = (last_edge >= 0 && last_kind == SET_EVENT) ? 1 : 0;
      if (result < 0) begin
        result = value;
      end
      else if (result != value) begin
        return FROZEN_OPEN;
      end
    end
    return result;
  endfunction

  // The same for a read served in a cycle that ends at an edge from first to last. The bit can change only after
  // an edge at which an event may act.
  function automatic int frozen_between(input longint first, input longint last);
    longint candidates [$];
    longint event_low;
    longint event_high;
    bit event_optional;
    int value;

    candidates.push_back(last);
    for (int n = 0; n < clear_low.size(); n++) begin
      candidates.push_back(clear_low[n] + 1);
      candidates.push_back(clear_high[n] + 1);
    end
    for (int n = 0; n < set_runs.size(); n++) begin
      if (set_window(n, event_low, event_high, event_optional)) begin
        candidates.push_back(event_low + 1);
        candidates.push_back(event_high + 1);
      end
    end
    value = frozen_at(first);
    foreach (candidates[i]) begin
      if (candidates[i] > first && candidates[i] <= last && frozen_at(candidates[i]) != value) begin
        return FROZEN_OPEN;
      end
    end
    return value;
  endfunction

  // CORE-SIDE MONITOR
  // Inputs change at falling edges, so everything is sampled at the rising edge that the tile sees.
  int core_low = 0;                           // edges in a row with rst_n low
  int core_high = 0;                          // edges since rst_n was last seen low
  bit load_moved = 1'b0;
  int load_count = 0;                         // beats moved since the last reset
  longint last_load_edge = 0;
  int run_phase = 0;                          // 0 no run, 1 START sent, 2 running
  longint start_edge = 0;
  longint first_unload_edge = 0;
  longint last_unload_edge = 0;
  int unload_count = 0;
  int ready_grace = 0;
  bit unload_held = 1'b0;
  logic [63:0] unload_held_data = 64'd0;
  logic [63:0] unload_beats [UNLOAD_BEATS];

  always @(posedge clk) begin
    clk_edge++;
    load_moved = load_valid && load_ready === 1'b1;
    if (load_moved) begin
      load_count++;
      last_load_edge = clk_edge;
    end

    // Test mode holds the tile's resets released.
    if (!rst_n && !test_mode) begin
      core_low++;
      core_high = 0;
      if (core_low == 1) begin
        frozen_core_reset(clk_edge);
      end
      load_count = 0;
      run_phase = 0;
      unload_count = 0;
      unload_held = 1'b0;
      ready_grace = 0;
      if (core_low >= 4 && load_ready !== 1'b0) begin
        fail("load_ready high during core reset");
      end
      if (core_low >= 4 && unload_valid !== 1'b0) begin
        fail("unload_valid high during core reset");
      end
    end
    else begin
      core_low = 0;
      if (core_high < 1000) begin
        core_high++;
      end

      // START ACCEPTED
      if (run_phase == 1 && core_high >= 5 && load_ready === 1'b0) begin
        run_phase = 2;
        start_edge = clk_edge - 1;
        unload_count = 0;
        frozen_run_start(start_edge);
      end

      // LOAD_READY AFTER RELEASE AND OUTSIDE RUNS
      if (core_high <= 3 && load_ready !== 1'b0) begin
        fail($sformatf("load_ready high at edge %0d after core reset release", core_high));
      end
      if (core_high >= 5 && run_phase != 2 && ready_grace == 0 && load_ready !== 1'b1) begin
        fail($sformatf("load_ready low outside a run, %0d load beats moved, the last %0d cycles ago", load_count,
                       clk_edge - last_load_edge));
      end
      if (ready_grace > 0) begin
        ready_grace--;
      end

      if (run_phase == 2 && load_ready !== 1'b0) begin
        fail("load_ready high during a run");
      end

      // UNLOAD STREAM
      if (unload_held && (unload_valid !== 1'b1 || unload_data !== unload_held_data)) begin
        fail("unload beat changed or withdrawn before it was taken");
      end
      unload_held = 1'b0;
      if (unload_valid === 1'b1) begin
        if (run_phase != 2) begin
          fail("unload beat outside a run end");
        end
        else if (unload_ready) begin
          if (unload_count == 0) begin
            first_unload_edge = clk_edge;
            frozen_first_beat(clk_edge);
          end
          unload_beats[unload_count] = unload_data;
          unload_count++;
          if (unload_count == UNLOAD_BEATS) begin
            run_phase = 0;
            last_unload_edge = clk_edge;
            ready_grace = 2;
          end
        end
        else begin
          unload_held = 1'b1;
          unload_held_data = unload_data;
        end
      end
      else if (unload_valid !== 1'b0) begin
        fail("unload_valid unknown");
      end
    end
  end

  // ROUTER SIDE OF THE UNLOAD STREAM
  int unload_stall = 0;                       // percent of cycles with unload_ready low
  int unload_stop_at = -1;                    // beats after which unload_ready stays low, -1 for none

  always @(negedge clk) begin
    if (unload_stop_at >= 0 && unload_count >= unload_stop_at) begin
      unload_ready = 1'b0;
    end
    else if (unload_stall > 0) begin
      unload_random = xorshift(unload_random);
      unload_ready = unload_random % 32'd100 >= 32'(unload_stall);
    end
    else begin
      unload_ready = 1'b1;
    end
  end

  // CASES
  // The case files are those of the tree that holds this bench, wherever the simulator runs.
  string case_directory;
  string case_name;

  function automatic string case_folder();
    string path;
    int cut;
    int slashes;

    path = `__FILE__;
    cut = 0;
    slashes = 0;
    for (int i = path.len() - 1; i >= 0 && slashes < 2; i--) begin
      if (path[i] == "/") begin
        slashes++;
        cut = i + 1;
      end
    end
    if (slashes < 2) begin
      cut = 0;
    end
    return {path.substr(0, cut - 1), "tests/cases/"};
  endfunction
  logic [63:0] case_load [LOAD_BEATS];
  logic [31:0] case_settings [SETTINGS];
  logic [63:0] case_unload [UNLOAD_BEATS];
  bit case_has_unload = 1'b0;
  longint case_level_completions [$];         // from the case's levels file
  bit case_level_frozen [$];

  task automatic read_words(input string path, input int count, output logic [63:0] words [$]);
    int file;
    logic [63:0] word;

    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fscanf(file, "%h", word) == 1) begin
      words.push_back(word);
    end
    $fclose(file);
    if (words.size() != count) begin
      fail($sformatf("%s holds %0d words, expected %0d", path, words.size(), count));
    end
  endtask

  // A levels file gives the number of completed levels, then a line for each: its number, 1 if it was frozen, and the
  // anneal cycle in which its last trial completed.
  task automatic read_levels(input string path);
    int file;
    int count;
    int level;
    int frozen;
    longint completion;

    case_level_completions.delete();
    case_level_frozen.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    if ($fscanf(file, "%d", count) != 1) begin
      count = -1;
    end
    while ($fscanf(file, "%d %d %d", level, frozen, completion) == 3) begin
      if (level != case_level_frozen.size()) begin
        fail($sformatf("%s lists level %0d as number %0d", path, level, case_level_frozen.size()));
      end
      case_level_frozen.push_back(frozen != 0);
      case_level_completions.push_back(completion);
    end
    $fclose(file);
    if (count != case_level_frozen.size()) begin
      fail($sformatf("%s announces %0d levels and lists %0d", path, count, case_level_frozen.size()));
    end
  endtask

  task automatic read_case(input string name, input bit with_unload);
    logic [63:0] words [$];

    case_name = name;
    read_words({case_directory, name, ".load.hex"}, LOAD_BEATS, words);
    for (int i = 0; i < LOAD_BEATS; i++) begin
      case_load[i] = (i < words.size()) ? words[i] : 64'd0;
    end
    read_words({case_directory, name, ".config.hex"}, SETTINGS, words);
    for (int i = 0; i < SETTINGS; i++) begin
      case_settings[i] = (i < words.size()) ? words[i][31:0] : 32'd0;
      settings[i] = case_settings[i];
    end
    case_has_unload = with_unload;
    if (with_unload) begin
      read_words({case_directory, name, ".unload.hex"}, UNLOAD_BEATS, words);
      for (int i = 0; i < UNLOAD_BEATS; i++) begin
        case_unload[i] = (i < words.size()) ? words[i] : 64'd0;
      end
      read_levels({case_directory, name, ".frozen"});
    end
  endtask

  // REFERENCE
  bit reference_busy = 1'b0;

  task automatic prepare_reference();
    reference_busy = 1'b1;
    wait (!reference_busy);
  endtask

  initial begin
    forever begin
      wait (reference_busy);
      for (int i = 0; i < LOAD_BEATS; i++) begin
        load_beats[i] = case_load[i];
      end
      unpack_load();
      if (!perm_error) begin
        run_reference();
      end
      reference_busy = 1'b0;
    end
  end

  // LOAD STREAM
  // Sends beats load_first up to load_last. A beat already offered on the port is taken as beat load_first.
  int load_gap = 0;                           // percent of cycles with load_valid low
  int load_first = 0;
  int load_last = 0;
  bit load_busy = 1'b0;

  task automatic load_send(input int first, input int last);
    load_first = first;
    load_last = last;
    load_busy = 1'b1;
    wait (!load_busy);
  endtask

  initial begin
    int index;

    forever begin
      wait (load_busy);
      index = load_first;
      @(negedge clk);
      while (1) begin
        if (load_valid && load_moved) begin
          index++;
          load_valid = 1'b0;
          load_random = xorshift(load_random);
          load_data = {load_random, ~load_random};
        end
        if (index >= load_last) begin
          break;
        end
        load_random = xorshift(load_random);
        if (!load_valid && load_random % 32'd100 >= 32'(load_gap)) begin
          load_valid = 1'b1;
          load_data = case_load[index];
        end
        @(negedge clk);
      end
      load_busy = 1'b0;
    end
  end

  // RING MONITOR
  typedef struct packed {
    logic [63:0] slot;
    logic [15:0] data;
  } ring_word_t;

  typedef struct packed {
    logic [63:0] slot;                        // edge at which the first word is seen at the east end
    logic [3:0] length;
    logic [79:0] words;                       // first five words, word 0 in bits 15:0
  } ring_run_t;

  typedef struct packed {
    logic [63:0] slot;                        // edge at which the tile samples the first word
    logic [79:0] words;
    logic [3:0] length;
    logic [1:0] outcome;
    logic [1:0] expected_status;
    logic [31:0] expected_value;
    logic [31:0] value_mask;                  // bits of a read value that are checked
    logic immediate;                          // sent without waiting for the station's previous access
    logic [63:0] earliest;                    // first slot allowed for the first word
    logic sent;
    logic done;
    logic [1:0] status;
    logic [31:0] answer;
  } ring_request_t;

  longint ring_edge = 0;
  longint clk_at_ring [1024];                 // clk edges before each ring edge
  logic ring_in_was_valid = 1'b0;             // ring_in_valid at the last edge
  int ring_low = 0;
  int ring_high = 0;
  ring_word_t ring_flight [$];
  ring_run_t ring_forming = '0;
  ring_request_t ring_requests [$];
  int ring_next_send = 0;
  int ring_next_match = 0;

  function automatic string describe(input int id);
    logic [15:0] header;
    string access;

    header = ring_requests[id].words[15:0];
    access = "read";
    if (header[12]) begin
      access = "write";
    end
    return $sformatf("packet %0d (station %0d, %s, address 0x%02h)", id, header[15:13], access, header[7:0]);
  endfunction

  // REGISTER ACCESS ACROSS THE CLOCKS
  // The Cassis-QAP interface note (section Packets) keeps a station busy from the start of an access until its
  // header leaves, STATION_DELAY edges after it arrived, and serves packets MIN_STATION_SPACING edges apart, so an
  // access starts ACCESS_START ring edges after its header arrives. Its request toggle then crosses into clk through
  // a synchronizer, so the access acts a fixed number of clk edges after the last clk edge before that ring edge,
  // whatever the ratio of the clocks.
  localparam longint MIN_STATION_SPACING = 8;
  localparam longint ACCESS_START = STATION_DELAY - MIN_STATION_SPACING;

  function automatic longint access_ring_edge(input int id);
    int position;

    position = 0;
    for (int i = 0; i < 5; i++) begin
      if (ring_order[i] == int'(ring_requests[id].words[15:13])) begin
        position = i;
      end
    end
    return ring_requests[id].slot + STATION_DELAY * longint'(position) + ACCESS_START;
  endfunction

  // FROZEN AT THE RING
  // An access is served access_delay clk edges after the last clk edge before its start at the ring side, which each
  // START measures. Before the first START the bench knows only that it was served between entry and return.
  function automatic void served_edges(input int id, output longint first, output longint last);
    if (access_delay >= 0) begin
      first = clk_at_ring[int'(access_ring_edge(id) % 1024)] + access_delay;
      last = first;
    end
    else begin
      first = clk_at_ring[int'(ring_requests[id].slot % 1024)];
      last = clk_edge;
    end
  endfunction

  function automatic bit is_top_access(input int id, input bit write, input logic [7:0] address);
    logic [15:0] header;

    header = ring_requests[id].words[15:0];
    return header[15:13] == 3'(TOP) && header[12] == write && header[7:0] == address;
  endfunction

  // Latest run started before the edge, or -1
  function automatic int run_at(input longint edge_number);
    int run;

    run = -1;
    for (int r = 0; r < run_start_edges.size(); r++) begin
      if (run_start_edges[r] < edge_number) begin
        run = r;
      end
    end
    return run;
  endfunction

  // A CLEAR that was lost or not taken may have acted at any edge since its header entered.
  function automatic void frozen_lost(input int id);
    if (is_top_access(id, 1'b1, REG_CTRL) && ring_requests[id].words[17]) begin
      frozen_clear(clk_at_ring[int'(ring_requests[id].slot % 1024)], clk_edge, 1'b1, CLEAR_EVENT);
    end
  endfunction

  // Returns the value of STATUS bit 3 in a read, or NOT_STATUS
  function automatic int frozen_judge(input int id, input logic [1:0] status, input logic [31:0] value);
    longint first;
    longint last;
    longint delay;
    longint offset;
    int run;

    // START AND CLEAR
    if (is_top_access(id, 1'b1, REG_CTRL)) begin
      if (status == DONE && ring_requests[id].words[16] && run_start_edges.size() > 0) begin
        delay = run_start_edges[run_start_edges.size() - 1] - clk_at_ring[int'(access_ring_edge(id) % 1024)];
        if (access_delay < 0) begin
          access_delay = delay;
        end
        else if (delay != access_delay) begin
          fail($sformatf("%s: START acted %0d clk edges after its access started, an earlier START %0d", describe(id),
                         delay, access_delay));
        end
      end
      if (ring_requests[id].words[17]) begin
        if (status == DONE || status == REFUSED) begin
          served_edges(id, first, last);
          frozen_clear(first, last, 1'b0, CLEAR_EVENT);
        end
        else begin
          frozen_lost(id);
        end
      end
    end

    // CYCLES IN AN ANNEAL
    if (is_top_access(id, 1'b0, REG_CYCLES) && status == DONE && access_delay >= 0) begin
      served_edges(id, first, last);
      run = run_at(first);
      if (run >= 0 && first <= run_abort_edges[run] && value > 32'd0
          && longint'(value) < run_anneal_cycles[run]) begin
        offset = first - longint'(value) - run_start_edges[run];
        if (anneal_offset < 0) begin
          anneal_offset = offset;
          $display("the first anneal cycle ends %0d clk edges after START, from CYCLES read as %0d", offset, value);
        end
        else if (offset != anneal_offset) begin
          fail($sformatf("CYCLES read as %0d puts the first anneal cycle %0d clk edges after START, not %0d", value,
                         offset, anneal_offset));
        end
      end
    end

    // STATUS
    if (is_top_access(id, 1'b0, REG_STATUS) && status == DONE) begin
      served_edges(id, first, last);
      return frozen_between(first, last);
    end
    return NOT_STATUS;
  endfunction

  // Judges a run that came back at the east end against the request that sent it.
  function automatic void ring_judge(input int id, input ring_run_t run);
    logic [79:0] mask;
    logic [15:0] header;
    logic [1:0] status;
    logic [31:0] value_mask;
    logic [31:0] expected_value;
    int frozen;
    longint first;
    longint last;

    ring_requests[id].done = 1'b1;
    ring_requests[id].status = run.words[11:10];
    ring_requests[id].answer = run.words[47:16];
    mask = (80'd1 << (16 * ring_requests[id].length)) - 80'd1;
    header = ring_requests[id].words[15:0];
    status = run.words[11:10];

    if (run.length != ring_requests[id].length) begin
      fail($sformatf("%s: a run of %0d words came back %0d words long", describe(id), ring_requests[id].length,
                     run.length));
      return;
    end
    case (ring_requests[id].outcome)
      EXPECT_UNCHANGED: begin
        if ((run.words & mask) !== (ring_requests[id].words & mask)) begin
          fail($sformatf("%s: a run that no station serves came back changed as %020h", describe(id),
                         run.words & mask));
        end
      end
      EXPECT_LOST: begin
        fail($sformatf("%s came through a ring reset", describe(id)));
      end
      default: begin
        // FROZEN
        value_mask = ring_requests[id].value_mask;
        expected_value = ring_requests[id].expected_value;
        frozen = frozen_judge(id, status, run.words[47:16]);
        if (frozen != NOT_STATUS) begin
          value_mask &= ~32'h8;
          expected_value &= ~32'h8;
          served_edges(id, first, last);
          frozen_reads++;
          if (frozen == FROZEN_OPEN) begin
            fail($sformatf("%s: FROZEN cannot be predicted for a read served in a cycle ending at edge %0d to %0d",
                           describe(id), first, last));
          end
          else if (run.words[19] !== 1'(frozen)) begin
            fail($sformatf("%s: FROZEN read as %b in the cycle ending at edge %0d, expected %0d", describe(id),
                           run.words[19], first, frozen));
          end
          if (frozen == 1) begin
            frozen_set_reads++;
          end
        end
        if ((run.words[15:0] & 16'hF3FF) !== (header & 16'hF3FF)) begin
          fail($sformatf("%s: header came back as 0x%04h", describe(id), run.words[15:0]));
        end
        if (status == REQUEST && run.words[47:16] !== ring_requests[id].words[47:16]) begin
          fail($sformatf("%s: unserved packet came back with other data", describe(id)));
        end
        if (ring_requests[id].outcome == EXPECT_TAKEN && status !== DONE && status !== NOT_TAKEN) begin
          fail($sformatf("%s came back with status %0d, expected DONE or NOT_TAKEN", describe(id), status));
        end
        else if (ring_requests[id].outcome == EXPECT_STATUS && status !== ring_requests[id].expected_status) begin
          fail($sformatf("%s came back with status %0d, expected %0d", describe(id), status,
                         ring_requests[id].expected_status));
        end
        else if (status == DONE && !header[12]
                 && (run.words[47:16] & value_mask) !== expected_value) begin
          fail($sformatf("%s read 0x%08h, expected 0x%08h under mask 0x%08h", describe(id), run.words[47:16],
                         expected_value, value_mask));
        end
      end
    endcase
  endfunction

  // Matches a returned run with the request sent 60 cycles before it. Older requests still open were lost.
  function automatic void ring_match(input ring_run_t run);
    int id;

    id = -1;
    for (int i = ring_next_match; i < ring_requests.size(); i++) begin
      if (id < 0 && ring_requests[i].sent && !ring_requests[i].done
          && ring_requests[i].slot + RING_LATENCY == run.slot) begin
        id = i;
      end
    end
    if (id < 0) begin
      fail($sformatf("a run of %0d words came back that was never sent", run.length));
      return;
    end
    for (int i = ring_next_match; i < id; i++) begin
      if (ring_requests[i].sent && !ring_requests[i].done) begin
        fail($sformatf("%s did not come back", describe(i)));
        ring_requests[i].done = 1'b1;
        frozen_lost(i);
      end
    end
    ring_judge(id, run);
    while (ring_next_match < ring_requests.size() && ring_requests[ring_next_match].done) begin
      ring_next_match++;
    end
  endfunction

  // A ring reset clears every request in flight.
  function automatic void ring_clear();
    for (int i = ring_next_match; i < ring_requests.size(); i++) begin
      if (ring_requests[i].sent && !ring_requests[i].done) begin
        ring_requests[i].done = 1'b1;
        ring_requests[i].status = 2'bxx;
        frozen_lost(i);
        if (ring_requests[i].outcome != EXPECT_LOST) begin
          fail($sformatf("%s was cleared by a ring reset", describe(i)));
        end
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_edge++;
    clk_at_ring[int'(ring_edge % 1024)] = clk_edge;
    ring_in_was_valid = ring_in_valid;

    if (!ring_rst_n && !test_mode) begin
      ring_low++;
      ring_high = 0;
      ring_flight.delete();
      ring_forming = '0;
      ring_clear();
      if (ring_low >= 4 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high during ring reset");
      end
    end
    else begin
      ring_low = 0;
      if (ring_high < 1000) begin
        ring_high++;
      end

      // WEST END
      if (ring_high >= 3 && ring_in_valid) begin
        ring_flight.push_back('{slot: ring_edge, data: ring_in_data});
      end

      // EAST END
      if (ring_flight.size() > 0 && ring_flight[0].slot + RING_LATENCY < ring_edge) begin
        fail("ring word overdue");
        void'(ring_flight.pop_front());
      end
      if (ring_out_valid === 1'b1) begin
        if (ring_flight.size() == 0 || ring_flight[0].slot + RING_LATENCY != ring_edge) begin
          fail("ring word at the east end that no west word explains");
        end
        else begin
          void'(ring_flight.pop_front());
        end
        if (ring_forming.length == 0) begin
          ring_forming.slot = ring_edge;
        end
        if (ring_forming.length < 5) begin
          ring_forming.words[16 * ring_forming.length +: 16] = ring_out_data;
        end
        if (ring_forming.length < 15) begin
          ring_forming.length++;
        end
      end
      else begin
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid unknown");
        end
        if (ring_flight.size() > 0 && ring_flight[0].slot + RING_LATENCY == ring_edge) begin
          fail("ring word lost");
          void'(ring_flight.pop_front());
        end
        if (ring_forming.length != 0) begin
          ring_match(ring_forming);
          ring_forming = '0;
        end
      end
    end
  end

  // RING HOST
  // Requests go out in order, each after an idle edge, and after a ring reset not before the fourth edge after
  // release. Headers for one station are kept far enough apart that its previous access has completed, unless
  // a request asks to go out at once.
  bit ring_hold = 1'b0;                       // the sender stays idle while a test drives the ring itself
  longint station_slot [8] = '{default: -100};

  initial begin
    int id;
    logic [2:0] station;

    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    forever begin
      @(negedge ring_clk);
      while (ring_next_send < ring_requests.size() && ring_requests[ring_next_send].sent) begin
        ring_next_send++;
      end
      if (!ring_hold && (ring_rst_n || test_mode) && ring_high >= 3 && !ring_in_valid && !ring_in_was_valid
          && ring_next_send < ring_requests.size()) begin
        id = ring_next_send;
        station = ring_requests[id].words[15:13];
        if ((ring_requests[id].immediate || ring_edge + 1 >= station_slot[station] + SAME_STATION_SPACING)
            && ring_edge + 1 >= ring_requests[id].earliest) begin
          ring_requests[id].slot = ring_edge + 1;
          ring_requests[id].sent = 1'b1;
          if (ring_requests[id].outcome != EXPECT_UNCHANGED) begin
            station_slot[station] = ring_edge + 1;
          end
          for (int i = 0; i < int'(ring_requests[id].length); i++) begin
            ring_in_valid = 1'b1;
            ring_in_data = ring_requests[id].words[16 * i +: 16];
            @(negedge ring_clk);
          end
          ring_in_valid = 1'b0;
          ring_random = xorshift(ring_random);
          ring_in_data = ring_random[15:0];
          ring_next_send++;
        end
      end
    end
  end

  function automatic logic [15:0] ring_header(input int station, input bit write, input logic [1:0] status,
                                             input logic [7:0] address);
    return {3'(station), write, status, 2'b00, address};
  endfunction

  function automatic int last_request();
    return ring_requests.size() - 1;
  endfunction

  function automatic void ring_post_run(input logic [79:0] words, input int length, input logic [1:0] outcome,
                                        input logic [1:0] expected_status, input logic [31:0] expected_value,
                                        input logic [31:0] value_mask);
    ring_request_t request;

    request = '0;
    request.words = words;
    request.length = 4'(length);
    request.outcome = outcome;
    request.expected_status = expected_status;
    request.expected_value = expected_value;
    request.value_mask = value_mask;
    ring_requests.push_back(request);
  endfunction

  function automatic void ring_post(input int station, input bit write, input logic [7:0] address,
                                    input logic [31:0] data, input logic [1:0] expected_status,
                                    input logic [31:0] expected_value, input logic [31:0] value_mask);
    ring_post_run({32'd0, data, ring_header(station, write, REQUEST, address)}, 3, EXPECT_STATUS, expected_status,
                  expected_value, value_mask);
  endfunction

  // Waits until every request posted so far has come back or been cleared.
  task automatic ring_finish();
    int last;

    last = last_request();
    while (last >= 0 && !ring_requests[last].done) begin
      @(negedge ring_clk);
      if (ring_requests[last].sent && ring_edge > ring_requests[last].slot + RING_LATENCY + 20) begin
        for (int i = ring_next_match; i <= last; i++) begin
          if (!ring_requests[i].done) begin
            if (ring_requests[i].outcome != EXPECT_LOST) begin
              fail($sformatf("%s did not come back", describe(i)));
            end
            ring_requests[i].done = 1'b1;
            frozen_lost(i);
          end
        end
      end
    end
  endtask

  task automatic wait_sent(input int id);
    while (!ring_requests[id].sent) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_wait(input int edges);
    repeat (edges) @(negedge ring_clk);
  endtask

  // REGISTER ACCESS
  function automatic void register_expect(input int station, input logic [7:0] address,
                                          input logic [31:0] expected, input logic [31:0] mask);
    ring_random = xorshift(ring_random);
    ring_post(station, 1'b0, address, ring_random, DONE, expected, mask);
  endfunction

  function automatic void register_write(input int station, input logic [7:0] address, input logic [31:0] data,
                                         input logic [1:0] expected_status);
    ring_post(station, 1'b1, address, data, expected_status, 32'd0, 32'd0);
  endfunction

  task automatic register_read(input int station, input logic [7:0] address, output logic [31:0] value);
    register_expect(station, address, 32'd0, 32'd0);
    ring_finish();
    value = ring_requests[last_request()].answer;
  endtask

  task automatic status_expect(input logic [31:0] expected);
    register_expect(TOP, REG_STATUS, expected, ALL);
    ring_finish();
  endtask

  // RESETS
  // Each reset is held for its minimum length in both clocks, counted in rising edges.
  task automatic wait_reset_length(input longint clk_from, input longint ring_from, input longint ring_edges,
                                   input bit on_ring);
    while (ring_edge - ring_from < ring_edges || clk_edge - clk_from < RESET_CLK_EDGES) begin
      if (on_ring) begin
        @(negedge ring_clk);
      end
      else begin
        @(negedge clk);
      end
    end
  endtask

  // Returns the first edge after release.
  task automatic ring_reset_pulse(output longint release_edge);
    longint clk_from;
    longint ring_from;

    clk_from = clk_edge;
    ring_from = ring_edge;
    ring_rst_n = 1'b0;
    wait_reset_length(clk_from, ring_from, RESET_RING_EDGES, 1'b1);
    ring_rst_n = 1'b1;
    release_edge = ring_edge + 1;
  endtask

  // Offers the first beat of the next load in the first cycle after release; it must wait for load_ready.
  task automatic core_reset_with_offer();
    longint clk_from;
    longint ring_from;

    @(negedge clk);
    clk_from = clk_edge;
    ring_from = ring_edge;
    rst_n = 1'b0;
    wait_reset_length(clk_from, ring_from, CORE_RESET_RING_EDGES, 1'b0);
    load_valid = 1'b1;
    load_data = case_load[0];
    rst_n = 1'b1;
    run_phase = 0;
  endtask

  task automatic wait_clk_edge(input longint edge_number);
    while (clk_edge < edge_number - 1) begin
      @(negedge clk);
    end
  endtask

  // RESULT CHECKS
  logic [31:0] got_final_cost;
  logic [31:0] got_best_cost;
  logic [31:0] got_trials;
  logic [31:0] got_accepts;
  logic [31:0] got_initial_cost;
  logic [31:0] got_cycles;
  longint port_cycles;
  string check_label;
  bit check_busy = 1'b0;

  task automatic check_results(input string label);
    check_label = label;
    check_busy = 1'b1;
    wait (!check_busy);
  endtask

  task automatic unload_places(input int first, output placement_t places);
    for (int n = 0; n < 8; n++) begin
      for (int e = 0; e < 8; e++) begin
        places[8 * n + e] = unload_beats[first + n][8 * e +: 6];
        if (unload_beats[first + n][8 * e + 6 +: 2] !== 2'b00) begin
          fail($sformatf("%s: unload beat %0d has bit %0d or %0d set", check_label, first + n, 8 * e + 7,
                         8 * e + 6));
        end
      end
    end
  endtask

  initial begin
    logic [63:0] mask;
    placement_t final_places;
    placement_t best_places;

    forever begin
      wait (check_busy);
      got_final_cost = unload_beats[0][31:0];
      got_best_cost = unload_beats[0][63:32];
      got_trials = unload_beats[1][31:0];
      got_accepts = unload_beats[1][63:32];
      got_cycles = unload_beats[2][31:0];
      got_initial_cost = unload_beats[2][63:32];
      port_cycles = first_unload_edge - start_edge;

      // AGAINST THE REFERENCE AND THE MODEL
      for (int b = 0; b < UNLOAD_BEATS; b++) begin
        mask = (b == 2) ? 64'hFFFF_FFFF_0000_0000 : 64'hFFFF_FFFF_FFFF_FFFF;
        if ((unload_beats[b] & mask) !== (result_beats[b] & mask)) begin
          fail($sformatf("%s: unload beat %0d is %016h, the reference gives %016h", check_label, b,
                         unload_beats[b], result_beats[b]));
        end
        if (case_has_unload && (unload_beats[b] & mask) !== (case_unload[b] & mask)) begin
          fail($sformatf("%s: unload beat %0d is %016h, the model file gives %016h", check_label, b,
                         unload_beats[b], case_unload[b]));
        end
        if (case_has_unload && (result_beats[b] & mask) !== (case_unload[b] & mask)) begin
          fail($sformatf("%s: the reference gives %016h for beat %0d, the model file %016h", check_label,
                         result_beats[b], b, case_unload[b]));
        end
      end

      // FROZEN LEVELS AGAINST THE MODEL
      if (case_has_unload) begin
        if (case_level_frozen.size() != level_frozen.size()) begin
          fail($sformatf("%s: the reference completes %0d levels, the model file %0d", check_label,
                         level_frozen.size(), case_level_frozen.size()));
        end
        for (int n = 0; n < level_frozen.size() && n < case_level_frozen.size(); n++) begin
          if (level_frozen[n] != case_level_frozen[n] || level_completions[n] != case_level_completions[n]) begin
            fail($sformatf("%s: level %0d is frozen %0d ending in anneal cycle %0d, the model file gives %0d and %0d",
                           check_label, n, level_frozen[n], level_completions[n], case_level_frozen[n],
                           case_level_completions[n]));
          end
        end
      end

      // PERMUTATIONS AND COSTS
      unload_places(3, final_places);
      unload_places(11, best_places);
      if (!is_permutation(final_places)) begin
        fail($sformatf("%s: the final assignment is not a permutation", check_label));
      end
      if (!is_permutation(best_places)) begin
        fail($sformatf("%s: the best assignment is not a permutation", check_label));
      end
      if (got_initial_cost !== assignment_cost(start_location)) begin
        fail($sformatf("%s: initial cost %0d, the loaded assignment costs %0d", check_label,
                       $signed(got_initial_cost), $signed(assignment_cost(start_location))));
      end
      if (symmetric && got_final_cost !== assignment_cost(final_places)) begin
        fail($sformatf("%s: final cost %0d, the final assignment costs %0d", check_label, $signed(got_final_cost),
                       $signed(assignment_cost(final_places))));
      end
      if (symmetric && got_best_cost !== assignment_cost(best_places)) begin
        fail($sformatf("%s: best cost %0d, the best assignment costs %0d", check_label, $signed(got_best_cost),
                       $signed(assignment_cost(best_places))));
      end
      if ($signed(got_best_cost) > $signed(got_final_cost) || $signed(got_best_cost) > $signed(got_initial_cost))
      begin
        fail($sformatf("%s: best cost above the final or initial cost", check_label));
      end

      // COUNTS AND CYCLES
      if (stop_on_target && got_trials > 32'(settings[SET_STEPS][15:0]) * 32'(settings[SET_LEVELS][15:0])) begin
        fail($sformatf("%s: %0d trials reported for STEPS %0d and LEVELS %0d", check_label, got_trials,
                       settings[SET_STEPS][15:0], settings[SET_LEVELS][15:0]));
      end
      if (!stop_on_target && got_trials !== 32'(settings[SET_STEPS][15:0]) * 32'(settings[SET_LEVELS][15:0])) begin
        fail($sformatf("%s: %0d trials reported for STEPS %0d and LEVELS %0d", check_label, got_trials,
                       settings[SET_STEPS][15:0], settings[SET_LEVELS][15:0]));
      end
      if (got_accepts > got_trials) begin
        fail($sformatf("%s: more accepts than trials", check_label));
      end
      if (got_trials == 0 && got_cycles != 0) begin
        fail($sformatf("%s: %0d anneal cycles for a run without trials", check_label, got_cycles));
      end
      if (got_trials != 0 && (got_cycles == 0 || longint'(got_cycles) > port_cycles)) begin
        fail($sformatf("%s: %0d anneal cycles against %0d cycles from START to the first result beat", check_label,
                       got_cycles, port_cycles));
      end

      $display("run %s: %0d trials, %0d accepts, costs %0d initial, %0d best, %0d final, %0d anneal cycles, %0d cycles from START to the first result beat",
               check_label, got_trials, got_accepts, $signed(got_initial_cost), $signed(got_best_cost),
               $signed(got_final_cost), got_cycles, port_cycles);
      check_busy = 1'b0;
    end
  end

  // RUNS
  task automatic write_settings();
    for (int i = 0; i < SETTINGS; i++) begin
      register_write(TOP, REG_T0 + 8'(i), settings[i], DONE);
    end
    ring_finish();
  endtask

  task automatic start_run();
    run_phase = 1;
    register_write(TOP, REG_CTRL, CTRL_START, DONE);
    ring_finish();
    if (run_phase == 1) begin
      fail("load_ready had not fallen when the accepted START came back");
      run_phase = 0;
    end
  endtask

  task automatic start_refused();
    register_write(TOP, REG_CTRL, CTRL_START, REFUSED);
    ring_finish();
  endtask

  function automatic longint run_limit();
    return 12000 + longint'(result_trials) * 400;
  endfunction

  task automatic wait_run_end();
    longint deadline;

    deadline = clk_edge + run_limit();
    while (run_phase != 0 && clk_edge < deadline) begin
      @(negedge clk);
    end
    if (run_phase != 0) begin
      fail($sformatf("%s: the run did not end within %0d cycles", case_name, run_limit()));
      run_phase = 0;
    end
  endtask

  task automatic wait_unload_valid();
    while (unload_valid !== 1'b1 && run_phase == 2 && clk_edge - start_edge < run_limit()) begin
      @(negedge clk);
    end
  endtask

  // FROZEN TIMING
  task automatic learn_anneal_offset();
    while (anneal_offset < 0 && run_phase == 2 && unload_count == 0) begin
      register_expect(TOP, REG_CYCLES, 32'd0, 32'd0);
      wait_sent(last_request());
    end
    ring_finish();
    if (anneal_offset < 0) begin
      fail($sformatf("%s: no read of CYCLES landed in the anneal", case_name));
    end
  endtask

  // Serves an access of the top in the cycle that ends at edge served. clk stands still from access_delay edges
  // before it until the access has started at the ring side. The task returns without waiting for the packet, so
  // that the next timed access can follow within a few cycles.
  task automatic timed_top_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                  input logic [1:0] expected_status, input longint served, output int id);
    longint hold;

    if (last_request() >= 0) begin
      wait_sent(last_request());
    end
    hold = served - access_delay;
    if (access_delay < 0 || hold <= clk_edge) begin
      fail($sformatf("%s: an access cannot be served at edge %0d from edge %0d", case_name, served, clk_edge));
      hold = clk_edge + 1;
    end
    clk_hold = hold;
    wait (clk_edge == hold);
    ring_post(TOP, write, address, data, expected_status, 32'd0, 32'd0);
    id = last_request();
    wait_sent(id);
    while (ring_edge <= access_ring_edge(id)) begin
      @(negedge ring_clk);
    end
    clk_hold = -1;
  endtask

  // The settings are written before each START, since a core reset returns them to their reset values.
  task automatic finish_loaded_run(input string label);
    write_settings();
    start_run();
    wait_run_end();
    check_results(label);
  endtask

  task automatic run_case(input string label);
    prepare_reference();
    load_send(0, LOAD_BEATS);
    finish_loaded_run(label);
  endtask

  task automatic start_case(input string name);
    read_case(name, 1'b1);
    prepare_reference();
    write_settings();
    load_send(0, LOAD_BEATS);
    start_run();
  endtask

  task automatic read_lanes(output int lanes);
    logic [31:0] id;

    register_read(TOP, REG_ID, id);
    if (id !== TOP_ID) begin
      fail($sformatf("top ID reads 0x%08h, expected 0x%08h", id, TOP_ID));
    end
    lanes = int'(id[15:8]);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic expect_result_registers();
    register_expect(TOP, REG_COST, got_final_cost, ALL);
    register_expect(TOP, REG_BEST_COST, got_best_cost, ALL);
    register_expect(TOP, REG_TRIALS, got_trials, ALL);
    register_expect(TOP, REG_ACCEPTS, got_accepts, ALL);
    register_expect(TOP, REG_CYCLES, got_cycles, ALL);
    if (got_trials != 0) begin
      register_expect(TOP, REG_TEMPERATURE, result_temperature, ALL);
    end
    ring_finish();
  endtask

  task automatic expect_settings();
    register_expect(TOP, REG_T0, settings[SET_T0], ALL);
    register_expect(TOP, REG_ALPHA, {16'd0, settings[SET_ALPHA][15:0]}, ALL);
    register_expect(TOP, REG_STEPS, {16'd0, settings[SET_STEPS][15:0]}, ALL);
    register_expect(TOP, REG_LEVELS, {16'd0, settings[SET_LEVELS][15:0]}, ALL);
    register_expect(TOP, REG_SEED_PICK, settings[SET_SEED_PICK], ALL);
    register_expect(TOP, REG_SEED_NOISE, settings[SET_SEED_NOISE], ALL);
    ring_finish();
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int lanes;
    longint first_load_edge;
    logic [31:0] sweeps [4];

    read_lanes(lanes);
    read_case("workload", 1'b1);
    prepare_reference();
    first_load_edge = clk_edge + 1;
    load_send(0, LOAD_BEATS);
    finish_loaded_run("workload");

    $display("FIGURE cycles %0d", last_unload_edge - first_load_edge + 1);
    $display("workload throughput: %0d trials and %0d accepts in %0d anneal cycles, %0.1f cycles a trial, %0.2f trials a microsecond at 1 GHz",
             got_trials, got_accepts, got_cycles, real'(got_cycles) / real'(got_trials),
             1000.0 * real'(got_trials) / real'(got_cycles));

    // REGISTERS AFTER THE RUN
    status_expect(RUN_DONE | IDLE);
    expect_result_registers();
    for (int p = 0; p < 4; p++) begin
      register_expect(p, REG_PART_TRIALS, got_trials, ALL);
    end
    ring_finish();
    for (int p = 0; p < 4; p++) begin
      register_read(p, REG_SWEEPS, sweeps[p]);
    end
    if (sweeps[0] !== got_accepts && sweeps[0] !== got_accepts + 32'd64) begin
      fail($sformatf("partition 0 counts %0d sweeps after %0d accepts", sweeps[0], got_accepts));
    end
    for (int p = 1; p < 4; p++) begin
      if (sweeps[p] !== sweeps[0]) begin
        fail($sformatf("partition %0d counts %0d sweeps, partition 0 %0d", p, sweeps[p], sweeps[0]));
      end
    end
    $display("after the run: %0d sweeps counted in each partition", sweeps[0]);
  endtask

  // TEST: ALL_ACCEPT AND ALL_REJECT
  // The anneal cycle count is checked against the port timing by running the case again with fewer trials:
  // the difference of the START-to-first-result times must equal the difference of the reported counts.
  task automatic test_trial_cycles(input bit accept);
    string figure;
    int lanes;
    int per_trial;
    int bound;
    longint first_port;
    longint first_cycles;
    longint first_trials;
    longint difference;

    read_lanes(lanes);
    if (accept) begin
      read_case("all_accept", 1'b1);
    end
    else begin
      read_case("all_reject", 1'b1);
    end
    run_case(case_name);
    status_expect(RUN_DONE | IDLE);
    if (accept && result_accepts != result_trials) begin
      fail("all_accept: the case rejects some trials");
    end
    if (!accept && result_accepts != 0) begin
      fail("all_reject: the case accepts some trials");
    end

    per_trial = int'((got_cycles + got_trials - 1) / got_trials);
    bound = accept ? 4096 / (4 * lanes) + 56 : 56;
    figure = "reject_cycles";
    if (accept) begin
      figure = "swap_cycles";
    end
    $display("%s: %0.2f anneal cycles a trial", case_name, real'(got_cycles) / real'(got_trials));
    $display("FIGURE %s %0d", figure, per_trial);
    if (per_trial > bound) begin
      fail($sformatf("%s: %0d cycles a trial, the bound is %0d", case_name, per_trial, bound));
    end

    first_port = port_cycles;
    first_cycles = longint'(got_cycles);
    first_trials = longint'(got_trials);
    if (settings[SET_LEVELS][15:0] > 16'd1) begin
      settings[SET_LEVELS] = 32'(settings[SET_LEVELS][15:0] / 16'd2);
    end
    else begin
      settings[SET_STEPS] = 32'(settings[SET_STEPS][15:0] / 16'd2);
    end
    case_has_unload = 1'b0;
    run_case({case_name, " with fewer trials"});
    status_expect(RUN_DONE | IDLE);
    register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
    status_expect(IDLE);
    difference = (first_port - port_cycles) - (first_cycles - longint'(got_cycles));
    $display("%s: %0d fewer trials took %0d fewer cycles at the ports and %0d fewer anneal cycles", case_name,
             first_trials - longint'(got_trials), first_port - port_cycles, first_cycles - longint'(got_cycles));
    if (difference > 2 || difference < -2) begin
      fail($sformatf("%s: anneal cycle counts differ from the port timing by %0d cycles", case_name, difference));
    end
  endtask

  // TEST: NEXT_SAME
  task automatic test_next_same();
    read_case("next_same", 1'b1);
    run_case("next_same");
    $display("next_same: the next facility was the exchanged a %0d times and b %0d times", next_is_a, next_is_b);
    if (next_is_a == 0 || next_is_b == 0) begin
      fail("next_same: the case does not draw a or b as the next facility after an exchange");
    end
  endtask

  // TEST: CHECKS
  task automatic wait_state(input logic [31:0] state, output bit seen);
    logic [31:0] status;

    seen = 1'b0;
    for (int i = 0; i < 40 && !seen; i++) begin
      register_read(TOP, REG_STATUS, status);
      seen = status[2:0] == state[2:0];
    end
  endtask

  task automatic test_checks();
    logic [31:0] status;
    bit seen;

    // START AND CLEAR IN IDLE
    status_expect(IDLE);
    start_refused();
    status_expect(START_REFUSED | IDLE);
    register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
    status_expect(IDLE);

    // DUPLICATE LOCATION
    read_case("duplicate", 1'b0);
    prepare_reference();
    if (!perm_error) begin
      fail("duplicate: the case has no repeated location");
    end
    load_send(0, LOAD_BEATS);
    status_expect(PERM_ERROR | IDLE);
    start_refused();
    status_expect(START_REFUSED | PERM_ERROR | IDLE);
    register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
    status_expect(IDLE);
    load_send(0, LOAD_BEATS);
    status_expect(PERM_ERROR | IDLE);

    // START IN LOADING
    read_case("asymmetric", 1'b1);
    prepare_reference();
    load_send(0, 300);
    status_expect(LOADING);
    start_refused();
    status_expect(START_REFUSED | LOADING);
    load_send(300, LOAD_BEATS);
    status_expect(START_REFUSED | LOADED);
    write_settings();

    // START WITH CLEAR, THEN REQUESTS IN BUILD
    unload_stop_at = 0;
    run_phase = 1;
    register_write(TOP, REG_CTRL, CTRL_START | CTRL_CLEAR, DONE);
    ring_finish();
    if (run_phase == 1) begin
      fail("load_ready had not fallen when START with CLEAR came back");
    end
    register_expect(TOP, REG_STATUS, BUILD, ALL);
    register_expect(TOP, REG_COST, 32'd0, ALL);
    register_expect(TOP, REG_BEST_COST, 32'd0, ALL);
    register_expect(TOP, REG_TRIALS, 32'd0, ALL);
    register_expect(TOP, REG_ACCEPTS, 32'd0, ALL);
    register_expect(TOP, REG_CYCLES, 32'd0, ALL);
    for (int i = 0; i < SETTINGS; i++) begin
      register_write(TOP, REG_T0 + 8'(i), ~settings[i], REFUSED);
    end
    register_write(TOP, REG_CTRL, CTRL_START, REFUSED);
    register_expect(TOP, REG_STATUS, START_REFUSED | BUILD, ALL);
    ring_finish();
    expect_settings();

    // REQUESTS IN ANNEAL
    wait_state(ANNEAL, seen);
    if (!seen) begin
      fail("asymmetric: state ANNEAL not seen");
    end
    register_write(TOP, REG_SEED_PICK, 32'h0BAD_0BAD, REFUSED);
    register_write(TOP, REG_CTRL, CTRL_START, REFUSED);
    ring_finish();

    // REQUESTS IN UNLOAD
    wait_state(UNLOAD, seen);
    if (!seen) begin
      fail("asymmetric: state UNLOAD not seen with unload_ready low");
    end
    register_write(TOP, REG_STEPS, 32'd3, REFUSED);
    register_write(TOP, REG_CTRL, CTRL_START, REFUSED);
    register_expect(TOP, REG_STATUS, START_REFUSED | UNLOAD, ALL);
    ring_finish();
    expect_settings();
    unload_stop_at = -1;
    wait_run_end();
    check_results("asymmetric");
    status_expect(RUN_DONE | START_REFUSED | IDLE);
    expect_result_registers();

    // START CLEARS RUN_DONE
    read_case("zero_trials", 1'b1);
    prepare_reference();
    write_settings();
    load_send(0, LOAD_BEATS);
    status_expect(RUN_DONE | START_REFUSED | LOADED);
    start_run();
    status_expect(START_REFUSED | BUILD);
    wait_run_end();
    check_results("zero_trials");
    status_expect(RUN_DONE | START_REFUSED | IDLE);
    register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
    status_expect(IDLE);

    // A LOAD IN LOADED REPLACES THE PROBLEM
    read_case("second", 1'b0);
    load_send(0, LOAD_BEATS);
    status_expect(LOADED);
    read_case("short", 1'b1);
    run_case("short after second");

    // FROZEN PROBE
    // With F and D zero every delta is zero, which T0 = 0 never accepts, so the probe's one level is frozen. A host
    // that reads bit 3 clear after it has a release without FROZEN.
    read_case("frozen_probe", 1'b1);
    run_case("frozen_probe");
    register_read(TOP, REG_STATUS, status);
    if (status[3] !== 1'b1) begin
      fail($sformatf("frozen_probe: STATUS reads 0x%08h after the probe run, FROZEN clear", status));
    end

    // RUNS WITHOUT TRIALS
    // START clears FROZEN, and a run with STEPS or LEVELS zero sets nothing.
    for (int i = 0; i < 2; i++) begin
      read_case("frozen_probe", 1'b0);
      settings[(i == 0) ? SET_STEPS : SET_LEVELS] = 32'd0;
      prepare_reference();
      write_settings();
      load_send(0, LOAD_BEATS);
      status_expect(RUN_DONE | LOADED);
      start_run();
      status_expect(BUILD);
      wait_run_end();
      check_results((i == 0) ? "frozen_probe with STEPS zero" : "frozen_probe with LEVELS zero");
      status_expect(RUN_DONE | IDLE);
      if (i == 0) begin
        read_case("frozen_probe", 1'b1);
        run_case("frozen_probe again");
        status_expect(RUN_DONE | IDLE);
      end
    end
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    read_case("second", 1'b1);
    prepare_reference();
    write_settings();
    load_gap = 40;
    load_send(0, LOAD_BEATS);
    unload_stop_at = 0;
    start_run();
    wait_unload_valid();
    repeat (300) @(negedge clk);
    unload_stall = 60;
    unload_stop_at = -1;
    wait_run_end();
    check_results("second with stalls");

    read_case("short", 1'b1);
    load_gap = 80;
    unload_stall = 90;
    run_case("short with heavy stalls");
    load_gap = 0;
    unload_stall = 0;
  endtask

  // TEST: RESET_CORE
  // Reads the partition counters, which stay zero from a core reset until the next START.
  function automatic void expect_counts_cleared(input longint earliest);
    for (int p = 0; p < 4; p++) begin
      register_expect(p, REG_SWEEPS, 32'd0, ALL);
      register_expect(p, REG_PART_TRIALS, 32'd0, ALL);
    end
    ring_requests[last_request() - 7].earliest = earliest;
  endfunction

  // Runs the case after a core reset that offered its first beat. The counters are read as soon as the
  // partitions serve again, four ring cycles after release, and once more before START.
  task automatic run_case_after_reset(input string label);
    expect_counts_cleared(ring_edge + 5);
    prepare_reference();
    load_send(0, LOAD_BEATS);
    expect_counts_cleared(0);
    finish_loaded_run(label);
  endtask

  int not_taken_reads = 0;

  // Reads the ID of a station twice, and asserts a core reset offset_ns after the second header reached the
  // station. The first read makes sure that the timed one is not the first access after a reset.
  task automatic core_reset_at_read(input int position, input int offset_ns);
    logic [31:0] id_value;
    longint clk_from;
    longint ring_from;
    real reset_time;
    int station;
    int id;

    station = ring_order[position];
    id_value = 32'h5150_0800 + 32'(station);
    register_expect(station, REG_ID, id_value, ALL);
    ring_requests[last_request()].earliest = ring_edge + 5;
    register_expect(station, REG_ID, id_value, ALL);
    id = last_request();
    ring_requests[id].outcome = EXPECT_TAKEN;
    wait_sent(id);
    while (ring_edge < ring_requests[id].slot + STATION_DELAY * longint'(position)) begin
      @(negedge ring_clk);
    end
    reset_time = $realtime + real'(offset_ns) - RING_PERIOD / 2.0;
    while ($realtime < reset_time) begin
      @(negedge clk);
    end

    clk_from = clk_edge;
    ring_from = ring_edge;
    rst_n = 1'b0;
    wait_reset_length(clk_from, ring_from, CORE_RESET_RING_EDGES, 1'b0);
    rst_n = 1'b1;
    ring_finish();
    if (ring_requests[id].status === NOT_TAKEN) begin
      not_taken_reads++;
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] id_value;
    longint clk_from;
    longint ring_from;
    longint short_port;
    longint short_cycles;
    longint accept_port;
    longint accept_cycles;
    int sweep_cycles;
    int reads;
    int id;

    // PACKETS DURING A LONG CORE RESET
    rst_n = 1'b0;
    ring_wait(6);
    for (int s = 0; s < 5; s++) begin
      register_write(s, s == TOP ? REG_T0 : REG_SCRATCH, 32'h5555_0000 + 32'(s), NOT_TAKEN);
    end
    ring_finish();
    @(negedge clk);
    rst_n = 1'b1;
    run_phase = 0;
    ring_wait(3);
    for (int s = 0; s < 4; s++) begin
      register_expect(s, REG_SCRATCH, 32'd0, ALL);
    end
    register_expect(TOP, REG_T0, 32'h0000_1000, ALL);
    ring_finish();

    // MID-LOAD
    read_case("short", 1'b1);
    load_send(0, 500);
    load_valid = 1'b1;
    load_data = case_load[500];
    core_reset_with_offer();
    run_case_after_reset("short after a reset in mid-load");
    short_port = port_cycles;
    short_cycles = longint'(got_cycles);

    // MID-TRIAL
    // The first trial of the short case rejects, so 20 cycles after the anneal starts it is still evaluating.
    start_case("short");
    read_case("all_accept", 1'b1);
    settings[SET_LEVELS] = 32'd1;
    case_has_unload = 1'b0;
    wait_clk_edge(start_edge + short_port - short_cycles + 20);
    $display("core reset asserted %0d cycles after the estimated start of the anneal",
             clk_edge + 2 - (start_edge + short_port - short_cycles));
    core_reset_with_offer();
    run_case_after_reset("all_accept with one level after a reset in mid-trial");
    accept_port = port_cycles;
    accept_cycles = longint'(got_cycles);

    // MID-SWEEP
    // Every trial of this run accepts, and 60% into the second trial its sweep is under way.
    load_send(0, LOAD_BEATS);
    write_settings();
    start_run();
    read_case("short", 1'b1);
    wait_clk_edge(start_edge + accept_port - accept_cycles + (accept_cycles / longint'(result_trials)) * 16 / 10);
    $display("core reset asserted %0d cycles into the second trial of %0d cycles", clk_edge + 2 - (start_edge
             + accept_port - accept_cycles + accept_cycles / longint'(result_trials)),
             accept_cycles / longint'(result_trials));
    core_reset_with_offer();
    run_case_after_reset("short after a reset in mid-sweep");

    // MID-BUILD, WITH A RING ACCESS IN FLIGHT
    start_case("short");
    ring_post(1, 1'b1, REG_SCRATCH, 32'hA5A5_5A5A, DONE, 32'd0, 32'd0);
    id = last_request();
    ring_requests[id].outcome = EXPECT_TAKEN;
    wait_sent(id);
    while (ring_edge < ring_requests[id].slot + STATION_DELAY + 5) begin
      @(negedge ring_clk);
    end
    core_reset_with_offer();
    run_case_after_reset("short after a reset in mid-build");
    register_expect(1, REG_SCRATCH, 32'd0, ALL);
    ring_finish();

    // SWEEPS CUT SHORT IN BUILD
    // Build sweeps follow each other, each as long as the specification gives for the lanes in ID. Three resets a
    // third of a sweep apart in phase leave at least one sweep cut with most of its beats still to come.
    register_read(TOP, REG_ID, id_value);
    sweep_cycles = 1024 / (id_value[15:8] > 8'd0 ? int'(id_value[15:8]) : 1);
    load_send(0, LOAD_BEATS);
    for (int i = 0; i < 3; i++) begin
      start_run();
      wait_clk_edge(start_edge + 1000 + longint'(i * sweep_cycles / 3));
      core_reset_with_offer();
      expect_counts_cleared(ring_edge + 5);
      load_send(0, LOAD_BEATS);
      expect_counts_cleared(0);
      ring_finish();
    end

    // MID-UNLOAD
    unload_stop_at = 0;
    start_case("short");
    wait_unload_valid();
    unload_stop_at = 5;
    while (unload_count < 5 && run_phase == 2) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    core_reset_with_offer();
    unload_stop_at = -1;
    run_case_after_reset("short after a reset in mid-unload");

    // FROZEN CLEARED BY A CORE RESET IN MID-RUN
    // Every level of all_reject is frozen. The reset follows a read that finds FROZEN set, with levels still to run,
    // and the bit must read 0, and not unknown, once the top serves again.
    read_case("all_reject", 1'b1);
    settings[SET_LEVELS] = 32'd16;
    case_has_unload = 1'b0;
    prepare_reference();
    write_settings();
    load_send(0, LOAD_BEATS);
    start_run();
    learn_anneal_offset();
    wait_clk_edge(start_edge + anneal_offset + level_completions[1] + 2);
    status_expect(ANNEAL);
    if (run_phase != 2 || ring_requests[last_request()].answer[3] !== 1'b1) begin
      fail("all_reject: FROZEN not seen set in mid-run before the core reset");
    end
    @(negedge clk);
    clk_from = clk_edge;
    ring_from = ring_edge;
    rst_n = 1'b0;
    wait_reset_length(clk_from, ring_from, CORE_RESET_RING_EDGES, 1'b0);
    rst_n = 1'b1;
    run_phase = 0;
    register_expect(TOP, REG_STATUS, IDLE, ALL);
    ring_requests[last_request()].earliest = ring_edge + 5;
    ring_finish();
    if (ring_requests[last_request()].answer[3] !== 1'b0) begin
      fail("all_reject: FROZEN not clear after a core reset in mid-run");
    end
    read_case("short", 1'b1);
    run_case("short after a core reset with FROZEN set");

    // READS AROUND A CORE RESET
    // The reset falls at a range of times around the moment each station answers a read of its ID. The read
    // comes back NOT_TAKEN, or DONE with the ID.
    reads = 0;
    not_taken_reads = 0;
    for (int position = 0; position < 5; position++) begin
      for (int offset_ns = 40; offset_ns <= 124; offset_ns += 7) begin
        core_reset_at_read(position, offset_ns);
        reads++;
      end
    end
    $display("%0d reads with a core reset around their answer: %0d came back NOT_TAKEN", reads, not_taken_reads);
  endtask

  // TEST: RESET_RING
  task automatic test_reset_ring();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    longint release_edge;
    string effect;
    int id;
    int offsets [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 9, 11};

    register_write(1, REG_SCRATCH, 32'h1111_1111, DONE);
    ring_finish();
    previous = 32'h1111_1111;
    start_case("second");

    // EACH PHASE OF AN ACCESS
    // The reset reaches the write at station 1 a given number of cycles after its header arrived there.
    for (int i = 0; i < 10; i++) begin
      written = 32'hC0DE_0000 + 32'(i);
      register_write(1, REG_SCRATCH, written, DONE);
      id = last_request();
      ring_requests[id].outcome = EXPECT_LOST;
      wait_sent(id);
      while (ring_edge < ring_requests[id].slot + STATION_DELAY + longint'(offsets[i]) - 1) begin
        @(negedge ring_clk);
      end
      ring_reset_pulse(release_edge);
      register_read(1, REG_SCRATCH, value);
      if (value !== previous && value !== written) begin
        fail($sformatf("SCRATCH reads 0x%08h after a ring reset, neither 0x%08h nor 0x%08h", value, previous,
                       written));
      end
      effect = "had no effect";
      if (value === written) begin
        effect = "took effect";
      end
      $display("ring reset %0d cycles after the header reached station 1: the write %s", offsets[i], effect);
      previous = value;
    end

    // TOP STATION DURING THE RUN
    for (int i = 0; i < 3; i++) begin
      register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
      id = last_request();
      ring_requests[id].outcome = EXPECT_LOST;
      wait_sent(id);
      while (ring_edge < ring_requests[id].slot + 2 * STATION_DELAY + longint'(2 * i) + 1) begin
        @(negedge ring_clk);
      end
      ring_reset_pulse(release_edge);
      register_expect(TOP, REG_T0, settings[SET_T0], ALL);
      register_expect(TOP, REG_SEED_NOISE, settings[SET_SEED_NOISE], ALL);
      ring_finish();
    end

    // MID-PACKET
    ring_reset_in_packet();

    // RELEASE IN MID-PACKET
    ring_release_in_packet();

    // FIRST ACCESS AFTER A QUIET RELEASE
    // The header follows the idle third edge after release.
    @(negedge ring_clk);
    ring_reset_pulse(release_edge);
    register_expect(0, REG_SCRATCH, 32'd0, ALL);
    ring_requests[last_request()].earliest = release_edge + 3;
    ring_finish();
    if (ring_requests[last_request()].slot != release_edge + 3) begin
      fail("the first access after a quiet ring release was not sent at the fourth edge");
    end

    wait_run_end();
    check_results("second under ring resets");
    expect_settings();

    // FROZEN KEPT BY A RING RESET
    read_case("all_reject", 1'b1);
    run_case("all_reject");
    status_expect(RUN_DONE | IDLE);
    ring_reset_pulse(release_edge);
    register_expect(TOP, REG_STATUS, RUN_DONE | IDLE, ALL);
    ring_requests[last_request()].earliest = release_edge + 3;
    ring_finish();
    if (ring_requests[last_request()].answer[3] !== 1'b1) begin
      fail("all_reject: FROZEN not kept through a ring reset");
    end
  endtask

  // Asserts the ring reset with the third word of a write to station 0.
  task automatic ring_reset_in_packet();
    logic [79:0] words;
    logic [31:0] value;
    longint clk_from;
    longint ring_from;
    string effect;
    int id;

    words = {32'd0, 32'hDEAD_BEEF, ring_header(0, 1'b1, REQUEST, REG_SCRATCH)};
    ring_post_run(words, 3, EXPECT_LOST, DONE, 32'd0, 32'd0);
    id = last_request();
    ring_hold = 1'b1;
    @(negedge ring_clk);
    ring_requests[id].slot = ring_edge + 1;
    ring_requests[id].sent = 1'b1;
    for (int i = 0; i < 3; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = words[16 * i +: 16];
      if (i == 2) begin
        clk_from = clk_edge;
        ring_from = ring_edge;
        ring_rst_n = 1'b0;
      end
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    wait_reset_length(clk_from, ring_from, RESET_RING_EDGES, 1'b1);
    ring_rst_n = 1'b1;
    ring_hold = 1'b0;
    register_read(0, REG_SCRATCH, value);
    if (value !== 32'd0 && value !== 32'hDEAD_BEEF) begin
      fail($sformatf("SCRATCH reads 0x%08h after a ring reset in mid-packet", value));
    end
    effect = "had no effect";
    if (value !== 32'd0) begin
      effect = "took effect";
    end
    $display("ring reset in mid-packet: the write %s", effect);
    register_write(0, REG_SCRATCH, 32'd0, DONE);
    ring_finish();
  endtask

  // Releases the ring reset inside a run of words. The words from the third edge after release on look
  // like a packet for station 0, which must pass them on without serving them.
  task automatic ring_release_in_packet();
    logic [15:0] words [5];
    longint clk_from;
    longint ring_from;
    longint release_edge;

    words[0] = 16'h1234;
    words[1] = 16'h5678;
    words[2] = ring_header(0, 1'b1, REQUEST, REG_SCRATCH);
    words[3] = 16'hBEEF;
    words[4] = 16'hDEAD;
    ring_hold = 1'b1;
    @(negedge ring_clk);
    clk_from = clk_edge;
    ring_from = ring_edge;
    ring_rst_n = 1'b0;
    wait_reset_length(clk_from, ring_from, RESET_RING_EDGES, 1'b1);
    ring_in_valid = 1'b1;
    ring_in_data = 16'h0F0F;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    release_edge = ring_edge + 1;
    ring_post_run({32'd0, words[4], words[3], words[2]}, 3, EXPECT_UNCHANGED, REQUEST, 32'd0, 32'd0);
    ring_requests[last_request()].slot = release_edge + 2;
    ring_requests[last_request()].sent = 1'b1;
    for (int i = 0; i < 5; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_hold = 1'b0;

    // The first packet whose header follows an idle cycle is served.
    register_expect(0, REG_SCRATCH, 32'd0, ALL);
    ring_requests[last_request()].earliest = release_edge + 6;
    ring_finish();
    if (ring_requests[last_request()].slot != release_edge + 6) begin
      fail("the first access after the run was not sent right after its idle edge");
    end
  endtask

  // TEST: RESET_BOTH
  // Pulses rst_n, then ring_rst_n, then both, each for its minimum length.
  task automatic reset_pulses();
    longint clk_from;
    longint ring_from;

    for (int i = 0; i < 3; i++) begin
      @(negedge clk);
      clk_from = clk_edge;
      ring_from = ring_edge;
      rst_n = (i == 1);
      ring_rst_n = (i == 0);
      wait_reset_length(clk_from, ring_from, CORE_RESET_RING_EDGES, 1'b0);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      repeat (20) @(negedge clk);
    end
  endtask

  task automatic test_reset_both();
    logic [31:0] trials_before;
    logic [31:0] sweeps_before [4];
    logic [31:0] sweeps;
    longint short_port;
    longint short_cycles;
    longint anneal_edge;
    longint reset_cycle;
    longint clk_from;
    longint ring_from;
    real ring_cycle;
    int id;

    read_case("short", 1'b1);
    run_case("short");
    short_port = port_cycles;
    short_cycles = longint'(got_cycles);

    // BOTH IN MID-ANNEAL WITH A WRITE IN FLIGHT
    // The write is sent so that the resets reach it at station 2 halfway through the anneal, 3 * STATION_DELAY + 4
    // ring cycles after it is posted. The resets fall on a ring edge, so they may miss halfway by up to two ring
    // cycles.
    register_write(2, REG_SCRATCH, 32'h2222_2222, DONE);
    ring_finish();
    start_case("short");
    anneal_edge = start_edge + short_port - short_cycles;
    ring_cycle = RING_PERIOD / clk_period;
    wait_clk_edge(anneal_edge + short_cycles / 2 - longint'(ring_cycle * real'(3 * STATION_DELAY + 4)));
    register_write(2, REG_SCRATCH, 32'h3333_3333, DONE);
    id = last_request();
    ring_requests[id].outcome = EXPECT_LOST;
    wait_sent(id);
    while (ring_edge < ring_requests[id].slot + 3 * STATION_DELAY + 2) begin
      @(negedge ring_clk);
    end
    clk_from = clk_edge;
    ring_from = ring_edge;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_cycle = clk_edge - anneal_edge;
    $display("both resets asserted %0d cycles after the estimated start of the anneal", reset_cycle);
    if (real'(reset_cycle - short_cycles / 2) > 2.0 * ring_cycle
        || real'(short_cycles / 2 - reset_cycle) > 2.0 * ring_cycle) begin
      fail($sformatf("both resets asserted %0d cycles into an anneal of %0d cycles, over two ring cycles off halfway",
                     reset_cycle, short_cycles));
    end
    wait_reset_length(clk_from, ring_from, CORE_RESET_RING_EDGES, 1'b1);
    load_valid = 1'b1;
    load_data = case_load[0];
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    run_phase = 0;
    prepare_reference();
    load_send(0, LOAD_BEATS);
    register_expect(2, REG_SCRATCH, 32'd0, ALL);
    register_expect(TOP, REG_STATUS, LOADED, ALL);
    ring_finish();
    finish_loaded_run("short after both resets in mid-anneal");

    // TEST MODE
    // Test mode holds both resets released, so that reset pulses leave a load, the ring accesses in flight, the
    // registers and a run untouched.
    for (int p = 0; p < 4; p++) begin
      register_write(p, REG_SCRATCH, 32'h7E57_0000 + 32'(p), DONE);
    end
    write_settings();
    prepare_reference();
    load_send(0, 500);
    @(negedge clk);
    test_mode = 1'b1;
    fork
      load_send(500, LOAD_BEATS);
      begin
        register_write(0, REG_SCRATCH, 32'h7E57_1000, DONE);
        register_expect(1, REG_SCRATCH, 32'h7E57_0001, ALL);
        register_expect(TOP, REG_T0, settings[SET_T0], ALL);
        wait_sent(last_request() - 2);
        ring_wait(6);
        reset_pulses();
      end
    join
    ring_finish();
    status_expect(RUN_DONE | LOADED);
    expect_settings();
    register_expect(0, REG_SCRATCH, 32'h7E57_1000, ALL);
    for (int p = 1; p < 4; p++) begin
      register_expect(p, REG_SCRATCH, 32'h7E57_0000 + 32'(p), ALL);
    end
    for (int p = 0; p < 4; p++) begin
      register_expect(p, REG_PART_TRIALS, got_trials, ALL);
    end
    ring_finish();
    for (int p = 0; p < 4; p++) begin
      register_read(p, REG_SWEEPS, sweeps_before[p]);
    end
    trials_before = got_trials;

    start_run();
    anneal_edge = start_edge + short_port - short_cycles;
    wait_clk_edge(start_edge + 300);
    reset_pulses();
    wait_clk_edge(anneal_edge + short_cycles / 2);
    reset_pulses();
    wait_run_end();
    check_results("short in test mode with reset pulses");
    status_expect(RUN_DONE | IDLE);
    expect_result_registers();
    for (int p = 0; p < 4; p++) begin
      register_expect(p, REG_PART_TRIALS, trials_before + got_trials, ALL);
      register_expect(p, REG_SCRATCH, p == 0 ? 32'h7E57_1000 : 32'h7E57_0000 + 32'(p), ALL);
    end
    ring_finish();
    for (int p = 0; p < 4; p++) begin
      register_read(p, REG_SWEEPS, sweeps);
      if (sweeps - sweeps_before[p] !== got_accepts && sweeps - sweeps_before[p] !== got_accepts + 32'd64) begin
        fail($sformatf("partition %0d counted %0d sweeps in a run of %0d accepts in test mode", p,
                       sweeps - sweeps_before[p], got_accepts));
      end
    end

    // RESETS ACT AGAIN OUT OF TEST MODE
    @(negedge clk);
    test_mode = 1'b0;
    clk_from = clk_edge;
    ring_from = ring_edge;
    rst_n = 1'b0;
    wait_reset_length(clk_from, ring_from, CORE_RESET_RING_EDGES, 1'b0);
    rst_n = 1'b1;
    register_expect(TOP, REG_STATUS, IDLE, ALL);
    ring_requests[last_request()].earliest = ring_edge + 5;
    register_expect(TOP, REG_T0, 32'h0000_1000, ALL);
    for (int p = 0; p < 4; p++) begin
      register_expect(p, REG_SCRATCH, 32'd0, ALL);
    end
    ring_finish();
  endtask

  // TEST: RING
  logic [7:0] unknown_top [5] = '{8'h0F, 8'h10, 8'h40, 8'h83, 8'hFF};
  logic [7:0] unknown_part [4] = '{8'h04, 8'h20, 8'h81, 8'hFF};
  logic [31:0] top_reset [15] = '{TOP_ID, 32'd0, 32'd0, 32'h0000_1000, 32'h0000_F000, 32'd32, 32'd8, 32'd1, 32'd2,
                                 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};

  function automatic logic [31:0] scratch_pattern(input int round, input int partition);
    return (round == 0) ? 32'h5A5A_A5A5 ^ (32'h0101_0101 << partition) : 32'hA5A5_5A5A ^ (32'h8000_0001 << partition);
  endfunction

  // A register that every station lets the ring write in IDLE
  function automatic logic [7:0] free_register(input int station);
    return (station == TOP) ? REG_SEED_PICK : REG_SCRATCH;
  endfunction

  // Both halves of the value end in a byte that is no register address at any station.
  function automatic logic [31:0] slow_value(input int round, input int position);
    return {8'(round), 8'hC3, 8'(position), 8'hA5};
  endfunction

  real slow_periods [6] = '{2.0, 3.0, 4.0, 5.0, 8.0, 40.0};

  task automatic test_ring();
    logic [31:0] written [5];
    logic [31:0] previous [5];
    logic [31:0] value;
    real base_period;
    int writes [5];
    int lanes;
    int first;
    int station;
    int other;
    logic [15:0] header;

    // IDENTITIES, BACK TO BACK
    for (int i = 0; i < 5; i++) begin
      register_expect(ring_order[i], REG_ID, 32'h5150_0800 + 32'(ring_order[i]), ALL);
    end
    ring_finish();
    read_lanes(lanes);

    // RESET VALUES
    for (int a = 0; a < 15; a++) begin
      register_expect(TOP, 8'(a), top_reset[a], ALL);
    end
    for (int p = 0; p < 4; p++) begin
      register_expect(p, REG_SCRATCH, 32'd0, ALL);
      register_expect(p, REG_SWEEPS, 32'd0, ALL);
      register_expect(p, REG_PART_TRIALS, 32'd0, ALL);
    end
    ring_finish();

    // SCRATCH ON EVERY PARTITION
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++) begin
        register_write(p, REG_SCRATCH, scratch_pattern(round, p), DONE);
      end
      for (int p = 0; p < 4; p++) begin
        register_expect(p, REG_SCRATCH, scratch_pattern(round, p), ALL);
      end
      ring_finish();
    end

    // SETTINGS AND THEIR WIDTHS
    for (int i = 0; i < SETTINGS; i++) begin
      register_write(TOP, REG_T0 + 8'(i), ALL, DONE);
    end
    register_expect(TOP, REG_T0, ALL, ALL);
    register_expect(TOP, REG_ALPHA, 32'h0000_FFFF, ALL);
    register_expect(TOP, REG_STEPS, 32'h0000_FFFF, ALL);
    register_expect(TOP, REG_LEVELS, 32'h0000_FFFF, ALL);
    register_expect(TOP, REG_SEED_PICK, ALL, ALL);
    register_expect(TOP, REG_SEED_NOISE, ALL, ALL);
    for (int i = 0; i < SETTINGS; i++) begin
      settings[i] = 32'h1234_5678 * 32'(i + 3);
      register_write(TOP, REG_T0 + 8'(i), settings[i], DONE);
    end
    ring_finish();
    expect_settings();

    // READ-ONLY REGISTERS
    register_write(TOP, REG_ID, ALL, REFUSED);
    register_write(TOP, REG_STATUS, ALL, REFUSED);
    for (int a = 9; a <= 14; a++) begin
      register_write(TOP, 8'(a), ALL, REFUSED);
    end
    for (int p = 0; p < 4; p++) begin
      register_write(p, REG_ID, ALL, REFUSED);
      register_write(p, REG_SWEEPS, ALL, REFUSED);
      register_write(p, REG_PART_TRIALS, ALL, REFUSED);
    end
    register_expect(TOP, REG_ID, TOP_ID, ALL);
    register_expect(TOP, REG_STATUS, IDLE, ALL);
    for (int a = 9; a <= 14; a++) begin
      register_expect(TOP, 8'(a), 32'd0, ALL);
    end
    for (int p = 0; p < 4; p++) begin
      register_expect(p, REG_ID, 32'h5150_0800 + 32'(p), ALL);
      register_expect(p, REG_SWEEPS, 32'd0, ALL);
      register_expect(p, REG_PART_TRIALS, 32'd0, ALL);
    end
    ring_finish();

    // UNKNOWN ADDRESSES
    // Addresses that differ from a register in a high bit only must not reach that register.
    for (int i = 0; i < 5; i++) begin
      register_write(TOP, unknown_top[i], 32'h0BAD_F00D, REFUSED);
      ring_post(TOP, 1'b0, unknown_top[i], 32'd0, REFUSED, 32'd0, 32'd0);
    end
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        register_write(p, unknown_part[i], 32'h0BAD_F00D, REFUSED);
        ring_post(p, 1'b0, unknown_part[i], 32'd0, REFUSED, 32'd0, 32'd0);
      end
    end
    ring_finish();
    expect_settings();
    for (int p = 0; p < 4; p++) begin
      register_expect(p, REG_SCRATCH, scratch_pattern(1, p), ALL);
    end
    register_expect(TOP, REG_CTRL, 32'd0, ALL);
    ring_finish();

    // START IN IDLE, STICKY START_REFUSED, CLEAR
    start_refused();
    status_expect(START_REFUSED | IDLE);
    register_write(TOP, REG_CTRL, 32'd0, DONE);
    register_expect(TOP, REG_STATUS, START_REFUSED | IDLE, ALL);
    register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
    register_expect(TOP, REG_STATUS, IDLE, ALL);
    register_write(TOP, REG_CTRL, CTRL_START | CTRL_CLEAR, REFUSED);
    register_expect(TOP, REG_STATUS, START_REFUSED | IDLE, ALL);
    register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
    register_expect(TOP, REG_STATUS, IDLE, ALL);
    ring_finish();

    // MALFORMED RUNS
    for (int i = 0; i < 5; i++) begin
      header = ring_header(ring_order[i], 1'b1, REQUEST, ring_order[i] == TOP ? REG_T0 : REG_SCRATCH);
      ring_post_run({48'd0, 16'hFFFF, header}, 2, EXPECT_UNCHANGED, REQUEST, 32'd0, 32'd0);
      ring_post_run({16'd0, 16'h7777, 16'hFFFF, 16'h0000, header}, 4, EXPECT_UNCHANGED, REQUEST, 32'd0, 32'd0);
    end
    header = ring_header(1, 1'b1, REQUEST, REG_SCRATCH);
    ring_post_run({64'd0, header}, 1, EXPECT_UNCHANGED, REQUEST, 32'd0, 32'd0);
    ring_post_run({16'h7777, 16'h7777, 16'hFFFF, 16'h0000, header}, 5, EXPECT_UNCHANGED, REQUEST, 32'd0, 32'd0);
    ring_finish();
    expect_settings();
    for (int p = 0; p < 4; p++) begin
      register_expect(p, REG_SCRATCH, scratch_pattern(1, p), ALL);
    end
    ring_finish();

    // NO STATION, AND STATUS ALREADY SET
    for (int s = 5; s < 8; s++) begin
      ring_post(s, 1'b0, REG_ID, 32'h1357_2468, REQUEST, 32'd0, 32'd0);
      ring_post(s, 1'b1, REG_SCRATCH, 32'h1357_2468, REQUEST, 32'd0, 32'd0);
    end
    for (int status = 1; status < 4; status++) begin
      header = ring_header(1, 1'b1, 2'(status), REG_SCRATCH);
      ring_post_run({48'd0, 16'h0000, header}, 3, EXPECT_UNCHANGED, REQUEST, 32'd0, 32'd0);
      header = ring_header(TOP, 1'b0, 2'(status), REG_ID);
      ring_post_run({32'd0, 16'h8765, 16'h4321, header}, 3, EXPECT_UNCHANGED, REQUEST, 32'd0, 32'd0);
    end
    register_expect(1, REG_SCRATCH, scratch_pattern(1, 1), ALL);
    ring_finish();

    // PACKETS CLOSE TOGETHER FOR ONE STATION
    register_write(2, REG_SCRATCH, 32'd1, DONE);
    first = last_request();
    register_write(2, REG_SCRATCH, 32'd2, DONE);
    ring_requests[last_request()].outcome = EXPECT_TAKEN;
    ring_requests[last_request()].immediate = 1'b1;
    ring_finish();
    register_expect(2, REG_SCRATCH, ring_requests[first + 1].status === DONE ? 32'd2 : 32'd1, ALL);
    ring_finish();
    $display("a packet 4 cycles behind another for the same station came back with status %0d",
             ring_requests[first + 1].status);

    // ALTERNATING ACCESSES TO EVERY STATION
    // Well-spaced accesses to idle stations are served at the first try.
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 5; i++) begin
        previous[i] = 32'h9E37_79B9 * 32'(5 * round + i + 1);
        register_write(ring_order[i], free_register(ring_order[i]), previous[i], DONE);
      end
      for (int i = 0; i < 5; i++) begin
        register_expect(ring_order[i], free_register(ring_order[i]), previous[i], ALL);
      end
    end
    ring_finish();

    // SLOW CLOCK
    // Below its functional rate clk may be too slow for an access to finish before its header leaves. Each write
    // is followed at once by reads of ID at two other stations, with other addresses and data. The write must hit
    // its own register alone: DONE means that it took effect, NOT_TAKEN that it took effect or had none.
    base_period = clk_period;
    for (int k = 0; k < 6; k++) begin
      @(negedge clk);
      clk_period = slow_periods[k];
      for (int i = 0; i < 5; i++) begin
        station = ring_order[i];
        written[i] = slow_value(k, i);
        register_write(station, free_register(station), written[i], DONE);
        writes[i] = last_request();
        ring_requests[writes[i]].outcome = EXPECT_TAKEN;
        for (int j = 1; j < 3; j++) begin
          other = ring_order[(i + j) % 5];
          register_expect(other, REG_ID, 32'h5150_0800 + 32'(other), ALL);
          ring_requests[last_request()].outcome = EXPECT_TAKEN;
        end
        ring_finish();
      end

      @(negedge clk);
      clk_period = base_period;
      ring_wait(10);
      for (int i = 0; i < 5; i++) begin
        station = ring_order[i];
        register_read(station, free_register(station), value);
        if (value !== written[i] && (ring_requests[writes[i]].status === DONE || value !== previous[i])) begin
          fail($sformatf("clk at %0.1f ns: after a write of 0x%08h with status %0d station %0d holds 0x%08h",
                         slow_periods[k], written[i], ring_requests[writes[i]].status, station, value));
        end
        previous[i] = value;
      end
      $display("clk at %0.1f ns: writes came back with status %0d %0d %0d %0d %0d from west to east",
               slow_periods[k], ring_requests[writes[0]].status, ring_requests[writes[1]].status,
               ring_requests[writes[2]].status, ring_requests[writes[3]].status, ring_requests[writes[4]].status);
    end
    settings[SET_SEED_PICK] = previous[2];        // the top is third from the west
    expect_settings();
  endtask

  // TEST: TARGET
  // The stop runs expect REJECT_CYCLES anneal cycles for each rejected trial and ACCEPT_CYCLES for each accepted one,
  // from the cycle table in the reference package.

  // BENCH STEPS
  // The simulator copies a task into every caller, so the target tests hand their ring and run steps to one
  // process that holds the only copy.
  typedef enum int {
    STEP_FINISH,
    STEP_READ_CASE,
    STEP_READ_STOP,
    STEP_WRITE_SETTINGS,
    STEP_EXPECT_SETTINGS,
    STEP_START,
    STEP_WAIT_END,
    STEP_WAIT_STATE,
    STEP_CORE_RESET,
    STEP_LEARN_OFFSET,
    STEP_TIMED_ACCESS
  } bench_step_t;

  bench_step_t step_kind;
  string step_name;
  bit step_flag;
  logic [31:0] step_state;
  bit step_busy = 1'b0;
  logic [7:0] step_address;
  logic [31:0] step_data;
  logic [1:0] step_status;
  longint step_served;
  int step_id;

  task automatic bench_step(input bench_step_t kind);
    step_kind = kind;
    step_busy = 1'b1;
    wait (!step_busy);
  endtask

  initial begin
    logic [63:0] words [$];
    bit seen;

    forever begin
      wait (step_busy);
      case (step_kind)
        STEP_FINISH: ring_finish();
        STEP_READ_CASE: read_case(step_name, step_flag);
        STEP_READ_STOP: begin
          read_words({case_directory, step_name, ".stop.hex"}, 2, words);
          target_cost = (words.size() > 0) ? words[0][31:0] : 32'd0;
          stop_on_target = (words.size() > 1) ? words[1][0] : 1'b0;
        end
        STEP_WRITE_SETTINGS: write_settings();
        STEP_EXPECT_SETTINGS: expect_settings();
        STEP_START: start_run();
        STEP_WAIT_END: wait_run_end();
        STEP_WAIT_STATE: begin
          wait_state(step_state, seen);
          if (!seen) begin
            fail($sformatf("%s: state %0d not seen", case_name, step_state));
          end
        end
        STEP_CORE_RESET: core_reset_with_offer();
        STEP_LEARN_OFFSET: learn_anneal_offset();
        STEP_TIMED_ACCESS: timed_top_access(step_flag, step_address, step_data, step_status, step_served, step_id);
        default: begin
        end
      endcase
      step_busy = 1'b0;
    end
  end

  task automatic load_case(input string name, input bit with_unload);
    step_name = name;
    step_flag = with_unload;
    bench_step(STEP_READ_CASE);
  endtask

  task automatic read_stop(input string name);
    step_name = name;
    bench_step(STEP_READ_STOP);
  endtask

  task automatic wait_for_state(input logic [31:0] state);
    step_state = state;
    bench_step(STEP_WAIT_STATE);
  endtask

  // Serves an access of the top in the cycle that ends at edge served, and returns its request.
  task automatic top_access_at(input bit write, input logic [7:0] address, input logic [31:0] data,
                               input logic [1:0] expected_status, input longint served, output int id);
    step_flag = write;
    step_address = address;
    step_data = data;
    step_status = expected_status;
    step_served = served;
    bench_step(STEP_TIMED_ACCESS);
    id = step_id;
  endtask

  task automatic check_status(input logic [31:0] expected);
    register_expect(TOP, REG_STATUS, expected, ALL);
    bench_step(STEP_FINISH);
  endtask

  // STOP REGISTERS
  // The bench keeps TARGET_COST and OPTIONS in the reference's target_cost and stop_on_target.
  task automatic write_stop(input logic [31:0] target, input logic [31:0] options);
    target_cost = target;
    stop_on_target = options[0];
    register_write(TOP, REG_TARGET_COST, target, DONE);
    register_write(TOP, REG_OPTIONS, options, DONE);
    bench_step(STEP_FINISH);
  endtask

  function automatic void post_stop_reads();
    register_expect(TOP, REG_TARGET_COST, target_cost, ALL);
    register_expect(TOP, REG_OPTIONS, 32'(stop_on_target), ALL);
  endfunction

  task automatic expect_stop();
    post_stop_reads();
    bench_step(STEP_FINISH);
  endtask

  function automatic logic [31:0] initial_cost();
    return result_beats[2][63:32];
  endfunction

  function automatic logic [31:0] done_status();
    return RUN_DONE | (result_target_met ? TARGET_MET : 32'd0) | IDLE;
  endfunction

  // Returns the first trial from the given one on that lowers the best cost, and that ends a level if level_end
  // is set, or -1 if there is none.
  function automatic int improving_trial(input int first, input bit level_end);
    int steps;

    steps = int'(settings[SET_STEPS][15:0]);
    for (int t = (first > 0) ? first : 1; t < trial_best.size(); t++) begin
      if ($signed(trial_best[t]) < $signed(trial_best[t - 1]) && (!level_end || t % steps == steps - 1)) begin
        return t;
      end
    end
    return -1;
  endfunction

  // RUNS WITH THE STOP REGISTERS WRITTEN
  // Like the result checks, these run as single processes that the tests hand requests to.
  string stop_label;
  logic [31:0] stop_target;
  logic [31:0] stop_options;
  bit stop_check_busy = 1'b0;
  bit stop_run_busy = 1'b0;

  task automatic check_stop_run(input string label);
    stop_label = label;
    stop_check_busy = 1'b1;
    wait (!stop_check_busy);
  endtask

  // Loads the case and writes the settings and the stop registers in LOADED before START.
  task automatic run_stop_case(input string label, input logic [31:0] target, input logic [31:0] options);
    stop_target = target;
    stop_options = options;
    stop_label = label;
    stop_run_busy = 1'b1;
    wait (!stop_run_busy);
  endtask

  initial begin
    longint expected_cycles;

    forever begin
      wait (stop_check_busy);
      check_results(stop_label);
      expected_cycles = longint'(REJECT_CYCLES) * (longint'(got_trials) - longint'(got_accepts))
                        + longint'(ACCEPT_CYCLES) * longint'(got_accepts);
      if (longint'(got_cycles) != expected_cycles) begin
        fail($sformatf("%s: %0d anneal cycles for %0d rejected and %0d accepted trials, expected %0d", stop_label,
                       got_cycles, got_trials - got_accepts, got_accepts, expected_cycles));
      end
      status_expect(done_status());
      expect_result_registers();
      expect_stop();
      $display("%s: %0d of %0d trials, target %0d, STOP_ON_TARGET %0d, TARGET_MET %0d", stop_label, got_trials,
               32'(settings[SET_STEPS][15:0]) * 32'(settings[SET_LEVELS][15:0]), $signed(target_cost),
               stop_on_target, result_target_met);
      stop_check_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (stop_run_busy);
      target_cost = stop_target;
      stop_on_target = stop_options[0];
      prepare_reference();
      load_send(0, LOAD_BEATS);
      write_settings();
      write_stop(stop_target, stop_options);
      start_run();
      wait_run_end();
      check_stop_run(stop_label);
      stop_run_busy = 1'b0;
    end
  end

  // TIMING AGAINST A RUN BY COUNT
  longint count_port;
  longint count_cycles;
  logic [63:0] count_beats [UNLOAD_BEATS];
  longint timing_differences [$];

  function automatic void keep_count_run();
    count_port = port_cycles;
    count_cycles = longint'(got_cycles);
    for (int b = 0; b < UNLOAD_BEATS; b++) begin
      count_beats[b] = unload_beats[b];
    end
  endfunction

  function automatic void compare_with_count_run(input string label);
    longint port_difference;
    longint cycle_difference;

    port_difference = port_cycles - count_port;
    cycle_difference = longint'(got_cycles) - count_cycles;
    timing_differences.push_back(port_difference);
    timing_differences.push_back(cycle_difference);
    $display("%s: %0d more cycles from START to the first result beat and %0d more anneal cycles than by count",
             label, port_difference, cycle_difference);
    if (port_difference != 0 || cycle_difference != 0) begin
      fail($sformatf("%s: the stop adds %0d cycles at the ports and %0d anneal cycles", label, port_difference,
                     cycle_difference));
    end
    for (int b = 0; b < UNLOAD_BEATS; b++) begin
      if (unload_beats[b] !== count_beats[b]) begin
        fail($sformatf("%s: unload beat %0d is %016h, the run by count gave %016h", label, b, unload_beats[b],
                       count_beats[b]));
      end
    end
  endfunction

  // CLEAR AROUND THE LAST RESULT BEAT
  // The START of the same run gives the clk edges from the start of a CTRL access to the edge at which it acts.
  // The last result beat is then held and released so that it moves offset edges after the CLEAR acts.
  task automatic clear_at_last_beat(input int offset);
    string label;
    longint effect_delay;
    longint access_edge;
    longint clear_edge;
    longint last_edge;
    int id;

    label = $sformatf("%s with a CLEAR %0d edges before its last result beat", case_name, offset);
    target_cost = initial_cost();
    stop_on_target = 1'b1;
    prepare_reference();
    load_send(0, LOAD_BEATS);
    bench_step(STEP_WRITE_SETTINGS);
    write_stop(target_cost, STOP_ON_TARGET);
    unload_stop_at = UNLOAD_BEATS - 1;
    bench_step(STEP_START);
    id = last_request();
    effect_delay = start_edge - clk_at_ring[int'(access_ring_edge(id) % 1024)];
    while (unload_count < UNLOAD_BEATS - 1 && run_phase == 2 && clk_edge - start_edge < run_limit()) begin
      @(negedge clk);
    end

    register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
    id = last_request();
    wait_sent(id);
    access_edge = access_ring_edge(id);
    while (ring_edge < access_edge) begin
      @(negedge clk);
    end
    clear_edge = clk_at_ring[int'(access_edge % 1024)] + effect_delay;
    last_edge = clear_edge + longint'(offset);
    wait_clk_edge(last_edge - 1);
    @(posedge clk);
    #(clk_period / 4.0);
    if (clk_edge != last_edge - 1 || unload_count != UNLOAD_BEATS - 1) begin
      fail($sformatf("%s: the last beat cannot be released for edge %0d at edge %0d with %0d beats moved", label,
                     last_edge, clk_edge, unload_count));
    end
    unload_stop_at = -1;
    bench_step(STEP_WAIT_END);
    bench_step(STEP_FINISH);
    if (last_unload_edge != last_edge) begin
      fail($sformatf("%s: the last result beat moved at edge %0d, not %0d", label, last_unload_edge, last_edge));
    end
    check_results(label);
    check_status((offset < 0) ? IDLE : RUN_DONE | TARGET_MET | IDLE);
    $display("%s: START acted %0d clk edges after its access started, the CLEAR at edge %0d, the last beat at %0d",
             label, effect_delay, clear_edge, last_unload_edge);
  endtask

  task automatic test_target();
    logic [31:0] low_targets [3] = '{32'd0, 32'd1, ALL};
    logic [31:0] target;
    int stop_trial;
    int first_frozen;

    // TARGET MET IN MID-RUN, WITH REQUESTS IN BUILD, ANNEAL AND UNLOAD
    // Refused writes would stop the run at once or disarm the stop, had they taken effect.
    load_case("target", 1'b1);
    read_stop("target");
    prepare_reference();
    if (!result_target_met || result_trials >= settings[SET_STEPS][15:0] * settings[SET_LEVELS][15:0]) begin
      fail("target: the reference does not stop the case in mid-run");
    end
    load_send(0, LOAD_BEATS);
    check_status(LOADED);
    bench_step(STEP_WRITE_SETTINGS);
    write_stop(target_cost, STOP_ON_TARGET);
    expect_stop();
    unload_stop_at = 1;
    bench_step(STEP_START);
    register_write(TOP, REG_TARGET_COST, ~target_cost, REFUSED);
    register_write(TOP, REG_OPTIONS, 32'd0, REFUSED);
    register_expect(TOP, REG_STATUS, BUILD, ALL);
    register_expect(TOP, REG_BEST_COST, 32'd0, ALL);
    post_stop_reads();
    bench_step(STEP_FINISH);

    wait_for_state(ANNEAL);
    register_write(TOP, REG_T0, ~settings[SET_T0], REFUSED);
    register_write(TOP, REG_TARGET_COST, 32'h7FFF_FFFF, REFUSED);
    register_write(TOP, REG_OPTIONS, 32'd0, REFUSED);
    register_write(TOP, REG_CTRL, CTRL_START, REFUSED);
    post_stop_reads();
    register_expect(TOP, REG_STATUS, START_REFUSED | ANNEAL, ALL);
    bench_step(STEP_FINISH);

    wait_for_state(UNLOAD);
    register_expect(TOP, REG_STATUS, START_REFUSED | UNLOAD, ALL);
    register_expect(TOP, REG_TRIALS, 32'(result_trials), ALL);
    register_write(TOP, REG_TARGET_COST, 32'd0, REFUSED);
    register_write(TOP, REG_OPTIONS, 32'd0, REFUSED);
    register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
    register_expect(TOP, REG_STATUS, UNLOAD, ALL);
    post_stop_reads();
    bench_step(STEP_FINISH);
    if (unload_count != 1) begin
      fail($sformatf("target: %0d result beats moved while unload_ready was held low after the first", unload_count));
    end
    unload_stall = 50;
    unload_stop_at = -1;
    bench_step(STEP_WAIT_END);
    unload_stall = 0;
    check_stop_run("target with stalls and a CLEAR in UNLOAD");
    bench_step(STEP_EXPECT_SETTINGS);

    // MET BY THE INITIAL COST, TARGET_MET CLEARED BY START
    load_case("short", 1'b0);
    settings[SET_STEPS] = 32'd0;
    run_stop_case("short with no trial by count", 32'd0, 32'd0);
    keep_count_run();
    load_case("short", 1'b0);
    run_stop_case("short stopping on its initial cost", initial_cost(), STOP_ON_TARGET);
    if (result_trials != 0) begin
      fail("short: the reference runs trials with its initial cost as target");
    end
    compare_with_count_run("short stopping on its initial cost");
    target_cost = initial_cost() - 32'd1;
    prepare_reference();
    load_send(0, LOAD_BEATS);
    check_status(RUN_DONE | TARGET_MET | LOADED);
    write_stop(target_cost, STOP_ON_TARGET);
    bench_step(STEP_START);
    check_status(BUILD);
    bench_step(STEP_WAIT_END);
    check_stop_run("short with a target one below its initial cost");

    // NO TRIAL BY COUNT, TARGET_MET CLEARED BY CLEAR
    settings[SET_STEPS] = 32'd0;
    run_stop_case("short with no trial by count and its initial cost as target", initial_cost(), STOP_ON_TARGET);
    register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
    check_status(IDLE);

    // TARGETS BETWEEN 0 AND THE INITIAL COST, AND BELOW 0
    // BEST_COST reads 0 in BUILD, which the stop must not compare.
    load_case("short", 1'b0);
    for (int i = 0; i < 3; i++) begin
      target_cost = low_targets[i];
      stop_on_target = 1'b1;
      prepare_reference();
      load_send(0, LOAD_BEATS);
      bench_step(STEP_WRITE_SETTINGS);
      write_stop(target_cost, STOP_ON_TARGET);
      bench_step(STEP_START);
      register_expect(TOP, REG_STATUS, BUILD, ALL);
      register_expect(TOP, REG_BEST_COST, 32'd0, ALL);
      bench_step(STEP_FINISH);
      bench_step(STEP_WAIT_END);
      check_stop_run($sformatf("short with target %0d", $signed(target_cost)));
      if (got_trials == 0) begin
        fail($sformatf("short: a target of %0d ended the run before its first trial", $signed(target_cost)));
      end
    end

    // STOP_ON_TARGET CLEAR, AND A TARGET NEVER MET
    load_case("second", 1'b1);
    run_stop_case("second", 32'd0, 32'd0);
    keep_count_run();
    target = got_best_cost;
    run_stop_case("second with STOP_ON_TARGET clear and a target met from the start", 32'h7FFF_FFFF, 32'hFFFF_FFFE);
    compare_with_count_run("second with STOP_ON_TARGET clear");
    run_stop_case("second with a target one below its best cost", target - 32'd1, STOP_ON_TARGET);
    compare_with_count_run("second with a target never met");
    case_has_unload = 1'b0;

    // STOP AT THE END OF A LEVEL
    // The temperature stays that of the last trial, as at the end of a run by count.
    target_cost = 32'd0;
    stop_on_target = 1'b0;
    prepare_reference();
    stop_trial = improving_trial(1, 1'b1);
    if (stop_trial < 0 || stop_trial + 1 >= int'(result_trials)) begin
      fail("second: no trial that ends a level improves the best cost");
    end
    else begin
      run_stop_case($sformatf("second stopping after trial %0d, the last of level %0d", stop_trial,
                              stop_trial / int'(settings[SET_STEPS][15:0])), trial_best[stop_trial],
                    STOP_ON_TARGET);
    end

    // STOP IN MID-RUN AND STOP AT THE LAST TRIAL BY COUNT, AGAINST THE RUN BY COUNT
    settings[SET_STEPS] = 32'd48;
    settings[SET_LEVELS] = 32'd1;
    target_cost = 32'd0;
    stop_on_target = 1'b0;
    prepare_reference();
    stop_trial = improving_trial(16, 1'b0);
    if (stop_trial < 0) begin
      fail("second: no trial after the sixteenth improves the best cost");
      stop_trial = 16;
    end
    target = trial_best[stop_trial];
    settings[SET_STEPS] = 32'(stop_trial + 1);
    run_stop_case("second by count", 32'd0, 32'd0);
    keep_count_run();
    settings[SET_STEPS] = 32'd48;
    run_stop_case("second stopping on target", target, STOP_ON_TARGET);
    if (got_trials != 32'(stop_trial + 1) || !result_target_met) begin
      fail($sformatf("second: a target of %0d should stop the run after %0d trials", $signed(target),
                     stop_trial + 1));
    end
    compare_with_count_run("second stopping on target");
    settings[SET_STEPS] = 32'(stop_trial + 1);
    run_stop_case("second meeting its target in its last trial", target, STOP_ON_TARGET);
    compare_with_count_run("second meeting its target in its last trial");
    if (!result_target_met) begin
      fail("second: the reference misses the target in the last trial");
    end
    timing_differences.sort();
    $display("FIGURE target_stop_extra_cycles %0d", timing_differences[timing_differences.size() - 1]);

    // FROZEN AND THE TARGET STOP
    // The stop of frozen_target follows rejects in its own level and no frozen level, so FROZEN stays clear. A stop
    // after a frozen level of frozen leaves it set.
    load_case("frozen_target", 1'b1);
    read_stop("frozen_target");
    run_stop_case("frozen_target", target_cost, STOP_ON_TARGET);
    if (!result_target_met || result_frozen || got_trials % settings[SET_STEPS] == 0) begin
      fail("frozen_target: the reference does not stop the case in mid-level with FROZEN clear");
    end
    load_case("frozen", 1'b1);
    run_stop_case("frozen", 32'd0, 32'd0);
    first_frozen = -1;
    for (int n = level_frozen.size() - 1; n >= 0; n--) begin
      if (level_frozen[n]) begin
        first_frozen = n;
      end
    end
    stop_trial = improving_trial((first_frozen + 1) * int'(settings[SET_STEPS][15:0]), 1'b0);
    case_has_unload = 1'b0;
    if (first_frozen < 0 || stop_trial < 0) begin
      fail("frozen: no trial after a frozen level improves the best cost");
    end
    else begin
      run_stop_case($sformatf("frozen stopping after trial %0d, past frozen level %0d", stop_trial, first_frozen),
                    trial_best[stop_trial], STOP_ON_TARGET);
      if (!result_frozen || got_trials != 32'(stop_trial + 1)) begin
        fail("frozen: the reference does not stop the case after a frozen level");
      end
    end
  endtask

  // TEST: TARGET_STATUS
  // Posts reads of the stop registers and STATUS's sticky bits, the first of them not before the given ring edge.
  function automatic void expect_stop_reset(input longint earliest);
    register_expect(TOP, REG_TARGET_COST, 32'd0, ALL);
    ring_requests[last_request()].earliest = earliest;
    register_expect(TOP, REG_OPTIONS, 32'd0, ALL);
    register_expect(TOP, REG_STATUS, 32'd0, STICKY);
  endfunction

  // Resets the ring while a refused write of a stop register is at the top station, and reads the stop
  // registers from the first edge at which the ring serves again.
  task automatic ring_reset_at_refused_write(input logic [7:0] address, input longint delay);
    longint release_edge;
    int id;

    register_write(TOP, address, 32'd0, REFUSED);
    id = last_request();
    ring_requests[id].outcome = EXPECT_LOST;
    wait_sent(id);
    while (ring_edge < ring_requests[id].slot + 2 * STATION_DELAY + delay) begin
      @(negedge ring_clk);
    end
    ring_reset_pulse(release_edge);
    post_stop_reads();
    ring_requests[last_request() - 1].earliest = release_edge + 3;
    register_expect(TOP, REG_STATUS, 32'd0, STICKY);
    bench_step(STEP_FINISH);
    if (ring_requests[last_request() - 2].slot != release_edge + 3) begin
      fail("the first access after a quiet ring release was not sent at the fourth edge");
    end
  endtask

  // The anneal starts about as many cycles after START as a run without trials takes to its first result beat.
  task automatic test_target_status();
    logic [7:0] unknown [3] = '{8'h0F, 8'h10, 8'h13};
    longint build_port;
    longint set_edges [2];
    longint gap;
    string label;
    int id;

    // STOP REGISTERS IN IDLE
    load_case("target", 1'b1);
    bench_step(STEP_WRITE_SETTINGS);
    register_expect(TOP, REG_TARGET_COST, 32'd0, ALL);
    register_expect(TOP, REG_OPTIONS, 32'd0, ALL);
    register_write(TOP, REG_TARGET_COST, 32'h8000_0001, DONE);
    register_write(TOP, REG_OPTIONS, ALL, DONE);
    register_expect(TOP, REG_TARGET_COST, 32'h8000_0001, ALL);
    register_expect(TOP, REG_OPTIONS, STOP_ON_TARGET, ALL);
    register_write(TOP, REG_OPTIONS, 32'hFFFF_FFFE, DONE);
    register_expect(TOP, REG_OPTIONS, 32'd0, ALL);
    bench_step(STEP_FINISH);

    // UNKNOWN ADDRESSES BESIDE THEM
    write_stop(32'h7FFF_FFFF, STOP_ON_TARGET);
    for (int i = 0; i < 3; i++) begin
      register_write(TOP, unknown[i], 32'd0, REFUSED);
      register_write(TOP, unknown[i], 32'h0BAD_F00D, REFUSED);
      ring_post(TOP, 1'b0, unknown[i], 32'd0, REFUSED, 32'd0, 32'd0);
    end
    bench_step(STEP_FINISH);
    expect_stop();
    bench_step(STEP_EXPECT_SETTINGS);
    check_status(IDLE);

    // STOP REGISTERS IN LOADING
    load_send(0, 300);
    check_status(LOADING);
    write_stop(32'h0000_1234, 32'd0);
    expect_stop();
    load_send(300, LOAD_BEATS);
    check_status(LOADED);
    expect_stop();

    // CLEAR AROUND THE LAST RESULT BEAT
    load_case("short", 1'b0);
    target_cost = 32'd0;
    stop_on_target = 1'b0;
    prepare_reference();
    for (int offset = -1; offset <= 1; offset++) begin
      clear_at_last_beat(offset);
    end

    // CORE RESET IN LOADED WITH TARGET_MET SET
    load_case("short", 1'b0);
    prepare_reference();
    run_stop_case("short stopping on its initial cost", initial_cost(), STOP_ON_TARGET);
    build_port = port_cycles;
    load_case("target", 1'b0);
    load_send(0, LOAD_BEATS);
    check_status(RUN_DONE | TARGET_MET | LOADED);
    bench_step(STEP_CORE_RESET);
    expect_stop_reset(ring_edge + 5);
    load_send(0, LOAD_BEATS);
    bench_step(STEP_FINISH);
    check_status(LOADED);

    // CORE RESET IN MID-ANNEAL WITH THE STOP ARMED
    read_stop("target");
    prepare_reference();
    bench_step(STEP_WRITE_SETTINGS);
    write_stop(target_cost, STOP_ON_TARGET);
    bench_step(STEP_START);
    wait_clk_edge(start_edge + build_port + 2000);
    if (run_phase != 2) begin
      fail("target: the run ended before the core reset");
    end
    $display("core reset asserted about 2000 cycles into the anneal of a run armed to stop");
    bench_step(STEP_CORE_RESET);
    expect_stop_reset(ring_edge + 5);
    target_cost = 32'd0;
    stop_on_target = 1'b0;
    prepare_reference();
    load_send(0, LOAD_BEATS);
    bench_step(STEP_FINISH);
    finish_loaded_run("target after a core reset in mid-anneal, without the stop");
    check_status(RUN_DONE | IDLE);
    expect_stop();

    // RING RESETS IN BUILD AND IN ANNEAL WITH THE STOP ARMED
    // The run goes on and stops as armed. The refused writes cut by the resets must have no effect either.
    load_case("target", 1'b1);
    read_stop("target");
    prepare_reference();
    load_send(0, LOAD_BEATS);
    bench_step(STEP_WRITE_SETTINGS);
    write_stop(target_cost, STOP_ON_TARGET);
    bench_step(STEP_START);
    ring_reset_at_refused_write(REG_OPTIONS, 1);
    register_expect(TOP, REG_STATUS, BUILD, ALL);
    bench_step(STEP_FINISH);
    wait_clk_edge(start_edge + build_port + 200);
    ring_reset_at_refused_write(REG_TARGET_COST, 3);
    register_expect(TOP, REG_STATUS, ANNEAL, ALL);
    bench_step(STEP_FINISH);
    bench_step(STEP_WAIT_END);
    check_stop_run("target under ring resets");
    bench_step(STEP_EXPECT_SETTINGS);

    // FROZEN THROUGH AN ANNEAL
    // Reads of CYCLES place the first anneal cycle. CLEARs and reads of STATUS then alternate through the anneal of
    // frozen, whose later levels set FROZEN again.
    load_case("frozen", 1'b1);
    target_cost = 32'd0;
    stop_on_target = 1'b0;
    prepare_reference();
    load_send(0, LOAD_BEATS);
    bench_step(STEP_WRITE_SETTINGS);
    write_stop(32'd0, 32'd0);
    bench_step(STEP_START);
    bench_step(STEP_LEARN_OFFSET);
    while (run_phase == 2 && unload_count == 0) begin
      register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
      register_expect(TOP, REG_STATUS, 32'd0, 32'd0);
      wait_sent(last_request());
    end
    bench_step(STEP_WAIT_END);
    bench_step(STEP_FINISH);
    check_results("frozen with CLEARs through its anneal");
    register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
    check_status(IDLE);

    // FROZEN AROUND ITS SET
    // frozen_probe with two levels of two trials, both frozen, the first in mid-run and the second at the run's end.
    // Let t be the decision of a level's last trial. Accesses are served in chosen cycles: reads in the set cycle
    // t + 1 and in t + 2, a CLEAR in t + 1, which the set wins, and a START in t + 1, which is refused.
    for (int variant = 0; variant < 4; variant++) begin
      load_case("frozen_probe", 1'b0);
      settings[SET_STEPS] = 32'd2;
      settings[SET_LEVELS] = 32'd2;
      target_cost = 32'd0;
      stop_on_target = 1'b0;
      prepare_reference();
      load_send(0, LOAD_BEATS);
      bench_step(STEP_WRITE_SETTINGS);
      write_stop(32'd0, 32'd0);
      bench_step(STEP_START);
      for (int n = 0; n < 2; n++) begin
        set_edges[n] = start_edge + anneal_offset + level_completions[n] + 1;
      end
      gap = access_delay + 3;
      case (variant)
        0: begin
          label = "reads in the set cycles";
          frozen_read_at(set_edges[0], 1'b0);
          top_access_at(1'b1, REG_CTRL, CTRL_CLEAR, DONE, set_edges[0] + gap, id);
          frozen_read_at(set_edges[1], 1'b0);
        end
        1: begin
          label = "reads in the cycles after the sets";
          frozen_read_at(set_edges[0] + 1, 1'b1);
          top_access_at(1'b1, REG_CTRL, CTRL_CLEAR, DONE, set_edges[0] + 1 + gap, id);
          frozen_read_at(set_edges[1] + 1, 1'b1);
        end
        2: begin
          label = "CLEARs in the set cycles";
          top_access_at(1'b1, REG_CTRL, CTRL_CLEAR, DONE, set_edges[0], id);
          frozen_read_at(set_edges[0] + gap, 1'b1);
          top_access_at(1'b1, REG_CTRL, CTRL_CLEAR, DONE, set_edges[0] + 2 * gap, id);
          frozen_read_at(set_edges[0] + 3 * gap, 1'b0);
          top_access_at(1'b1, REG_CTRL, CTRL_CLEAR, DONE, set_edges[1], id);
        end
        default: begin
          label = "STARTs in the set cycles";
          top_access_at(1'b1, REG_CTRL, CTRL_START, REFUSED, set_edges[0], id);
          frozen_read_at(set_edges[0] + gap, 1'b1);
          top_access_at(1'b1, REG_CTRL, CTRL_START, REFUSED, set_edges[1], id);
        end
      endcase
      bench_step(STEP_FINISH);
      check_timed_reads({"frozen_probe with two levels, ", label});
      bench_step(STEP_WAIT_END);
      check_results({"frozen_probe with two levels, ", label});
      check_status(RUN_DONE | ((variant == 3) ? START_REFUSED : 32'd0) | IDLE);
      if (ring_requests[last_request()].answer[3] !== 1'b1) begin
        fail($sformatf("frozen_probe with two levels, %s: FROZEN clear after the run", label));
      end
      register_write(TOP, REG_CTRL, CTRL_CLEAR, DONE);
      check_status(IDLE);
      $display("frozen_probe with two levels, %s: levels decided at edges %0d and %0d, accesses %0d edges apart",
               label, set_edges[0] - 1, set_edges[1] - 1, gap);
    end
  endtask

  // Reads STATUS in the cycle that ends at edge served. check_timed_reads compares FROZEN with the value given once
  // the reads are back.
  int timed_reads [$];
  logic timed_expected [$];

  task automatic frozen_read_at(input longint served, input logic expected);
    int id;

    top_access_at(1'b0, REG_STATUS, 32'd0, DONE, served, id);
    timed_reads.push_back(id);
    timed_expected.push_back(expected);
  endtask

  function automatic void check_timed_reads(input string label);
    int id;

    foreach (timed_reads[i]) begin
      id = timed_reads[i];
      if (ring_requests[id].status !== DONE || ring_requests[id].answer[3] !== timed_expected[i]) begin
        fail($sformatf("%s: %s came back with status %0d and 0x%08h, FROZEN %b expected", label, describe(id),
                       ring_requests[id].status, ring_requests[id].answer, timed_expected[i]));
      end
    end
    timed_reads.delete();
    timed_expected.delete();
  endfunction

  // TARGET TEST PROCESSES
  // Each of these tests runs in a process of its own, so that the main process does not grow by their copies.
  bit target_requested = 1'b0;
  bit target_status_requested = 1'b0;

  initial begin
    wait (target_requested);
    test_target();
    target_requested = 1'b0;
  end

  initial begin
    wait (target_status_requested);
    test_target_status();
    target_status_requested = 1'b0;
  end

  // MAIN
  string test_name;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    load_valid = 1'b0;
    load_data = 64'd0;
    unload_ready = 1'b0;
    for (int b = 0; b < UNLOAD_BEATS; b++) begin
      unload_beats[b] = 64'd0;
    end
    for (int i = 0; i < SETTINGS; i++) begin
      settings[i] = 32'd0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_directory = case_folder();
    $display("test %s, clk period %0.3f ns", test_name, clk_period);

    // POWER-UP RESET
    ring_wait(8);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(4);

    case (test_name)
      "workload": test_workload();
      "all_accept": test_trial_cycles(1'b1);
      "all_reject": test_trial_cycles(1'b0);
      "next_same": test_next_same();
      "checks": test_checks();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "ring": test_ring();
      "target": begin
        target_requested = 1'b1;
        wait (!target_requested);
      end
      "target_status": begin
        target_status_requested = 1'b1;
        wait (!target_status_requested);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge clk);
    $display("FROZEN checked in %0d reads of STATUS, %0d of them with the bit expected set", frozen_reads,
             frozen_set_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    real period;

    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    #(400000.0 * (period > 1.0 ? period : 1.0));
    $display("ERROR: watchdog after %0.0f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
