{
  "top": "gpm_array",
  "files": [
    "rtl/gpm_sram_256x128.sv",
    "rtl/gpm_sram_256x64.sv",
    "rtl/gpm_clock_gate.sv",
    "rtl/gpm_clock_mux.sv",
    "rtl/gpm_reset_sync.sv",
    "rtl/gpm_buffers.sv",
    "rtl/gpm_weight_gen.sv",
    "rtl/gpm_lane.sv",
    "rtl/gpm_rank.sv",
    "rtl/gpm_sequencer.sv",
    "rtl/gpm_regs.sv",
    "rtl/gpm_array.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "s_axi_aclk", "period_ns": 1.418, "target_ns": 1.418}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "gpm_array_tb",
    "files": ["tb/gpm_array_tb.sv"],
    "inc": [],
    "data": ["tests/cases/cases.memh"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=sizes",
      "+test=early_term",
      "+test=stalls",
      "+test=rows_first",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min",
      "+test=axi",
      "+test=errors",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gpm_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/gpm_array_func.sdc", "constraints/gpm_array_shift.sdc"]
  },
  "goal": {"figure": "bench_cu64_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
