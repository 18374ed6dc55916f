{
  "top": "mebsuta_cra",
  "files": [
    "rtl/cra_pkg.sv",
    "rtl/cra_sync.sv",
    "rtl/cra_clock_gate.sv",
    "rtl/cra_clock_mux.sv",
    "rtl/cra_sram_256x128.sv",
    "rtl/cra_sram_64x28.sv",
    "rtl/cra_clock_divider.sv",
    "rtl/cra_reset_control.sv",
    "rtl/cra_ingress_port.sv",
    "rtl/cra_write_arbiter.sv",
    "rtl/cra_chunk_buffer.sv",
    "rtl/cra_slot_manager.sv",
    "rtl/cra_command_table.sv",
    "rtl/cra_reorder_tracker.sv",
    "rtl/cra_packer.sv",
    "rtl/cra_core.sv",
    "rtl/cra_host_queue.sv",
    "rtl/cra_completion_queue.sv",
    "rtl/cra_ring_node.sv",
    "rtl/cra_event_counters.sv",
    "rtl/mebsuta_cra.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mebsuta_cra_tb",
    "files": ["tb/cra_tb_pkg.sv", "tb/mebsuta_cra_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=line_rate +phases=aligned +tags=even +seed=1",
      "+test=alignment",
      "+test=errors",
      "+test=timeout",
      "+test=admission",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=divider",
      "+test=ring +ring_period_ns=10.05",
      "+test=murphi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cra_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_sustained_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
