// Core resets that meet register reads and both streams, checked at the tile's ports.
module reset_ports_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // RING
  localparam logic [1:0] REQUEST = 2'd0;
  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] NOT_TAKEN = 2'd2;
  localparam logic [1:0] REFUSED = 2'd3;
  localparam int TOP = 4;
  localparam longint RING_PERIOD = 10_000;
  localparam longint RING_PHASE = 5_000;            // first rising ring_clk edge
  localparam longint STATION_DELAY = 12;
  localparam longint RING_LATENCY = 60;
  localparam longint ACCESS_START = 4;              // ring edges from a header's arrival at a station to its access
  localparam longint HEADER_EXIT = 11;              // ring edges from a header's arrival until it leaves the station
  localparam longint PACKET_SPACING = 4;            // three words and an idle cycle
  localparam longint SAME_STATION_SPACING = 8;
  localparam longint RELEASE_RING_EDGES = 3;        // a station serves again within this many ring edges of its core's release

  // clk rises this long after a ring edge and then at its own period. No period that the bench uses puts a clk
  // edge on a ring edge, where the count of clk edges before an access would depend on the simulator's order.
  localparam longint CLK_SKEW = 500;

  // REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STEPS = 8'h05;
  localparam logic [7:0] REG_LEVELS = 8'h06;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] ID_BASE = 32'h5150_0800;

  // RESETS
  localparam longint RESET_CLK_CYCLES = 16;
  localparam longint RESET_RING_CYCLES = 5;
  localparam int READY_EDGE = 4;                    // load_ready is high from this rising clk edge after rst_n rises
  localparam int RELEASE_WATCH = 12;                // edges after release over which the release rule is checked

  // STREAMS
  localparam int LOAD_BEATS = 1032;
  localparam int PERMUTATION_BEAT = 1024;
  localparam int UNLOAD_BEATS = 19;
  localparam int RUN_STEPS = 1;
  localparam int RUN_LEVELS = 1;
  localparam int FACILITIES = 64;
  localparam longint WATCHDOG = 5_000_000_000;       // ten times the full stream sweep

  // PORTS
  logic clk;
  logic rst_n = 1'b0;
  logic load_valid = 1'b0;
  logic [63:0] load_data = '0;
  logic load_ready;
  logic unload_valid;
  logic [63:0] unload_data;
  logic unload_ready = 1'b1;
  logic ring_clk;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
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

  // ERRORS
  // Each section of a test prints its first errors of each kind and counts the others.
  localparam int SHOWN_ERRORS = 8;
  localparam int GENERAL = 0;
  localparam int REPLY = 1;
  localparam int RESET_PORTS = 2;
  localparam int RELEASE_PORTS = 3;

  int errors = 0;
  int section_errors = 0;
  int shown [4] = '{0, 0, 0, 0};

  function automatic void fail_as(input int kind, input string message);
    errors++;
    section_errors++;
    shown[kind]++;
    if (shown[kind] <= SHOWN_ERRORS) begin
      $display("ERROR at %0d ps: %s", $time, message);
    end
  endfunction

  function automatic void fail(input string message);
    fail_as(GENERAL, message);
  endfunction

  function automatic void new_section();
    section_errors = 0;
    shown = '{0, 0, 0, 0};
  endfunction

  // TIMES
  function automatic longint ring_time(input longint index);
    return RING_PHASE + index * RING_PERIOD;
  endfunction

  function automatic longint ring_index_after(input longint moment);
    if (moment < RING_PHASE) begin
      return 0;
    end
    return (moment - RING_PHASE) / RING_PERIOD + 1;
  endfunction

  task automatic wait_until(input longint moment);
    if (moment > $time) begin
      #(moment - $time);
    end
  endtask

  // CLOCKS
  // A new clk period starts just after the next ring edge. Edge numbers count every rising clk edge from the start.
  longint clk_period = 800;
  longint clk_request = 800;
  longint clk_base = 0;                               // time of edge clk_base_edge
  longint clk_base_edge = 1;
  longint clk_edge = 0;

  function automatic longint edge_time(input longint number);
    return clk_base + (number - clk_base_edge) * clk_period;
  endfunction

  function automatic longint clk_rise_after(input longint moment);
    if (moment < clk_base) begin
      return clk_base;
    end
    return clk_base + ((moment - clk_base) / clk_period + 1) * clk_period;
  endfunction

  function automatic longint clk_rise_at_or_before(input longint moment);
    return clk_base + ((moment - clk_base) / clk_period) * clk_period;
  endfunction

  function automatic longint common_divisor(input longint first, input longint second);
    while (second != 0) begin
      longint remainder;

      remainder = first % second;
      first = second;
      second = remainder;
    end
    return first;
  endfunction

  task automatic set_clk_period(input longint period);
    if (period <= 0 || (RING_PERIOD - CLK_SKEW) % common_divisor(period, RING_PERIOD) == 0) begin
      fail($sformatf("a clk period of %0d ps would put clk edges on ring edges", period));
      period = 2500;
    end
    clk_request = period;
    wait (clk_request == 0);
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      if (clk_request != 0) begin
        clk_period = clk_request;
        clk_base = ring_time(ring_index_after($time)) + CLK_SKEW;
        clk_base_edge = clk_edge + 1;
        clk_request = 0;
      end
      wait_until(edge_time(clk_edge + 1));
      clk_edge++;
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  function automatic longint reset_length();
    longint clk_length;

    clk_length = RESET_CLK_CYCLES * clk_period;
    return clk_length > RESET_RING_CYCLES * RING_PERIOD ? clk_length : RESET_RING_CYCLES * RING_PERIOD;
  endfunction

  // CORE RESET OF THE TOP
  // The top takes rst_n through two flip-flops on clk, and its logic takes the reset at every edge before which the
  // second one holds rst_n low. The bench keeps the same two stages, so that it also runs on a tile without its RTL
  // hierarchy, as sign-off's mutant runs simulate it.
  logic [1:0] reset_stages;
  logic modeled_reset;
  logic top_reset;

  always @(posedge clk) begin
    reset_stages <= {reset_stages[0], rst_n};
  end

  assign modeled_reset = !reset_stages[1];

`ifdef TOP_RESET_PROBE
  // White-box reference: the top's synchronized core reset, the only signal inside the tile that this bench reads.
  assign top_reset = dut.u_top.reset;
`else
  assign top_reset = modeled_reset;
`endif

  // STREAMS
  bit load_offer = 1'b0;
  bit load_gaps = 1'b0;
  bit load_restart = 1'b0;
  int load_index = 0;
  bit load_moved = 1'b0;                              // at the last edge
  bit unload_toggle = 1'b0;

  // STREAM MONITOR
  // Ports are sampled as they stand just before each rising edge. Inputs change at falling edges. load_ready and
  // unload_valid must be low at every edge at which the top takes its reset, so that no beat moves there.
  bit judging = 1'b0;
  int reset_edges = 0;                                // consecutive edges at which the top takes its reset
  int release_edges = 0;                              // edges since rst_n rose, while the release rule is watched
  logic rst_n_sampled = 1'b0;
  int load_moves = 0;
  longint first_load_edge = 0;
  bit watch_start = 1'b0;
  logic load_ready_last = 1'b0;
  longint start_edge = 0;
  int unload_moves = 0;
  longint first_unload_edge = 0;
  longint last_unload_edge = 0;
  logic [63:0] unload_beats [UNLOAD_BEATS];
  int load_takes = 0;                                 // resets taken with a load beat offered
  int unload_takes = 0;                               // resets taken between the first and the last result beat

  always @(posedge clk) begin
    if (unload_valid === 1'b1 && first_unload_edge == 0) begin
      first_unload_edge = clk_edge;
    end
    if (judging) begin
`ifdef TOP_RESET_PROBE
      if (clk_edge > 2 && top_reset !== modeled_reset) begin
        fail($sformatf("edge %0d: the top's core reset is %b, two stages on rst_n give %b", clk_edge, top_reset,
                       modeled_reset));
      end
`endif

      // Beats at the edges of the reset
      if (top_reset === 1'b1) begin
        reset_edges++;
        if (reset_edges == 1 && load_valid) begin
          load_takes++;
        end
        if (reset_edges == 1 && first_unload_edge != 0 && unload_moves < UNLOAD_BEATS) begin
          unload_takes++;
        end
        if (load_valid && load_ready !== 1'b0) begin
          fail_as(RESET_PORTS, $sformatf("edge %0d: load beat %0d offered and load_ready %b at an edge at which the top takes its reset",
                                         clk_edge, load_index, load_ready));
        end
        else if (load_ready !== 1'b0) begin
          fail_as(RESET_PORTS, $sformatf("edge %0d: load_ready %b at an edge at which the top takes its reset", clk_edge,
                                         load_ready));
        end
        if (unload_ready && unload_valid !== 1'b0) begin
          fail_as(RESET_PORTS, $sformatf("edge %0d: result beat %0d with unload_valid %b and unload_ready high at an edge at which the top takes its reset",
                                         clk_edge, unload_moves, unload_valid));
        end
        else if (unload_valid !== 1'b0) begin
          fail_as(RESET_PORTS, $sformatf("edge %0d: unload_valid %b at an edge at which the top takes its reset", clk_edge,
                                         unload_valid));
        end
      end
      else begin
        reset_edges = 0;
      end

      // Release rule, until rst_n falls again
      if (!rst_n) begin
        release_edges = 0;
      end
      else if (!rst_n_sampled) begin
        release_edges = 1;
      end
      else if (release_edges != 0) begin
        release_edges = release_edges < RELEASE_WATCH ? release_edges + 1 : 0;
      end
      if (release_edges != 0) begin
        if (load_ready !== (release_edges > READY_EDGE)) begin
          fail_as(RELEASE_PORTS, $sformatf("edge %0d, edge %0d after rst_n rose: load_ready is %b before it", clk_edge,
                                           release_edges, load_ready));
        end
        if (unload_valid !== 1'b0) begin
          fail_as(RELEASE_PORTS, $sformatf("edge %0d, edge %0d after rst_n rose: unload_valid is %b", clk_edge,
                                           release_edges, unload_valid));
        end
      end
    end
    rst_n_sampled = rst_n;

    // Counts
    load_moved = load_valid && load_ready === 1'b1;
    if (load_moved) begin
      if (load_moves == 0) begin
        first_load_edge = clk_edge;
      end
      load_moves++;
    end
    if (watch_start && load_ready_last === 1'b1 && load_ready === 1'b0 && rst_n) begin
      start_edge = clk_edge - 1;
      watch_start = 1'b0;
    end
    load_ready_last = load_ready;
    if (unload_valid === 1'b1 && unload_ready) begin
      if (unload_moves < UNLOAD_BEATS) begin
        unload_beats[unload_moves] = unload_data;
      end
      unload_moves++;
      last_unload_edge = clk_edge;
    end
  end

  // LOAD SENDER
  // Offers beat load_index whenever load_offer is set, up to the last beat of a load. With load_gaps set, valid
  // stays low for one cycle after each beat that moves.
  function automatic logic [63:0] load_word(input int index);
    logic [63:0] word;

    word = '0;
    if (index >= PERMUTATION_BEAT) begin
      for (int e = 0; e < 8; e++) begin
        word[8 * e +: 8] = 8'(8 * (index - PERMUTATION_BEAT) + e);
      end
    end
    return word;
  endfunction

  always @(negedge clk) begin
    if (load_restart) begin
      load_index = 0;
      load_restart = 1'b0;
    end
    else if (load_moved) begin
      load_index++;
    end
    if (load_offer && load_index < LOAD_BEATS && !(load_gaps && load_moved)) begin
      load_valid = 1'b1;
      load_data = load_word(load_index);
    end
    else begin
      load_valid = 1'b0;
    end
  end

  // UNLOAD RECEIVER
  // With unload_toggle set, unload_ready is high at every second edge counted from the START.

  always @(negedge clk) begin
    unload_ready = !unload_toggle || start_edge == 0 || ((clk_edge + 1 - start_edge) % 2 == 0);
  end

  // RING HOST
  // Packets come back in the order in which they were sent, and each is judged against its expectation.
  typedef struct packed {
    logic [2:0] station;
    logic write;
    logic [7:0] address;
    logic [31:0] value;                               // read value that DONE must carry
    logic may_miss;                                   // NOT_TAKEN passes too
  } expectation_t;

  expectation_t expectations [$];
  string expectation_labels [$];
  int swept_done = 0;                                 // reads that NOT_TAKEN may answer
  int swept_not_taken = 0;
  int plain_done = 0;
  int swept_wrong = 0;
  int plain_wrong = 0;
  logic [47:0] forming = '0;
  int forming_length = 0;

  function automatic string status_name(input logic [1:0] status);
    case (status)
      REQUEST: return "REQUEST";
      DONE: return "DONE";
      NOT_TAKEN: return "NOT_TAKEN";
      default: return "REFUSED";
    endcase
  endfunction

  function automatic void judge(input logic [47:0] packet);
    expectation_t expected;
    string label;
    logic [15:0] header;
    logic [31:0] value;

    if (expectations.size() == 0) begin
      fail($sformatf("a packet came back that was never sent: %h", packet));
      return;
    end
    expected = expectations.pop_front();
    label = expectation_labels.pop_front();
    header = packet[15:0];
    value = packet[47:16];
    if (header[15:13] != expected.station || header[12] != expected.write || header[7:0] != expected.address) begin
      fail_as(REPLY, $sformatf("%s: header 0x%04h came back in its place", label, header));
    end
    else if (header[11:10] == DONE && (expected.write || value == expected.value)) begin
      if (expected.may_miss) begin
        swept_done++;
      end
      else begin
        plain_done++;
      end
    end
    else if (header[11:10] == NOT_TAKEN && expected.may_miss) begin
      swept_not_taken++;
    end
    else begin
      if (expected.may_miss) begin
        swept_wrong++;
      end
      else begin
        plain_wrong++;
      end
      if (expected.write) begin
        fail_as(REPLY, $sformatf("%s: came back %s", label, status_name(header[11:10])));
      end
      else if (expected.may_miss) begin
        fail_as(REPLY, $sformatf("%s: came back %s with 0x%08h, expected DONE with 0x%08h or NOT_TAKEN", label,
                                 status_name(header[11:10]), value, expected.value));
      end
      else begin
        fail_as(REPLY, $sformatf("%s: came back %s with 0x%08h, expected DONE with 0x%08h", label,
                                 status_name(header[11:10]), value, expected.value));
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      forming = '0;
      forming_length = 0;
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
      else begin
        judge(forming);
      end
      forming = '0;
      forming_length = 0;
    end
  end

  // The tile samples the header at ring edge header_edge.
  task automatic send_packet(input longint header_edge, input int station, input logic write,
                             input logic [7:0] address, input logic [31:0] data, input logic [31:0] value,
                             input logic may_miss, input string label);
    logic [15:0] words [3];
    expectation_t expected;

    words[0] = {3'(station), write, REQUEST, 2'b00, address};
    words[1] = data[15:0];
    words[2] = data[31:16];
    expected.station = 3'(station);
    expected.write = write;
    expected.address = address;
    expected.value = value;
    expected.may_miss = may_miss;
    if (ring_time(header_edge) - RING_PERIOD / 2 < $time) begin
      fail($sformatf("%s: the bench sends its header late", label));
    end
    expectations.push_back(expected);
    expectation_labels.push_back(label);
    for (int i = 0; i < 3; i++) begin
      wait_until(ring_time(header_edge + i) - RING_PERIOD / 2);
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
    end
    wait_until(ring_time(header_edge + 3) - RING_PERIOD / 2);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_drain();
    longint deadline;

    deadline = $time + (RING_LATENCY + 20) * RING_PERIOD;
    while (expectations.size() != 0 && $time < deadline) begin
      @(negedge ring_clk);
    end
    if (expectations.size() != 0) begin
      fail($sformatf("%0d packets did not come back, the first %s", expectations.size(), expectation_labels[0]));
      expectations.delete();
      expectation_labels.delete();
    end
  endtask

  // STATIONS
  // Words pass u_part0, u_part1, the top, u_part2 and u_part3.
  localparam int RING_ORDER [5] = '{0, 1, TOP, 2, 3};

  function automatic logic [31:0] station_id(input int station);
    return ID_BASE | 32'(station);
  endfunction

  function automatic string station_name(input int station);
    if (station == TOP) begin
      return "top";
    end
    return $sformatf("u_part%0d", station);
  endfunction

  // RESET PULSE
  // rst_n falls at the given time and is held for its minimum length. A load then starts again from its first beat.
  task automatic reset_pulse(input longint fall);
    longint rise;

    rise = fall + reset_length();
    if ((fall - clk_base) % clk_period == 0 || (rise - clk_base) % clk_period == 0) begin
      fail("the bench moves rst_n on a clk edge");
    end
    wait_until(fall);
    rst_n = 1'b0;
    wait_until(rise);
    rst_n = 1'b1;
    load_restart = 1'b1;
    load_moves = 0;
    first_load_edge = 0;
  endtask

  task automatic wait_release();
    while (release_edges != 0 || !rst_n_sampled) begin
      @(negedge clk);
    end
  endtask

  // ID READ MET BY A CORE RESET
  // For each clk period and station, rst_n falls in the middle of each clk cycle from the ring edge at which the
  // station starts the read until its header leaves. Every read of one sweep meets the same clk phase at that ring
  // edge. A plain read follows, which the station starts on the third ring edge after its core leaves reset, and the
  // core leaves it at the second clk edge after rst_n rises.
  task automatic id_read_reset();
    longint periods [4] = '{2500, 3000, 4000, 5000};
    longint next_header;

    next_header = 0;
    foreach (periods[p]) begin
      set_clk_period(periods[p]);
      for (int position = 0; position < 5; position++) begin
        int station;
        int falls;
        longint phase;

        station = RING_ORDER[position];
        swept_done = 0;
        swept_not_taken = 0;
        swept_wrong = 0;
        plain_done = 0;
        plain_wrong = 0;
        new_section();
        falls = 0;
        phase = -1;
        for (int cycle = 0; ; cycle++) begin
          longint header;
          longint access;
          longint leave;
          longint first_cycle;
          longint fall;
          longint rise;
          longint release_time;
          longint plain_access;
          longint plain_header;
          string label;

          // Swept read
          header = ring_index_after($time) + 2;
          if (header < next_header) begin
            header = next_header;
          end
          access = header + STATION_DELAY * position + ACCESS_START;
          while (phase >= 0 && (ring_time(access) - clk_base) % clk_period != phase) begin
            header++;
            access++;
          end
          phase = (ring_time(access) - clk_base) % clk_period;
          leave = header + STATION_DELAY * position + HEADER_EXIT;
          first_cycle = clk_rise_at_or_before(ring_time(access));
          if (first_cycle + cycle * clk_period >= ring_time(leave)) begin
            break;
          end
          fall = first_cycle + cycle * clk_period + clk_period / 2;
          rise = fall + reset_length();

          // Plain read after the release
          release_time = clk_rise_after(clk_rise_after(rise));
          plain_access = ring_index_after(release_time) + RELEASE_RING_EDGES - 1;
          if (plain_access < access + SAME_STATION_SPACING) begin
            plain_access = access + SAME_STATION_SPACING;
          end
          plain_header = plain_access - ACCESS_START - STATION_DELAY * position;
          if (plain_header < header + PACKET_SPACING) begin
            fail("the bench cannot place the plain read after the swept one");
          end

          label = $sformatf("clk %0.1f ns, %s, rst_n falling in clk cycle %0d of the read", clk_period / 1000.0,
                            station_name(station), cycle);
          fork
            begin
              send_packet(header, station, 1'b0, REG_ID, '0, station_id(station), 1'b1, {"swept ID read, ", label});
              send_packet(plain_header, station, 1'b0, REG_ID, '0, station_id(station), 1'b0,
                          {"plain ID read after the reset, ", label});
            end
            reset_pulse(fall);
          join
          falls++;
          next_header = plain_header + SAME_STATION_SPACING;
        end
        ring_drain();
        $display("id_read_reset: clk %0.1f ns, %s: %0d falls, swept reads %0d DONE, %0d NOT_TAKEN and %0d wrong, plain reads %0d DONE and %0d wrong, %0d errors",
                 clk_period / 1000.0, station_name(station), falls, swept_done, swept_not_taken, swept_wrong,
                 plain_done, plain_wrong, section_errors);
      end
    end
  endtask

  // STREAMS MET BY A CORE RESET
  // rst_n falls in each clk cycle of a window that opens at the first load beat after a release, at several points
  // of the cycle, and in each cycle from just before the first result beat of a short run to just after the last.
  // The stream monitor judges every edge. clk runs at +period_ns.
  function automatic real fall_fraction(input int offset, input int offsets);
    return (real'(offset) + 0.25) / real'(offsets);
  endfunction

  task automatic load_stream_reset(input bit gaps, input int window, input int offsets);
    int falls;
    string mode;

    mode = "held";
    if (gaps) begin
      mode = "toggling";
    end
    falls = 0;
    load_takes = 0;
    new_section();
    load_gaps = gaps;
    load_moves = 0;
    load_offer = 1'b1;
    for (int beat = 0; beat < window; beat++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        wait (load_moves != 0);
        reset_pulse(edge_time(first_load_edge + beat) + longint'(fall_fraction(offset, offsets) * clk_period));
        falls++;
      end
    end
    load_offer = 1'b0;
    wait_release();
    if (load_takes == 0) begin
      fail("no reset was taken with a load beat offered");
    end
    $display("stream_reset: load, load_valid %s, clk %0.2f ns: %0d falls over %0d cycles, %0d taken with a beat offered, %0d errors",
             mode, clk_period / 1000.0, falls, window, load_takes, section_errors);
  endtask

  // Loads the problem, sets a short run and starts it once the load is complete.
  task automatic run_problem(input string label);
    longint header;

    @(negedge clk);
    load_gaps = 1'b0;
    load_restart = 1'b1;
    load_offer = 1'b1;
    load_moves = 0;
    unload_moves = 0;
    first_unload_edge = 0;
    last_unload_edge = 0;
    start_edge = 0;
    header = ring_index_after($time) + 2;
    send_packet(header, TOP, 1'b1, REG_STEPS, RUN_STEPS, '0, 1'b0, {"write of STEPS, ", label});
    send_packet(header + 2 * SAME_STATION_SPACING, TOP, 1'b1, REG_LEVELS, RUN_LEVELS, '0, 1'b0,
                {"write of LEVELS, ", label});
    wait (load_moves == LOAD_BEATS);
    load_offer = 1'b0;
    watch_start = 1'b1;
    header = ring_index_after($time) + 2;
    send_packet(header, TOP, 1'b1, REG_CTRL, CTRL_START, '0, 1'b0, {"START, ", label});
    while (watch_start && $time < ring_time(header + 2 * RING_LATENCY)) begin
      @(negedge clk);
    end
    if (watch_start) begin
      fail({label, ": START was not taken"});
      watch_start = 1'b0;
    end
  endtask

  function automatic void check_permutation(input int first, input string label);
    logic [FACILITIES-1:0] seen;

    seen = '0;
    for (int beat = first; beat < first + 8; beat++) begin
      for (int e = 0; e < 8; e++) begin
        logic [7:0] location;

        location = unload_beats[beat][8 * e +: 8];
        if (location >= FACILITIES || seen[location[5:0]]) begin
          fail($sformatf("%s: result beat %0d is no part of a permutation: 0x%016h", label, beat, unload_beats[beat]));
          return;
        end
        seen[location[5:0]] = 1'b1;
      end
    end
  endfunction

  task automatic unload_stream_reset(input bit toggle, input int stride);
    longint lead;
    longint span;
    int falls;
    string label;

    new_section();
    unload_toggle = toggle;
    label = "unload_ready held";
    if (toggle) begin
      label = "unload_ready toggling";
    end

    // Reference run without a reset
    run_problem({"reference run, ", label});
    while (unload_moves < UNLOAD_BEATS && $time < edge_time(start_edge) + 40_000 * clk_period) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (start_edge == 0 || unload_moves != UNLOAD_BEATS) begin
      fail($sformatf("reference run, %s: %0d result beats moved", label, unload_moves));
      return;
    end
    if (unload_beats[0] != '0 || unload_beats[1][31:0] != RUN_STEPS * RUN_LEVELS
        || unload_beats[1][63:32] > RUN_STEPS * RUN_LEVELS || unload_beats[2][63:32] != '0) begin
      fail($sformatf("reference run, %s: result beats 0 to 2 are 0x%016h 0x%016h 0x%016h", label, unload_beats[0],
                     unload_beats[1], unload_beats[2]));
    end
    check_permutation(3, {"reference run, ", label});
    check_permutation(11, {"reference run, ", label});
    lead = first_unload_edge - start_edge;
    span = last_unload_edge - first_unload_edge;

    // rst_n falls three edges ahead of the edge at which the top takes it
    falls = 0;
    unload_takes = 0;
    for (longint shift = -1; shift <= span + 1; shift += stride) begin
      longint take;

      run_problem($sformatf("%s, reset taken %0d edges after the first result beat", label, shift));
      take = start_edge + lead + shift;
      reset_pulse(edge_time(take - 3) + longint'(fall_fraction(0, 1) * clk_period));
      if (shift > 0 && first_unload_edge != start_edge + lead) begin
        fail($sformatf("%s: the first result beat came %0d edges after START, %0d in the reference run", label,
                       first_unload_edge - start_edge, lead));
      end
      wait_release();
      falls++;
    end
    if (unload_takes == 0) begin
      fail($sformatf("%s: no reset was taken in the unload", label));
    end
    $display("stream_reset: unload, %s, clk %0.2f ns: first result beat %0d edges after START, %0d falls over %0d edges, %0d taken in the unload, %0d errors",
             label, clk_period / 1000.0, lead, falls, span + 3, unload_takes, section_errors);
  endtask

  task automatic stream_reset();
    real period_ns;
    int load_window;
    int load_offsets;
    int unload_stride;

    period_ns = 0.8;
    void'($value$plusargs("period_ns=%f", period_ns));
    load_window = 12;
    void'($value$plusargs("load_window=%d", load_window));
    load_offsets = 4;
    void'($value$plusargs("load_offsets=%d", load_offsets));
    unload_stride = 1;
    void'($value$plusargs("unload_stride=%d", unload_stride));
    set_clk_period(longint'(period_ns * 1000.0));
    reset_pulse(clk_rise_after($time) + clk_period / 4);
    wait_release();

    load_stream_reset(1'b0, load_window, load_offsets);
    load_stream_reset(1'b1, load_window, load_offsets);
    unload_stream_reset(1'b0, unload_stride);
    unload_stream_reset(1'b1, unload_stride);
    ring_drain();
  endtask

  // MAIN
  initial begin
    string test;

    fork
      begin
        #(WATCHDOG);
        fail("watchdog: the test did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

`ifdef TOP_RESET_PROBE
    $display("top's core reset: read inside the tile and checked against two stages on rst_n");
`else
    $display("top's core reset: two stages on rst_n");
`endif

    // Both resets from the start
    // Ports are judged once the reset has reached every register.
    set_clk_period(2500);
    repeat (4) @(negedge clk);
    judging = 1'b1;
    wait_until(ring_time(RESET_RING_CYCLES + 2) - RING_PERIOD / 2);
    ring_rst_n = 1'b1;
    wait_until(clk_rise_after($time) + clk_period / 2);
    rst_n = 1'b1;
    wait_release();
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);

    test = "";
    void'($value$plusargs("test=%s", test));
    if (test == "id_read_reset") begin
      id_read_reset();
    end
    else if (test == "stream_reset") begin
      stream_reset();
    end
    else begin
      fail($sformatf("unknown test '%s'", test));
    end

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
