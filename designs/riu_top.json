{
  "top": "riu_top",
  "files": [
    "rtl/riu_pkg.sv",
    "rtl/riu_sram_256x64.sv",
    "rtl/riu_clock_gate.sv",
    "rtl/riu_reset_sync.sv",
    "rtl/riu_filter.sv",
    "rtl/riu_directory.sv",
    "rtl/riu_writeset.sv",
    "rtl/riu_drain.sv",
    "rtl/riu_slice.sv",
    "rtl/riu_ingress.sv",
    "rtl/riu_flit_merge.sv",
    "rtl/riu_fence.sv",
    "rtl/riu_regs.sv",
    "rtl/riu_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "riu_tb",
    "files": ["tb/riu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=filter", "+test=directory", "+test=overflow", "+test=fences", "+test=credits", "+test=reset", "+test=packer", "+test=counters", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/specification.rst",
  "model": "model/riu_model.py",
  "macros": ["fakeram_256x64", "riu_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/riu_top/config.mk", "sdc": ["constraints/riu_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
