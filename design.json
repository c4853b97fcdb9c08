{
  "top": "cfar_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/tile_writer.sv",
    "rtl/tile_store.sv",
    "rtl/window_former.sv",
    "rtl/os_sorter.sv",
    "rtl/cfar_threshold.sv",
    "rtl/peak_qualifier.sv",
    "rtl/candidate_table.sv",
    "rtl/psf_template.sv",
    "rtl/clean_engine.sv",
    "rtl/report_buffer.sv",
    "rtl/ahb_bridge.sv",
    "rtl/cfar_regs.sv",
    "rtl/cfar_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.195, "target_ns": 12.195},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cfar_tb",
    "files": ["tb/cfar_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=gaps +seed=3",
      "+test=backpressure +seed=4",
      "+test=framing +seed=5",
      "+test=disable +seed=6",
      "+test=edges +seed=7",
      "+test=recovery +seed=8",
      "+test=registers +seed=9",
      "+test=resets +seed=10",
      "+test=random +seed=11",
      "+test=resets +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfar_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cfar_func.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design electronics for cluster counting and production of a 4-channel prototype, section 3"]}
}
