`timescale 1ps/1ps

// Records the cycles in which a register-file bank of a partition writes.
module latency_write_probe (
  input logic clk,
  input logic write_enable
);

  int partition = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_part") begin
        partition = path[i + 6] - "0";
      end
    end
  end

  always @(negedge clk) begin
    if (write_enable && (partition >= 0)) begin
      latency_tb.note_write(partition);
    end
  end

endmodule

bind qap_rf_128x64 latency_write_probe u_latency_probe (
  .clk(clk),
  .write_enable(write_enable)
);

module latency_tb;

  localparam int BOUND = 11;
  localparam int REJECT_BOUND = 56;
  localparam int ACCEPT_BOUND = 4096 / (4 * qap_pkg::LANES) + 56;

  // CLOCKS AND DEVICE
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #500 clk = ~clk;

  initial begin
    #1700;
    forever #5000 ring_clk = ~ring_clk;
  end

  logic        load_valid = 1'b0;
  logic [63:0] load_data = '0;
  logic        load_ready;
  logic        unload_valid;
  logic [63:0] unload_data;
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
    .unload_ready(1'b1),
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

  // CYCLE RECORD
  // Cycle n begins at the n-th rising clk edge. Signals are taken at the
  // falling edge inside their cycle.
  int cycle = 0;
  int decision_cycle = -1;
  int trial_start = -1;
  int accepted_pending = 0;
  int reject_pending = 0;
  int first_write [4];
  int last_write = -1;
  int failures = 0;
  int accepted_trials = 0;
  int rejected_trials = 0;
  int reject_worst = 0;
  int accept_worst = 0;

  function automatic void note_write(int partition);
    if (accepted_pending && (first_write[partition] < 0)) begin
      first_write[partition] = cycle;
    end
    last_write = cycle;
  endfunction

  // An accepted trial completes with the partitions' last write, and the
  // next trial or the unload starts in the cycle after it.
  function automatic void close_accepted_trial();
    int count;
    int latency;
    if (last_write != cycle - 1) begin
      $display("ERROR the last write of an accepted trial was in cycle %0d, the next step began in cycle %0d", last_write, cycle);
      failures++;
    end
    for (int p = 0; p < 4; p += 3) begin
      latency = first_write[p] - decision_cycle + 1;
      $display("LATENCY u_part%0d %0d", p, latency);
      if ((first_write[p] < 0) || (latency > BOUND)) begin
        failures++;
      end
    end
    count = last_write - trial_start + 1;
    $display("CYCLES accept %0d", count);
    if (count > accept_worst) begin
      accept_worst = count;
    end
    accepted_trials++;
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    // A TRIAL command in the top's broadcast register starts a trial and
    // completes an accepted one whose last write was in the cycle before.
    if (u_tile.u_top.bcast_valid && (u_tile.u_top.bcast_data[95:92] == qap_pkg::CMD_TRIAL)) begin
      if (accepted_pending) begin
        close_accepted_trial();
        accepted_pending = 0;
      end
      if (reject_pending && (decision_cycle != cycle - 1)) begin
        $display("ERROR a trial began in cycle %0d after a reject decided in cycle %0d", cycle, decision_cycle);
        failures++;
      end
      reject_pending = 0;
      trial_start = cycle;
    end

    if (u_tile.u_top.u_accept.decision_valid) begin
      decision_cycle = cycle;
      if (u_tile.u_top.u_accept.decision_accept) begin
        accepted_pending = 1;
        for (int p = 0; p < 4; p++) begin
          first_write[p] = -1;
        end
      end else begin
        reject_pending = 1;
        $display("CYCLES reject %0d", cycle - trial_start + 1);
        if (cycle - trial_start + 1 > reject_worst) begin
          reject_worst = cycle - trial_start + 1;
        end
        rejected_trials++;
      end
    end

    if (u_tile.u_top.u_cooling.next_level && (u_tile.u_top.u_cooling.remaining != '0)) begin
      $display("ERROR a new temperature was taken before the cooling product was formed");
      failures++;
    end

    if (unload_valid && accepted_pending) begin
      close_accepted_trial();
      accepted_pending = 0;
    end
    if (unload_valid && reject_pending) begin
      if (decision_cycle != cycle - 1) begin
        $display("ERROR the unload began in cycle %0d after a reject decided in cycle %0d", cycle, decision_cycle);
        failures++;
      end
      reject_pending = 0;
    end
  end

  // RING WRITES
  logic [15:0] received [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      received.push_back(ring_out_data);
    end
  end

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] status;
    status = 2'd2;
    while (status == 2'd2) begin
      received.delete();
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = {3'd4, 1'b1, 4'd0, address};
      @(posedge ring_clk);
      #1;
      ring_in_data = data[15:0];
      @(posedge ring_clk);
      #1;
      ring_in_data = data[31:16];
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b0;
      wait (received.size() == 3);
      status = received[0][11:10];
      repeat (2) @(posedge ring_clk);
    end
    if (status != 2'd1) begin
      $display("ERROR write of register %0h: status %0d", address, status);
      failures++;
    end
  endtask

  // PROBLEM
  // A random symmetric problem with entries below 16 and a random permutation.
  logic [7:0] flow [64][64];
  logic [7:0] distance [64][64];
  logic [5:0] permutation [64];

  function automatic logic [63:0] pack(input logic [7:0] entries [8]);
    logic [63:0] beat;
    for (int e = 0; e < 8; e++) begin
      beat[8 * e +: 8] = entries[e];
    end
    return beat;
  endfunction

  task automatic send_beat(input logic [63:0] beat);
    load_valid = 1'b1;
    load_data = beat;
    forever begin
      @(negedge clk);
      if (load_ready) begin
        break;
      end
    end
    @(posedge clk);
    #1;
    load_valid = 1'b0;
  endtask

  task automatic send_load();
    logic [7:0] entries [8];
    for (int n = 0; n < 512; n++) begin
      for (int e = 0; e < 8; e++) begin
        entries[e] = flow[n / 8][8 * (n % 8) + e];
      end
      send_beat(pack(entries));
    end
    for (int n = 0; n < 512; n++) begin
      for (int e = 0; e < 8; e++) begin
        entries[e] = distance[n / 8][8 * (n % 8) + e];
      end
      send_beat(pack(entries));
    end
    for (int n = 0; n < 8; n++) begin
      for (int e = 0; e < 8; e++) begin
        entries[e] = {2'b00, permutation[8 * n + e]};
      end
      send_beat(pack(entries));
    end
  endtask

  initial begin
    int seed;
    int j;
    logic [5:0] swap;
    seed = 7;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 64; i++) begin
      permutation[i] = 6'(i);
      for (int k = 0; k <= i; k++) begin
        flow[i][k] = (i == k) ? 8'd0 : 8'($urandom_range(15));
        flow[k][i] = flow[i][k];
        distance[i][k] = (i == k) ? 8'd0 : 8'($urandom_range(15));
        distance[k][i] = distance[i][k];
      end
    end
    for (int i = 63; i > 0; i--) begin
      j = $urandom_range(i);
      swap = permutation[i];
      permutation[i] = permutation[j];
      permutation[j] = swap;
    end

    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // At a high temperature nearly every trial accepts.
    send_load();
    write_register(8'h03, 32'h0100_0000);
    write_register(8'h05, 32'd12);
    write_register(8'h06, 32'd1);
    write_register(8'h01, 32'd1);
    wait (unload_valid);
    wait (!unload_valid);

    // With F zero every change is zero, which is never accepted at T = 0. One
    // trial a temperature gives the serial cooling product its shortest time.
    for (int i = 0; i < 64; i++) begin
      for (int k = 0; k < 64; k++) begin
        flow[i][k] = 8'd0;
      end
    end
    send_load();
    write_register(8'h03, 32'h0000_0000);
    write_register(8'h05, 32'd1);
    write_register(8'h06, 32'd12);
    write_register(8'h01, 32'd1);
    wait (unload_valid);
    wait (!unload_valid);
    repeat (30) @(posedge clk);

    $display("SUMMARY accepted %0d rejected %0d worst_accept_cycles %0d worst_reject_cycles %0d", accepted_trials, rejected_trials, accept_worst, reject_worst);
    if (accepted_trials < 4) begin
      $display("ERROR only %0d accepted trials measured", accepted_trials);
      failures++;
    end
    if (rejected_trials < 4) begin
      $display("ERROR only %0d rejected trials measured", rejected_trials);
      failures++;
    end
    if (reject_worst > REJECT_BOUND) begin
      $display("ERROR a rejecting trial took %0d cycles, bound %0d", reject_worst, REJECT_BOUND);
      failures++;
    end
    if (accept_worst > ACCEPT_BOUND) begin
      $display("ERROR an accepted trial took %0d cycles, bound %0d", accept_worst, ACCEPT_BOUND);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS latency at most %0d cycles", BOUND);
    end else begin
      $display("FAIL %0d checks", failures);
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL time-out");
    $finish;
  end

endmodule
