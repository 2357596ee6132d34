{
  "top": "sussexite_agg",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_bank.sv",
    "rtl/register_file.sv",
    "rtl/mbist_controller.sv",
    "rtl/ingress.sv",
    "rtl/timer_scan.sv",
    "rtl/release_arbiter.sv",
    "rtl/correction_slot.sv",
    "rtl/slot_tracker.sv",
    "rtl/accumulate_slice.sv",
    "rtl/release_reader.sv",
    "rtl/reciprocal_table.sv",
    "rtl/multiply_array.sv",
    "rtl/egress.sv",
    "rtl/event_counters.sv",
    "rtl/config_core.sv",
    "rtl/config_ring.sv",
    "rtl/sussexite_agg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sussexite_agg_tb",
    "files": ["tb/sussexite_agg_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=duplicates",
      "+test=framing,dropped_stream",
      "+test=deadline",
      "+test=backpressure",
      "+test=races",
      "+test=ring",
      "+test=bist",
      "+test=reset_core,reset_ring",
      "+test=reset_sweep",
      "+test=start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=config_range"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sussexite_agg_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_contribution_cycles_per_packet", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
