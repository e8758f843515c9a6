{
  "top": "qap_part",
  "files": [
    "rtl/qap_pkg.sv",
    "rtl/qap_part_pkg.sv",
    "rtl/qap_sync.sv",
    "rtl/qap_reset_sync.sv",
    "rtl/qap_clock_gate.sv",
    "rtl/qap_rf_128x64.sv",
    "rtl/qap_ring_station.sv",
    "rtl/qap_part_control.sv",
    "rtl/qap_part_lanes.sv",
    "rtl/qap_part_memory.sv",
    "rtl/qap_part_capture.sv",
    "rtl/qap_part_row_buffer.sv",
    "rtl/qap_part_stream.sv",
    "rtl/qap_part_registers.sv",
    "rtl/qap_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "qap_tile_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/qap_top_pkg.sv",
      "rtl/qap_ram_64x256.sv",
      "rtl/qap_top_xorshift.sv",
      "rtl/qap_top_noise_table.sv",
      "rtl/qap_top_noise.sv",
      "rtl/qap_top_picker.sv",
      "rtl/qap_top_cooling.sv",
      "rtl/qap_top_load.sv",
      "rtl/qap_top_unload.sv",
      "rtl/qap_top_memory.sv",
      "rtl/qap_top_rows.sv",
      "rtl/qap_top_permutation.sv",
      "rtl/qap_top_evaluate.sv",
      "rtl/qap_top_accept.sv",
      "rtl/qap_top_cost.sv",
      "rtl/qap_top_broadcast.sv",
      "rtl/qap_top_registers.sv",
      "rtl/qap_top_control.sv",
      "rtl/qap_top.sv",
      "rtl/qap_tile.sv",
      "tb/qap_reference_pkg.sv",
      "tb/qap_tile_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=all_accept",
      "+test=all_reject",
      "+test=next_same",
      "+test=checks",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qap_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/qap_part/config.mk", "sdc": ["constraints/qap_part_func.sdc"]},
  "goal": {"figure": "bench_swap_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
