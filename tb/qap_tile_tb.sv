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

  // OUTCOMES OF A RING REQUEST
  localparam logic [1:0] EXPECT_STATUS = 2'd0;      // comes back with the expected status
  localparam logic [1:0] EXPECT_TAKEN = 2'd1;       // comes back with DONE or NOT_TAKEN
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
  localparam longint RESET_RING_EDGES = 4;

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
  real clk_period = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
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

  // CORE-SIDE MONITOR
  // Inputs change at falling edges, so everything is sampled at the rising edge that the tile sees.
  longint clk_edge = 0;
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

    if (!rst_n) begin
      core_low++;
      core_high = 0;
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
  string case_name;
  logic [63:0] case_load [LOAD_BEATS];
  logic [31:0] case_settings [SETTINGS];
  logic [63:0] case_unload [UNLOAD_BEATS];
  bit case_has_unload = 1'b0;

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

  task automatic read_case(input string name, input bit with_unload);
    logic [63:0] words [$];

    case_name = name;
    read_words({"tests/cases/", name, ".load.hex"}, LOAD_BEATS, words);
    for (int i = 0; i < LOAD_BEATS; i++) begin
      case_load[i] = (i < words.size()) ? words[i] : 64'd0;
    end
    read_words({"tests/cases/", name, ".config.hex"}, SETTINGS, words);
    for (int i = 0; i < SETTINGS; i++) begin
      case_settings[i] = (i < words.size()) ? words[i][31:0] : 32'd0;
      settings[i] = case_settings[i];
    end
    case_has_unload = with_unload;
    if (with_unload) begin
      read_words({"tests/cases/", name, ".unload.hex"}, UNLOAD_BEATS, words);
      for (int i = 0; i < UNLOAD_BEATS; i++) begin
        case_unload[i] = (i < words.size()) ? words[i] : 64'd0;
      end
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

  // Judges a run that came back at the east end against the request that sent it.
  function automatic void ring_judge(input int id, input ring_run_t run);
    logic [79:0] mask;
    logic [15:0] header;
    logic [1:0] status;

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
        if ((run.words[15:0] & 16'hF3FF) !== (header & 16'hF3FF)) begin
          fail($sformatf("%s: header came back as 0x%04h", describe(id), run.words[15:0]));
        end
        if (status == REQUEST && run.words[47:16] !== ring_requests[id].words[47:16]) begin
          fail($sformatf("%s: unserved packet came back with other data", describe(id)));
        end
        if (ring_requests[id].outcome == EXPECT_TAKEN) begin
          if (status !== DONE && status !== NOT_TAKEN) begin
            fail($sformatf("%s came back with status %0d, expected DONE or NOT_TAKEN", describe(id), status));
          end
        end
        else if (status !== ring_requests[id].expected_status) begin
          fail($sformatf("%s came back with status %0d, expected %0d", describe(id), status,
                         ring_requests[id].expected_status));
        end
        else if (status == DONE && !header[12]
                 && (run.words[47:16] & ring_requests[id].value_mask) !== ring_requests[id].expected_value) begin
          fail($sformatf("%s read 0x%08h, expected 0x%08h under mask 0x%08h", describe(id), run.words[47:16],
                         ring_requests[id].expected_value, ring_requests[id].value_mask));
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
        if (ring_requests[i].outcome != EXPECT_LOST) begin
          fail($sformatf("%s was cleared by a ring reset", describe(i)));
        end
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_in_was_valid = ring_in_valid;

    if (!ring_rst_n) begin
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
      if (!ring_hold && ring_rst_n && ring_high >= 3 && !ring_in_valid && !ring_in_was_valid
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
  // Each reset is held for its minimum length in both clocks.
  task automatic wait_reset_length(input longint clk_from, input longint ring_from, input bit on_ring);
    while (ring_edge - ring_from < RESET_RING_EDGES || clk_edge - clk_from < RESET_CLK_EDGES) begin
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
    wait_reset_length(clk_from, ring_from, 1'b1);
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
    wait_reset_length(clk_from, ring_from, 1'b0);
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
      if (got_trials !== 32'(settings[SET_STEPS][15:0]) * 32'(settings[SET_LEVELS][15:0])) begin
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
  task automatic test_reset_core();
    longint short_port;
    longint short_cycles;
    longint accept_port;
    longint accept_cycles;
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
    run_case("short after a reset in mid-load");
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
    run_case("all_accept with one level after a reset in mid-trial");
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
    run_case("short after a reset in mid-sweep");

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
    run_case("short after a reset in mid-build");
    register_expect(1, REG_SCRATCH, 32'd0, ALL);
    ring_finish();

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
    run_case("short after a reset in mid-unload");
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
    wait_reset_length(clk_from, ring_from, 1'b1);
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
    wait_reset_length(clk_from, ring_from, 1'b1);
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
  task automatic test_reset_both();
    longint short_port;
    longint short_cycles;
    longint anneal_edge;
    longint clk_from;
    longint ring_from;
    int id;

    read_case("short", 1'b1);
    run_case("short");
    short_port = port_cycles;
    short_cycles = longint'(got_cycles);

    // BOTH IN MID-ANNEAL WITH A WRITE IN FLIGHT
    // The write is sent so that the resets reach it at station 2 about halfway through the anneal.
    register_write(2, REG_SCRATCH, 32'h2222_2222, DONE);
    ring_finish();
    start_case("short");
    anneal_edge = start_edge + short_port - short_cycles;
    wait_clk_edge(anneal_edge + short_cycles / 2 - 10 * (3 * STATION_DELAY + 3) - 10);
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
    $display("both resets asserted %0d cycles after the estimated start of the anneal", clk_edge - anneal_edge);
    wait_reset_length(clk_from, ring_from, 1'b1);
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
  endtask

  // TEST: RING
  logic [7:0] unknown_top [5] = '{8'h0F, 8'h10, 8'h40, 8'h83, 8'hFF};
  logic [7:0] unknown_part [4] = '{8'h04, 8'h20, 8'h81, 8'hFF};
  logic [31:0] top_reset [15] = '{TOP_ID, 32'd0, 32'd0, 32'h0000_1000, 32'h0000_F000, 32'd32, 32'd8, 32'd1, 32'd2,
                                 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
  int ring_order [5] = '{0, 1, 4, 2, 3};

  function automatic logic [31:0] scratch_pattern(input int round, input int partition);
    return (round == 0) ? 32'h5A5A_A5A5 ^ (32'h0101_0101 << partition) : 32'hA5A5_5A5A ^ (32'h8000_0001 << partition);
  endfunction

  task automatic test_ring();
    int lanes;
    int first;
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
      ring_post_run({32'd0, 16'h7777, 16'hFFFF, 16'h0000, header}, 4, EXPECT_UNCHANGED, REQUEST, 32'd0, 32'd0);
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
  endtask

  // MAIN
  string test_name;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge clk);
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
