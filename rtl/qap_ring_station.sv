// Station of the control and status ring, with its register access into the core clock.

module qap_ring_station #(
  parameter int LATENCY = 12  // ring cycles, at least 9
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [2:0]  station_id,      // static
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        clk,
  input  logic        core_reset,
  output logic        reg_request,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_refused
);

  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_NOT_TAKEN = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // Stage of the header when the idle word after its packet enters
  localparam int HEADER_STAGE = 3;
  localparam int FRAME_STAGES = HEADER_STAGE + 2;

  // Cycles from the start of an access until its header enters the output stage
  localparam int COUNT_WIDTH = $clog2(LATENCY - 4);
  localparam logic [COUNT_WIDTH-1:0] EXIT_START = COUNT_WIDTH'(LATENCY - 5);
  localparam logic [COUNT_WIDTH-1:0] HEADER_EXIT = COUNT_WIDTH'(1);

  // RESET VIEWS

  logic core_reset_synced;  // in ring_clk
  logic ring_reset_synced;  // in clk
  logic ring_side_reset;
  logic core_side_reset;

  qap_sync #(
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(ring_clk),
    .d(core_reset),
    .q(core_reset_synced)
  );

  qap_sync #(
    .STAGES(2)
  ) u_ring_reset_sync (
    .clk(clk),
    .d(ring_reset),
    .q(ring_reset_synced)
  );

  assign ring_side_reset = ring_reset | core_reset_synced;
  assign core_side_reset = core_reset | ring_reset_synced;

  // DELAY LINE

  logic [LATENCY-1:0]       line_valid;
  logic [LATENCY-1:0][15:0] line_data;
  logic [FRAME_STAGES-1:0]  line_sampled;  // stage holds a word taken since reset
  logic [2:0]               header_station;
  logic                     header_write;
  logic [1:0]               header_status;
  logic [7:0]               header_address;
  logic                     packet_framed;
  logic                     header_claimed;
  logic [15:0]              exit_data;
  logic [31:0]              reply_data;
  logic                     reply_read;     // read data replaces the data words

  // Header fields, bits 9:8 ignored
  assign header_station = line_data[HEADER_STAGE][15:13];
  assign header_write = line_data[HEADER_STAGE][12];
  assign header_status = line_data[HEADER_STAGE][11:10];
  assign header_address = line_data[HEADER_STAGE][7:0];

  // Framing, ours and not yet served
  assign packet_framed = (line_valid[FRAME_STAGES-1:0] == 5'b01110) & line_sampled[FRAME_STAGES-1];
  assign header_claimed = packet_framed & (header_station == station_id) & (header_status == STATUS_REQUEST);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      line_valid <= '0;
      line_sampled <= '0;
    end
    else begin
      line_valid <= {line_valid[LATENCY-2:0], ring_in_valid};
      line_sampled <= {line_sampled[FRAME_STAGES-2:0], 1'b1};
    end
  end

  // A claimed header is marked not taken at once and only upgraded on its way out, so that a
  // reset of the access in between leaves it not taken. The read data go into the line as
  // the header leaves, so that a later reset of the access cannot split a reply.
  always_ff @(posedge ring_clk) begin
    line_data[0] <= ring_in_data;
    for (int stage = 1; stage < LATENCY - 1; stage++) begin
      line_data[stage] <= line_data[stage - 1];
    end
    if (header_claimed) begin
      line_data[HEADER_STAGE + 1][11:10] <= STATUS_NOT_TAKEN;
    end
    if (reply_read) begin
      line_data[LATENCY - 2] <= reply_data[15:0];
      line_data[LATENCY - 3] <= reply_data[31:16];
    end
    line_data[LATENCY - 1] <= exit_data;
  end

  assign ring_out_valid = line_valid[LATENCY - 1];
  assign ring_out_data = line_data[LATENCY - 1];

  // RING HALF OF THE ACCESS

  logic                   request_toggle;
  logic                   acknowledge_synced;
  logic                   acknowledge_last;
  logic                   acknowledge_arrived;
  logic                   access_pending;
  logic                   access_start;
  logic [COUNT_WIDTH-1:0] exit_count;
  logic                   station_busy;
  logic                   header_leaving;
  logic                   held_write;
  logic [7:0]             held_address;
  logic [31:0]            held_write_data;
  logic [31:0]            core_read_data;
  logic                   core_refused;
  logic                   reply_refused;
  logic                   acknowledge_toggle;

  qap_sync #(
    .STAGES(3)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge_toggle),
    .q(acknowledge_synced)
  );

  // The station stays busy until the acknowledge and until the served packet has left.
  assign acknowledge_arrived = acknowledge_synced ^ acknowledge_last;
  assign access_pending = request_toggle ^ acknowledge_last;
  assign station_busy = access_pending | (exit_count != '0);
  assign access_start = header_claimed & ~station_busy & ~ring_side_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_side_reset) begin
      request_toggle <= 1'b0;
      acknowledge_last <= 1'b0;
      exit_count <= '0;
      reply_data <= '0;
      reply_refused <= 1'b0;
    end
    else begin
      acknowledge_last <= acknowledge_synced;

      // Start and exit count
      if (access_start) begin
        request_toggle <= ~request_toggle;
        exit_count <= EXIT_START;
      end
      else if (exit_count != '0) begin
        exit_count <= exit_count - 1'b1;
      end

      // Result, held by the core half since its acknowledge
      if (acknowledge_arrived) begin
        reply_data <= core_read_data;
        reply_refused <= core_refused;
      end
    end
  end

  // Fields for the core half
  // No reset reaches them, because the core half can still take them for an
  // access in flight until this reset has crossed to it.
  always_ff @(posedge ring_clk) begin
    if (access_start) begin
      held_write <= header_write;
      held_address <= header_address;
      held_write_data <= {line_data[HEADER_STAGE - 2], line_data[HEADER_STAGE - 1]};
    end
  end

  // Header of the served packet on its way out
  assign header_leaving = (exit_count == HEADER_EXIT) & ~access_pending;
  assign reply_read = header_leaving & ~held_write;

  always_comb begin
    exit_data = line_data[LATENCY - 2];
    if (header_leaving) begin
      exit_data[11:10] = reply_refused ? STATUS_REFUSED : STATUS_DONE;
    end
  end

  // CORE HALF OF THE ACCESS

  logic request_synced;
  logic request_arrived;

  qap_sync #(
    .STAGES(3)
  ) u_request_sync (
    .clk(clk),
    .d(request_toggle),
    .q(request_synced)
  );

  assign request_arrived = (request_synced ^ acknowledge_toggle) & ~reg_request;

  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      reg_request <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
      acknowledge_toggle <= 1'b0;
    end
    else begin
      reg_request <= request_arrived;

      // Fields held by the ring half since its request
      if (request_arrived) begin
        reg_write <= held_write;
        reg_address <= held_address;
        reg_write_data <= held_write_data;
      end

      if (reg_request) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // Answer for the ring half
  // No reset reaches it either, because the ring half takes it on an
  // acknowledge that can arrive after the core reset.
  always_ff @(posedge clk) begin
    if (reg_request && !core_side_reset) begin
      core_read_data <= reg_read_data;
      core_refused <= reg_refused;
    end
  end

endmodule
