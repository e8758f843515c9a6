// Unit test of the ring station against a model of its delay line and a register bank.

module ring_station_tb;

  localparam int LATENCY = 12;
  localparam logic [2:0] STATION = 3'd2;
  localparam int MAX_PACKETS = 16384;
  localparam int MAX_CLAIMS = 16384;

  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_NOT_TAKEN = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  localparam int EXPECT_FREE = 0;       // the model alone decides
  localparam int EXPECT_SERVED = 1;
  localparam int EXPECT_NOT_TAKEN = 2;
  localparam int EXPECT_FORWARDED = 3;

  localparam int ROLE_PLAIN = 0;
  localparam int ROLE_HEADER = 1;
  localparam int ROLE_LOW = 2;
  localparam int ROLE_HIGH = 3;

  localparam int POSITION_IDLE = 100;   // first idle word after a packet

  int packet_lengths [5] = '{1, 2, 4, 5, 7};

  // CLOCKS AND RESET PINS

  // The ring period is a little off 10 ns, so that its phase against clk drifts.
  realtime clk_half = 0.5;
  realtime clk_slip = 0.0;
  realtime ring_half = 5.003;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic ring_reset_n = 1'b0;
  logic core_reset;
  logic ring_reset;

  // A slip lengthens one high phase of clk, which sets its phase against ring_clk.
  always begin
    #(clk_half);
    clk = 1'b1;
    #(clk_half + clk_slip);
    clk_slip = 0.0;
    clk = 1'b0;
  end

  always #(ring_half) ring_clk = ~ring_clk;

  // From about 6 ns clk an access can outlast its header, which then leaves not taken,
  // because the acknowledge must toggle within three ring cycles of the start.
  function automatic bit late_possible();
    return 5.0 * 2.0 * clk_half > 3.0 * 2.0 * ring_half;
  endfunction

  qap_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(1'b0),
    .reset(core_reset)
  );

  qap_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_reset_n),
    .test_mode(1'b0),
    .reset(ring_reset)
  );

  // STATION

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        reg_request;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_refused;

  qap_ring_station #(
    .LATENCY(LATENCY)
  ) u_station (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .station_id(STATION),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .core_reset(core_reset),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_refused(reg_refused)
  );

  // ERROR COUNT

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%t ERROR %s", $realtime, message);
    end
  endfunction

  // REGISTER BANK

  // Addresses 00-7f are read/write, 80-9f read-only and a0-ff unknown.
  logic [31:0] bank [128];

  // Start values are not zero, so that a reply cleared by a reset differs from every word.
  initial begin
    for (int i = 0; i < 128; i++) begin
      bank[i] = 32'hb0a0_0000 | 32'(i);
    end
  end

  always_comb begin
    if (reg_address < 8'h80) begin
      reg_read_data = bank[reg_address[6:0]];
      reg_refused = 1'b0;
    end
    else if (reg_address < 8'ha0) begin
      reg_read_data = {16'h5eed, 8'h00, reg_address};
      reg_refused = reg_write;
    end
    else begin
      reg_read_data = 32'hdead_0000 | 32'(reg_address);
      reg_refused = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reg_request === 1'b1 && reg_write === 1'b1 && reg_refused === 1'b0) begin
      bank[reg_address[6:0]] <= reg_write_data;
    end
  end

  // PACKETS AND CLAIMS

  // A packet is a run of words sent by the test. A claim is a framed header for this
  // station in status REQUEST, as the model of the delay line finds it.
  int          packet_count = 0;
  int          packet_expectation [MAX_PACKETS];
  int          packet_claim [MAX_PACKETS];
  bit          packet_needs_access [MAX_PACKETS];
  bit          packet_idle_driven [MAX_PACKETS];

  int          claim_count = 0;
  int          claim_packet [MAX_CLAIMS];
  logic [15:0] claim_header [MAX_CLAIMS];
  logic [31:0] claim_write_data [MAX_CLAIMS];
  int          claim_started [MAX_CLAIMS];      // 0 no, 1 yes, 2 unknown
  bit          claim_cancelled [MAX_CLAIMS];
  int          claim_start_edge [MAX_CLAIMS];
  realtime     claim_start_time [MAX_CLAIMS];
  int          claim_accesses [MAX_CLAIMS];
  realtime     claim_access_time [MAX_CLAIMS];
  logic [31:0] claim_read_data [MAX_CLAIMS];
  logic        claim_refused [MAX_CLAIMS];
  int          claim_status [MAX_CLAIMS];       // -1 until the header leaves
  bit          claim_lost [MAX_CLAIMS];

  // Outcome counts, each of which must be reached
  int covered_done_read = 0;
  int covered_done_write = 0;
  int covered_refused_read = 0;
  int covered_refused_write = 0;
  int covered_busy = 0;
  int covered_not_taken_reset = 0;
  int covered_late_write = 0;
  int covered_other_station = 0;
  int covered_not_request = 0;
  int covered_malformed = 0;
  int covered_no_idle_before = 0;
  int covered_first_after_release = 0;
  int covered_release_in_packet = 0;
  int covered_served_first_edge = 0;
  int covered_served_core_release = 0;
  int covered_ring_reset_phase [4];
  int covered_core_reset_phase [4];
  int covered_both_resets = 0;

  // Outcomes of the swept resets
  int covered_write_in_ring_reset = 0;
  int covered_answer_after_core_reset = 0;
  int sweep_accessed = 0;
  int sweep_not_accessed = 0;
  int sweep_answered = 0;
  int sweep_not_taken = 0;
  int sweep_lost = 0;
  int ring_reset_edges = 0;
  int ring_reset_edges_at_issue = 0;
  realtime core_reset_rise_time = -1.0;

  // DRIVER

  typedef struct {
    bit          valid;
    logic [15:0] data;
    int          packet;
    int          position;
  } word_t;

  word_t tx_queue [$];
  word_t tx_word;
  bit    hold_for_release = 1'b0;
  bit    hold_seen_reset = 1'b0;
  event  word_driven;
  int    driven_packet = -1;
  int    driven_position = -1;

  function automatic int new_packet(int expectation);
    int packet;
    packet = packet_count;
    packet_count++;
    packet_expectation[packet] = expectation;
    packet_claim[packet] = -1;
    packet_needs_access[packet] = 1'b0;
    packet_idle_driven[packet] = 1'b0;
    return packet;
  endfunction

  function automatic void queue_word(logic [15:0] data, int packet, int position);
    word_t word;
    word.valid = 1'b1;
    word.data = data;
    word.packet = packet;
    word.position = position;
    tx_queue.push_back(word);
  endfunction

  function automatic void queue_idle(int count, int packet);
    word_t word;
    for (int i = 0; i < count; i++) begin
      word.valid = 1'b0;
      word.data = 16'($urandom);
      word.packet = (i == 0) ? packet : -1;
      word.position = POSITION_IDLE;
      tx_queue.push_back(word);
    end
  endfunction

  function automatic logic [15:0] header_word(logic [2:0] station, bit write, logic [1:0] status,
                                              logic [7:0] address);
    return {station, write, status, 2'b00, address};
  endfunction

  // A run of length words; words past the third are filler.
  function automatic int queue_packet(logic [2:0] station, bit write, logic [1:0] status,
                                      logic [7:0] address, logic [31:0] data, int length,
                                      int gap, int expectation);
    int packet;
    packet = new_packet(expectation);
    queue_word(header_word(station, write, status, address), packet, 0);
    if (length > 1) begin
      queue_word(data[15:0], packet, 1);
    end
    if (length > 2) begin
      queue_word(data[31:16], packet, 2);
    end
    for (int i = 3; i < length; i++) begin
      queue_word(16'($urandom), packet, i);
    end
    queue_idle(gap, packet);
    return packet;
  endfunction

  always @(negedge ring_clk) begin
    if (hold_for_release) begin
      if (ring_reset === 1'b1) begin
        hold_seen_reset = 1'b1;
      end
      else if (hold_seen_reset) begin
        hold_for_release = 1'b0;
      end
    end
    if (!hold_for_release && tx_queue.size() > 0) begin
      tx_word = tx_queue.pop_front();
    end
    else begin
      tx_word.valid = 1'b0;
      tx_word.data = 16'($urandom);
      tx_word.packet = -1;
      tx_word.position = POSITION_IDLE;
    end
    ring_in_valid = tx_word.valid;
    ring_in_data = tx_word.data;
    if (tx_word.packet >= 0) begin
      if (tx_word.position == POSITION_IDLE) begin
        packet_idle_driven[tx_word.packet] = 1'b1;
      end
      driven_packet = tx_word.packet;
      driven_position = tx_word.position;
      ->word_driven;
    end
  end

  // MODEL OF THE DELAY LINE

  bit          model_on = 1'b0;
  bit          slow_mode = 1'b0;
  int          ring_edge = 0;
  int          last_start_edge = -1000;
  logic        model_core_stage1;
  logic        model_core_stage2;
  bit          model_valid [LATENCY];
  logic [15:0] model_data [LATENCY];
  bit          model_sampled [LATENCY];
  int          model_packet [LATENCY];
  int          model_position [LATENCY];
  int          model_claim [LATENCY];
  int          model_role [LATENCY];
  int          first_edge_after_release = -1;
  int          core_release_edge = -1;
  bit          core_reset_before = 1'b0;

  // Same sampling of the core reset as the station's own two stages
  always @(posedge ring_clk) begin
    model_core_stage1 <= core_reset;
    model_core_stage2 <= model_core_stage1;
  end

  function automatic void model_clear();
    for (int i = 0; i < LATENCY; i++) begin
      if (model_claim[i] >= 0 && model_role[i] == ROLE_HEADER) begin
        claim_lost[model_claim[i]] = 1'b1;
      end
      model_valid[i] = 1'b0;
      model_data[i] = 16'h0;
      model_sampled[i] = 1'b0;
      model_packet[i] = -1;
      model_position[i] = -1;
      model_claim[i] = -1;
      model_role[i] = ROLE_PLAIN;
    end
  endfunction

  function automatic void model_decide(bit side_reset);
    int claim;
    bit framed;
    framed = !model_valid[4] && model_valid[3] && model_valid[2] && model_valid[1] && !model_valid[0];
    framed = framed && model_sampled[4];
    if (!framed || model_data[3][15:13] != STATION || model_data[3][11:10] != STATUS_REQUEST) begin
      return;
    end
    claim = claim_count;
    claim_count++;
    claim_packet[claim] = model_packet[3];
    claim_header[claim] = model_data[3];
    claim_write_data[claim] = {model_data[1], model_data[2]};
    claim_cancelled[claim] = 1'b0;
    claim_start_edge[claim] = ring_edge;
    claim_start_time[claim] = $realtime;
    claim_accesses[claim] = 0;
    claim_access_time[claim] = -1.0;
    claim_read_data[claim] = 'x;
    claim_refused[claim] = 1'bx;
    claim_status[claim] = -1;
    claim_lost[claim] = 1'b0;
    if (model_packet[3] >= 0 && model_position[3] == 0) begin
      packet_claim[model_packet[3]] = claim;
    end
    if (side_reset) begin
      claim_started[claim] = 0;
      covered_not_taken_reset++;
    end
    else if (slow_mode) begin
      claim_started[claim] = 2;
    end
    else if (ring_edge <= last_start_edge + LATENCY - 5) begin
      claim_started[claim] = 0;
      covered_busy++;
    end
    else begin
      claim_started[claim] = 1;
      last_start_edge = ring_edge;
    end
    if (first_edge_after_release >= 0 && ring_edge - first_edge_after_release == 5 && claim_started[claim] == 1) begin
      covered_served_first_edge++;
    end
    if (ring_edge == core_release_edge && claim_started[claim] == 1) begin
      covered_served_core_release++;
    end
    model_role[3] = ROLE_HEADER;
    model_claim[3] = claim;
    model_role[2] = ROLE_LOW;
    model_claim[2] = claim;
    model_role[1] = ROLE_HIGH;
    model_claim[1] = claim;
  endfunction

  // A reset of the ring half before the header's exit edge leaves it not taken.
  function automatic void model_cancel();
    for (int claim = claim_count - 1; claim >= 0 && claim >= claim_count - 4; claim--) begin
      if (claim_started[claim] == 1 && ring_edge > claim_start_edge[claim]
          && ring_edge <= claim_start_edge[claim] + LATENCY - 6) begin
        claim_cancelled[claim] = 1'b1;
      end
    end
    last_start_edge = -1000;
  endfunction

  always @(posedge ring_clk) begin
    bit side_reset;
    ring_edge++;
    if (!model_on && ring_reset === 1'b1) begin
      model_on = 1'b1;
      model_clear();
    end
    if (model_on) begin
      side_reset = (ring_reset === 1'b1) || (model_core_stage2 === 1'b1);
      if (core_reset_before && model_core_stage2 !== 1'b1) begin
        core_release_edge = ring_edge;
      end
      core_reset_before = model_core_stage2 === 1'b1;
      if (ring_reset !== 1'b1) begin
        model_decide(side_reset);
      end
      if (side_reset) begin
        model_cancel();
      end
      if (ring_reset === 1'b1) begin
        model_clear();
        first_edge_after_release = -1;
      end
      else begin
        if (!model_sampled[0]) begin
          first_edge_after_release = ring_edge;
          if (tx_word.valid) begin
            covered_release_in_packet++;
          end
        end
        for (int i = LATENCY - 1; i > 0; i--) begin
          model_valid[i] = model_valid[i - 1];
          model_data[i] = model_data[i - 1];
          model_sampled[i] = model_sampled[i - 1];
          model_packet[i] = model_packet[i - 1];
          model_position[i] = model_position[i - 1];
          model_claim[i] = model_claim[i - 1];
          model_role[i] = model_role[i - 1];
        end
        model_valid[0] = tx_word.valid;
        model_data[0] = tx_word.data;
        model_sampled[0] = 1'b1;
        model_packet[0] = tx_word.packet;
        model_position[0] = tx_word.position;
        model_claim[0] = -1;
        model_role[0] = ROLE_PLAIN;
      end
    end
  end

  // OUTPUT CHECK

  function automatic void check_header(int claim, logic [15:0] data);
    int status;
    int packet;
    bit read;
    status = int'(data[11:10]);
    claim_status[claim] = status;
    read = !claim_header[claim][12];
    packet = claim_packet[claim];
    if ({data[15:12], data[9:0]} !== {claim_header[claim][15:12], claim_header[claim][9:0]}) begin
      fail($sformatf("claim %0d header changed beyond its status: %h", claim, data));
    end
    if (data[11:10] == STATUS_REQUEST) begin
      fail($sformatf("claim %0d header left in status REQUEST", claim));
    end
    if (data[11:10] == STATUS_DONE || data[11:10] == STATUS_REFUSED) begin
      if (claim_accesses[claim] != 1) begin
        fail($sformatf("claim %0d left %0d with %0d accesses", claim, status, claim_accesses[claim]));
      end
      else if (claim_refused[claim] !== (data[11:10] == STATUS_REFUSED)) begin
        fail($sformatf("claim %0d status %0d but the bank's refusal was %b", claim, status, claim_refused[claim]));
      end
    end
    if (claim_started[claim] == 1 && !claim_cancelled[claim] && !late_possible()) begin
      if (data[11:10] != STATUS_DONE && data[11:10] != STATUS_REFUSED) begin
        fail($sformatf("claim %0d was served but left with status %0d", claim, status));
      end
    end
    if ((data[11:10] == STATUS_DONE || data[11:10] == STATUS_REFUSED) && claim_accesses[claim] == 1
        && core_reset_rise_time > claim_access_time[claim]) begin
      covered_answer_after_core_reset++;
    end
    if ((claim_started[claim] == 0 || claim_cancelled[claim]) && data[11:10] != STATUS_NOT_TAKEN) begin
      fail($sformatf("claim %0d could not be served but left with status %0d", claim, status));
    end
    if (packet >= 0) begin
      if (packet_expectation[packet] == EXPECT_SERVED && data[11:10] != STATUS_DONE && data[11:10] != STATUS_REFUSED) begin
        fail($sformatf("packet %0d expected served, left with status %0d", packet, status));
      end
      if (packet_expectation[packet] == EXPECT_NOT_TAKEN && data[11:10] != STATUS_NOT_TAKEN) begin
        fail($sformatf("packet %0d expected not taken, left with status %0d", packet, status));
      end
      if (packet_expectation[packet] == EXPECT_FORWARDED) begin
        fail($sformatf("packet %0d expected forwarded, was claimed", packet));
      end
    end
    if (data[11:10] == STATUS_DONE && read) begin
      covered_done_read++;
    end
    if (data[11:10] == STATUS_DONE && !read) begin
      covered_done_write++;
    end
    if (data[11:10] == STATUS_REFUSED && read) begin
      covered_refused_read++;
    end
    if (data[11:10] == STATUS_REFUSED && !read) begin
      covered_refused_write++;
    end
  endfunction

  function automatic void check_data_word(int claim, int role, logic [15:0] data);
    logic [15:0] expected;
    bit replaced;
    replaced = claim_status[claim] == int'(STATUS_DONE) || claim_status[claim] == int'(STATUS_REFUSED);
    replaced = replaced && !claim_header[claim][12];
    if (claim_status[claim] < 0) begin
      fail($sformatf("claim %0d data word left without its header", claim));
    end
    if (replaced) begin
      expected = (role == ROLE_LOW) ? claim_read_data[claim][15:0] : claim_read_data[claim][31:16];
    end
    else begin
      expected = (role == ROLE_LOW) ? claim_write_data[claim][15:0] : claim_write_data[claim][31:16];
    end
    if (data !== expected) begin
      fail($sformatf("claim %0d data word %0d is %h, expected %h", claim, role, data, expected));
    end
  endfunction

  always @(negedge ring_clk) begin
    int last;
    last = LATENCY - 1;
    if (model_on && ring_edge > 0) begin
      if (ring_out_valid !== model_valid[last]) begin
        fail($sformatf("ring_out_valid %b, model %b", ring_out_valid, model_valid[last]));
      end
      else if (model_valid[last]) begin
        if (model_role[last] == ROLE_HEADER) begin
          check_header(model_claim[last], ring_out_data);
        end
        else if (model_role[last] == ROLE_LOW || model_role[last] == ROLE_HIGH) begin
          check_data_word(model_claim[last], model_role[last], ring_out_data);
        end
        else if (ring_out_data !== model_data[last]) begin
          fail($sformatf("forwarded word %h, expected %h", ring_out_data, model_data[last]));
        end
      end
    end
  end

  // ACCESS CHECK

  // An access belongs to the latest claim that the station started, since the station
  // starts no access while one is in flight. It is made once, at most five clk cycles
  // after the start: three to cross, one to issue and the edge that serves it.
  bit      core_checking = 1'b0;
  logic    request_before = 1'b0;
  logic    core_reset_previous = 1'b0;

  function automatic realtime access_window();
    return 5.0 * 2.0 * clk_half + 0.01;
  endfunction

  function automatic void check_access();
    int owner;
    owner = -1;
    for (int claim = claim_count - 1; claim >= 0 && owner < 0; claim--) begin
      if (claim_started[claim] != 0) begin
        owner = claim;
      end
    end
    if (owner < 0) begin
      fail($sformatf("access to %h (write %b) belongs to no started claim", reg_address, reg_write));
      return;
    end
    if (claim_accesses[owner] != 0) begin
      fail($sformatf("access to %h (write %b) repeats claim %0d", reg_address, reg_write, owner));
    end
    else if ($realtime - claim_start_time[owner] > access_window()) begin
      fail($sformatf("access to %h (write %b) came %0.3f ns after claim %0d started", reg_address,
                     reg_write, $realtime - claim_start_time[owner], owner));
    end
    if (reg_write !== claim_header[owner][12] || reg_address !== claim_header[owner][7:0]) begin
      fail($sformatf("access to %h (write %b) does not match claim %0d, %h (write %b)", reg_address,
                     reg_write, owner, claim_header[owner][7:0], claim_header[owner][12]));
    end
    else if (reg_write === 1'b1 && reg_write_data !== claim_write_data[owner]) begin
      fail($sformatf("write data %h does not match claim %0d, %h", reg_write_data, owner,
                     claim_write_data[owner]));
    end
    if (reg_write === 1'b1 && ring_reset_edges_at_issue > 0) begin
      covered_write_in_ring_reset++;
    end
    claim_accesses[owner]++;
    claim_access_time[owner] = $realtime;
    claim_read_data[owner] = reg_read_data;
    claim_refused[owner] = reg_refused;
  endfunction

  always @(posedge clk) begin
    if (core_checking) begin
      if ($isunknown(reg_request)) begin
        fail("reg_request unknown after reset");
      end
      if (reg_request === 1'b1 && request_before === 1'b1) begin
        fail("reg_request high for two cycles");
      end
      if (reg_request === 1'b1) begin
        check_access();
      end
      request_before = reg_request;
    end

    // The station takes the fields of an access one cycle before the bank serves it.
    ring_reset_edges_at_issue = ring_reset_edges;

    // From a random start the reset synchronizer settles once it reads high twice.
    if (core_reset === 1'b1 && core_reset_previous === 1'b1) begin
      core_checking = 1'b1;
    end
    core_reset_previous = core_reset;
  end

  // Ring edges that the station has taken in reset, as seen at its port
  always @(posedge ring_clk) begin
    ring_reset_edges = (ring_reset === 1'b1) ? ring_reset_edges + 1 : 0;
  end

  always @(posedge core_reset) begin
    core_reset_rise_time = $realtime;
  end

  // RESET PHASES

  // Phase of the handshake seen when a reset reaches the station: 0 requested and not
  // acknowledged, 1 acknowledged and not yet seen by the ring half, 2 served header
  // still in the line, 3 idle.
  function automatic int handshake_phase();
    if (u_station.request_toggle !== u_station.acknowledge_toggle) begin
      return 0;
    end
    if (u_station.request_toggle !== u_station.acknowledge_last) begin
      return 1;
    end
    if (u_station.exit_count != '0) begin
      return 2;
    end
    return 3;
  endfunction

  always @(posedge ring_reset) begin
    if (model_on) begin
      covered_ring_reset_phase[handshake_phase()]++;
    end
  end

  always @(posedge core_reset) begin
    if (model_on) begin
      covered_core_reset_phase[handshake_phase()]++;
    end
  end

  // TEST STEPS

  int ring_reset_cycles = 4;   // in ring_clk cycles, and never under 16 clk cycles
  int core_reset_cycles = 5;
  int seed = 1;
  int next_write_tag = 0;
  real clk_period = 1.0;
  string sweep = "";          // ring_write, ring_read, core_write or core_read
  int sweep_phases = 4;
  bit sweep_ring;
  bit sweep_write;

  function automatic realtime reset_length(int ring_cycles);
    realtime ring_length;
    realtime core_length;
    ring_length = ring_cycles * 2.0 * ring_half;
    core_length = 16.0 * 2.0 * clk_half;
    return ((ring_length > core_length) ? ring_length : core_length) + 0.01;
  endfunction

  task automatic pulse_ring_reset(realtime length);
    ring_reset_n = 1'b0;
    #(length);
    ring_reset_n = 1'b1;
  endtask

  task automatic pulse_core_reset(realtime length);
    core_reset_n = 1'b0;
    #(length);
    core_reset_n = 1'b1;
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic drain();
    while (tx_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    ring_cycles(LATENCY + 12);
  endtask

  function automatic logic [31:0] unique_data();
    next_write_tag++;
    return {16'(next_write_tag), 16'($urandom)};
  endfunction

  // Register at a random address of each class
  function automatic logic [7:0] random_address();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 6) begin
      return 8'($urandom_range(0, 8'h7f));
    end
    if (choice < 8) begin
      return 8'($urandom_range(8'h80, 8'h9f));
    end
    return 8'($urandom_range(8'ha0, 8'hff));
  endfunction

  function automatic int queue_access(bit write, logic [7:0] address, int gap, int expectation);
    return queue_packet(STATION, write, STATUS_REQUEST, address, unique_data(), 3, gap, expectation);
  endfunction

  // Returns at the edge that samples the word
  task automatic wait_word(int packet, int position);
    do begin
      @(word_driven);
    end while (driven_packet != packet || driven_position != position);
    @(posedge ring_clk);
  endtask

  task automatic directed_accesses();
    int packet;
    $display("%t directed accesses", $realtime);
    packet = queue_access(1'b1, 8'h12, LATENCY - 7, EXPECT_SERVED);
    packet = queue_access(1'b0, 8'h12, LATENCY - 7, EXPECT_SERVED);
    packet = queue_access(1'b0, 8'h85, LATENCY - 7, EXPECT_SERVED);
    packet = queue_access(1'b1, 8'h85, LATENCY - 7, EXPECT_SERVED);
    packet = queue_access(1'b0, 8'hc3, LATENCY - 7, EXPECT_SERVED);
    packet = queue_access(1'b1, 8'hc3, LATENCY - 7, EXPECT_SERVED);
    drain();

    // A station is busy from a start until the served header leaves, LATENCY - 5 edges later.
    packet = queue_access(1'b1, 8'h20, 1, EXPECT_SERVED);
    packet = queue_access(1'b1, 8'h21, 1, EXPECT_NOT_TAKEN);
    packet = queue_access(1'b0, 8'h20, 1, EXPECT_SERVED);
    packet = queue_access(1'b0, 8'h21, LATENCY - 8, EXPECT_NOT_TAKEN);
    packet = queue_access(1'b0, 8'h21, LATENCY - 8, EXPECT_SERVED);
    packet = queue_access(1'b0, 8'h22, 1, EXPECT_NOT_TAKEN);
    packet = queue_access(1'b0, 8'h23, 2, EXPECT_SERVED);
    drain();

    // Other stations and other states
    for (int station = 0; station < 8; station++) begin
      if (3'(station) != STATION) begin
        packet = queue_packet(3'(station), 1'b1, STATUS_REQUEST, 8'h30, unique_data(), 3, 2, EXPECT_FORWARDED);
        covered_other_station++;
      end
    end
    packet = queue_packet(STATION, 1'b1, STATUS_DONE, 8'h31, unique_data(), 3, 2, EXPECT_FORWARDED);
    packet = queue_packet(STATION, 1'b0, STATUS_NOT_TAKEN, 8'h31, unique_data(), 3, 2, EXPECT_FORWARDED);
    packet = queue_packet(STATION, 1'b1, STATUS_REFUSED, 8'h31, unique_data(), 3, 2, EXPECT_FORWARDED);
    covered_not_request += 3;
    drain();

    // Malformed runs
    foreach (packet_lengths[i]) begin
      packet = queue_packet(STATION, 1'b1, STATUS_REQUEST, 8'h32, unique_data(), packet_lengths[i], 2, EXPECT_FORWARDED);
      covered_malformed++;
    end

    // Three words with no idle before them
    packet = queue_packet(3'd5, 1'b0, STATUS_REQUEST, 8'h33, unique_data(), 2, 0, EXPECT_FORWARDED);
    packet = queue_packet(STATION, 1'b1, STATUS_REQUEST, 8'h33, unique_data(), 3, 2, EXPECT_FORWARDED);
    packet = queue_packet(3'd5, 1'b0, STATUS_REQUEST, 8'h33, unique_data(), 1, 0, EXPECT_FORWARDED);
    packet = queue_packet(STATION, 1'b1, STATUS_REQUEST, 8'h33, unique_data(), 3, 2, EXPECT_FORWARDED);
    covered_no_idle_before += 2;
    drain();
  endtask

  task automatic random_traffic(int count);
    int packet;
    int length;
    int gap;
    logic [2:0] station;
    logic [1:0] status;
    $display("%t random traffic, %0d packets", $realtime, count);
    for (int i = 0; i < count; i++) begin
      station = ($urandom_range(0, 1) == 0) ? STATION : 3'($urandom);
      status = ($urandom_range(0, 4) == 0) ? 2'($urandom) : STATUS_REQUEST;
      length = ($urandom_range(0, 5) == 0) ? $urandom_range(1, 5) : 3;
      gap = ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, 6);
      packet = queue_packet(station, 1'($urandom), status, random_address(), unique_data(), length, gap, EXPECT_FREE);
      while (tx_queue.size() > 40) begin
        @(posedge ring_clk);
      end
    end
    drain();
  endtask

  // The access outlasts the header at a 10 ns clk: it leaves not taken, the write still
  // happens, and the station stays busy until the acknowledge.
  task automatic slow_clock();
    int first;
    int second;
    int third;
    $display("%t clk at 10 ns", $realtime);
    slow_mode = 1'b1;
    @(posedge clk);
    clk_half = 5.0;
    ring_cycles(4);
    first = queue_access(1'b1, 8'h40, 5, EXPECT_NOT_TAKEN);
    second = queue_access(1'b1, 8'h41, 4, EXPECT_NOT_TAKEN);
    packet_needs_access[first] = 1'b1;
    drain();
    ring_cycles(20);
    @(posedge clk);
    clk_half = 0.5;
    ring_cycles(20);
    slow_mode = 1'b0;
    third = queue_access(1'b0, 8'h40, 4, EXPECT_SERVED);
    drain();
    if (claim_accesses[packet_claim[second]] != 0) begin
      fail("a packet sent while the station was busy made an access");
    end
    if (claim_read_data[packet_claim[third]] !== claim_write_data[packet_claim[first]]) begin
      fail("the write that left not taken did not take effect");
    end
    else begin
      covered_late_write++;
    end
  endtask

  // Reset at a swept time after a packet's header, then an access at once.
  task automatic reset_during_access(bit ring_side, bit core_side, realtime offset, bit write);
    int packet;
    int after;
    realtime ring_length;
    realtime core_length;
    ring_length = reset_length(ring_reset_cycles);
    core_length = reset_length(core_reset_cycles);
    packet = queue_access(write, write ? 8'h50 : random_address(), 2, EXPECT_FREE);
    wait_word(packet, 0);
    #(offset);
    if (ring_side) begin
      hold_for_release = 1'b1;
      hold_seen_reset = 1'b0;
      fork
        pulse_ring_reset(ring_length);
      join_none
    end
    if (core_side) begin
      fork
        pulse_core_reset(core_length);
      join_none
    end
    if (ring_side && core_side) begin
      covered_both_resets++;
    end
    if (ring_side) begin
      if (!packet_idle_driven[packet]) begin
        wait_word(packet, POSITION_IDLE);
      end
      tx_queue.delete();
      #((ring_length > core_length) ? ring_length : core_length);
      queue_idle(1, -1);
      after = queue_access(1'b0, random_address(), 3, EXPECT_SERVED);
      covered_first_after_release++;
    end
    else begin
      // Decision edges around the one at which the ring half sees the release
      if (core_length > 10.0 * ring_half) begin
        #(core_length - 10.0 * ring_half);
      end
      ring_cycles($urandom_range(0, 4));
      after = queue_access(1'b1, 8'h51, 3, EXPECT_FREE);
    end
    drain();
  endtask

  task automatic reset_sweeps();
    realtime offset;
    $display("%t reset sweeps, ring reset %0d cycles, core reset %0d cycles", $realtime,
             ring_reset_cycles, core_reset_cycles);
    for (int step = 0; step < 140; step++) begin
      offset = step + $urandom_range(0, 999) / 1000.0;
      reset_during_access(1'b1, 1'b0, offset, 1'(step));
      reset_during_access(1'b0, 1'b1, offset, 1'(step));
      if (step % 4 == 0) begin
        reset_during_access(1'b1, 1'b1, offset, 1'(step / 4));
      end
    end
  endtask

  // Ring reset released while a packet arrives: only whole packets after an idle are served.
  task automatic release_in_packet();
    int packet;
    $display("%t ring reset released in a packet", $realtime);
    for (int first = 0; first < 5; first++) begin
      hold_for_release = 1'b1;
      hold_seen_reset = 1'b0;
      fork
        pulse_ring_reset(reset_length(ring_reset_cycles));
      join_none
      ring_cycles(1);
      packet = new_packet(first == 0 ? EXPECT_SERVED : EXPECT_FORWARDED);
      if (first == 0) begin
        queue_idle(1, -1);
      end
      if (first <= 1) begin
        queue_word(header_word(STATION, 1'b1, STATUS_REQUEST, 8'h60), packet, 0);
      end
      if (first <= 2) begin
        queue_word(16'h6001, packet, 1);
      end
      if (first <= 3) begin
        queue_word(16'h6002, packet, 2);
      end
      queue_idle(LATENCY - 7, packet);
      packet = queue_access(1'b0, 8'h60, 3, EXPECT_SERVED);
      drain();
    end
  endtask

  // Stretches one high phase of clk so that clk first rises a phase after the given time.
  task automatic set_clk_phase(realtime at, realtime phase);
    realtime period;
    realtime rise;
    realtime gap;
    period = 2.0 * clk_half;
    @(negedge clk);
    rise = $realtime + clk_half;
    gap = at + phase - rise - period;
    if (gap < 0.0) begin
      $fatal(1, "clk phase asked for %0.3f ns, too soon", at + phase);
    end
    clk_slip = gap - period * $floor(gap / period);
  endtask

  // Reset of one side at its minimum length, started at a swept time around an access
  // whose start edge finds clk at a set phase. A read of the same address follows.
  task automatic reset_meets_access(bit ring_side, bit write, logic [7:0] address, realtime phase,
                                    realtime offset);
    int packet;
    int after;
    int claim;
    realtime length;
    realtime start;
    logic [31:0] data;
    logic [31:0] earlier;
    length = reset_length(ring_side ? ring_reset_cycles : core_reset_cycles);
    data = unique_data();
    earlier = bank[address[6:0]];

    // Header sampled at the next ring edge and started four edges later
    @(posedge ring_clk);
    start = $realtime + 5.0 * 2.0 * ring_half;
    packet = queue_packet(STATION, write, STATUS_REQUEST, address, data, 3, 2, EXPECT_FREE);
    set_clk_phase(start, phase);
    if (start + offset < $realtime) begin
      $fatal(1, "reset asked for %0.3f ns, too soon", start + offset);
    end
    #(start + offset - $realtime);
    fork
      begin
        if (ring_side) begin
          pulse_ring_reset(length);
        end
        else begin
          pulse_core_reset(length);
        end
      end
    join_none

    // Read back once both sides are out of reset
    #(length);
    wait (ring_reset === 1'b0 && core_reset === 1'b0);
    ring_cycles(4);
    queue_idle(1, -1);
    after = queue_packet(STATION, 1'b0, STATUS_REQUEST, address, unique_data(), 3, 3,
                         late_possible() ? EXPECT_FREE : EXPECT_SERVED);
    packet_needs_access[after] = 1'b1;
    drain();

    // Outcome
    claim = packet_claim[packet];
    if (claim >= 0 && claim_accesses[claim] > 0) begin
      sweep_accessed++;
    end
    else begin
      sweep_not_accessed++;
    end
    if (claim < 0 || claim_lost[claim]) begin
      sweep_lost++;
    end
    else if (claim_status[claim] == int'(STATUS_NOT_TAKEN)) begin
      sweep_not_taken++;
    end
    else if (claim_status[claim] == int'(STATUS_DONE) || claim_status[claim] == int'(STATUS_REFUSED)) begin
      sweep_answered++;
    end

    // A write that a reset meets is done whole or not at all (interface note, section Resets).
    claim = packet_claim[after];
    if (write && address < 8'h80 && claim >= 0 && claim_accesses[claim] == 1
        && claim_read_data[claim] !== earlier && claim_read_data[claim] !== data) begin
      fail($sformatf("write of %h to %h met by a reset left %h, before %h", data, address,
                     claim_read_data[claim], earlier));
    end
  endtask

  // The reset starts in every quarter of a clk cycle from three ring cycles before the
  // access start until one ring cycle after its header has left, at each of a few phases
  // of clk against that start.
  task automatic swept_resets(bit ring_side, bit write, int phases);
    logic [7:0] addresses [3] = '{8'h07, 8'h85, 8'hc3};
    realtime period;
    realtime step;
    realtime phase;
    realtime offset;
    int point;
    period = 2.0 * clk_half;
    step = period / 4.0;
    point = 0;
    $display("%t %s reset meets a %s, clk %0.3f ns, %0d phases, reset %0.3f ns", $realtime,
             ring_side ? "ring" : "core", write ? "write" : "read", period, phases,
             reset_length(ring_side ? ring_reset_cycles : core_reset_cycles));
    for (int index = 0; index < phases; index++) begin
      phase = (index + 0.25) * period / phases;
      for (offset = -6.0 * ring_half + step / 2.0; offset < 16.0 * ring_half; offset += step) begin
        reset_meets_access(ring_side, write, addresses[point % 3], phase, offset);
        point++;
      end
    end
    $display("%t %0d points", $realtime, point);
  endtask

  function automatic void claim_checks();
    int packet;
    for (int claim = 0; claim < claim_count; claim++) begin
      if (claim_status[claim] < 0 && !claim_lost[claim]) begin
        fail($sformatf("claim %0d never left the station", claim));
      end
      if (claim_accesses[claim] > 1) begin
        fail($sformatf("claim %0d made %0d accesses", claim, claim_accesses[claim]));
      end
      packet = claim_packet[claim];
      if (packet >= 0 && packet_needs_access[packet] && claim_accesses[claim] != 1) begin
        fail($sformatf("packet %0d made no access", packet));
      end
    end
    for (int p = 0; p < packet_count; p++) begin
      if ((packet_expectation[p] == EXPECT_SERVED || packet_expectation[p] == EXPECT_NOT_TAKEN
           || packet_needs_access[p]) && packet_claim[p] < 0) begin
        fail($sformatf("packet %0d was never claimed", p));
      end
    end
  endfunction

  function automatic void sweep_checks(bit ring_side, bit write);
    claim_checks();

    // Outcomes reached
    if (sweep_accessed == 0 || sweep_not_accessed == 0) begin
      fail("the swept resets never left an access both made and not made");
    end
    if ((sweep_answered == 0 && !late_possible()) || sweep_not_taken + sweep_lost == 0) begin
      fail("the swept resets never left a header both answered and not taken");
    end

    // A write is taken after the ring reset has reached the station only when its request
    // crosses slowly, and an answer follows a core reset only when accesses finish before
    // their headers leave, so each goal holds on one side of about 6 ns.
    if (ring_side && write && late_possible() && covered_write_in_ring_reset == 0) begin
      fail("no write was taken after the ring reset reached the station");
    end
    if (!ring_side && !late_possible() && covered_answer_after_core_reset == 0) begin
      fail("no answer left after a core reset that followed its access");
    end
  endfunction

  function automatic void final_checks();
    claim_checks();
    if (covered_done_read == 0 || covered_done_write == 0 || covered_refused_read == 0 || covered_refused_write == 0) begin
      fail("a served outcome was never reached");
    end
    if (covered_busy == 0 || covered_not_taken_reset == 0 || covered_late_write == 0) begin
      fail("a not-taken outcome was never reached");
    end
    if (covered_other_station == 0 || covered_not_request == 0 || covered_malformed == 0 || covered_no_idle_before == 0) begin
      fail("a forwarded case was never reached");
    end
    if (covered_first_after_release == 0 || covered_release_in_packet == 0 || covered_served_first_edge == 0
        || covered_served_core_release == 0 || covered_both_resets == 0) begin
      fail("a reset release case was never reached");
    end
    for (int phase = 0; phase < 4; phase++) begin
      if (covered_ring_reset_phase[phase] == 0 || covered_core_reset_phase[phase] == 0) begin
        fail($sformatf("no reset in handshake phase %0d", phase));
      end
    end
  endfunction

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    if ($value$plusargs("clk_period=%f", clk_period)) begin
      clk_half = clk_period / 2.0;
    end
    void'($value$plusargs("sweep=%s", sweep));
    void'($value$plusargs("sweep_phases=%d", sweep_phases));
    for (int phase = 0; phase < 4; phase++) begin
      covered_ring_reset_phase[phase] = 0;
      covered_core_reset_phase[phase] = 0;
    end

    // Both resets from power-up, released apart
    #(reset_length(ring_reset_cycles) + $urandom_range(0, 9999) / 1000.0);
    ring_reset_n = 1'b1;
    #($urandom_range(0, 9999) / 1000.0);
    core_reset_n = 1'b1;
    ring_cycles(8);

    // Either one swept reset or the whole test
    if (sweep != "") begin
      if (sweep != "ring_write" && sweep != "ring_read" && sweep != "core_write" && sweep != "core_read") begin
        $fatal(1, "unknown sweep %s", sweep);
      end
      sweep_ring = sweep == "ring_write" || sweep == "ring_read";
      sweep_write = sweep == "ring_write" || sweep == "core_write";
      swept_resets(sweep_ring, sweep_write, sweep_phases);
      sweep_checks(sweep_ring, sweep_write);
      $display("swept accesses: made %0d, not made %0d, writes made in the ring reset %0d",
               sweep_accessed, sweep_not_accessed, covered_write_in_ring_reset);
      $display("swept headers: answered %0d, not taken %0d, cleared %0d, answered after a core reset %0d",
               sweep_answered, sweep_not_taken, sweep_lost, covered_answer_after_core_reset);
    end
    else begin
      directed_accesses();
      random_traffic(1500);
      slow_clock();
      release_in_packet();
      reset_sweeps();
      random_traffic(500);
      final_checks();
    end

    $display("claims %0d, packets %0d, ring edges %0d", claim_count, packet_count, ring_edge);
    $display("served: read %0d write %0d, refused: read %0d write %0d", covered_done_read,
             covered_done_write, covered_refused_read, covered_refused_write);
    $display("not taken: busy %0d reset %0d", covered_busy, covered_not_taken_reset);
    $display("ring reset phases %0d %0d %0d %0d, core reset phases %0d %0d %0d %0d",
             covered_ring_reset_phase[0], covered_ring_reset_phase[1], covered_ring_reset_phase[2],
             covered_ring_reset_phase[3], covered_core_reset_phase[0], covered_core_reset_phase[1],
             covered_core_reset_phase[2], covered_core_reset_phase[3]);
    $display("served at the first edge after release: ring %0d core %0d, released in a packet %0d",
             covered_served_first_edge, covered_served_core_release, covered_release_in_packet);
    if (errors > 0) begin
      $fatal(1, "ring station test FAILED with %0d errors", errors);
    end
    $display("ring station test PASSED");
    $finish;
  end

endmodule
