{
  "top": "kdb",
  "files": [
    "rtl/kdb_sync.sv",
    "rtl/kdb_reset_sync.sv",
    "rtl/kdb_clock_gate.sv",
    "rtl/kdb_sram_256x128.sv",
    "rtl/kdb_sram_256x64.sv",
    "rtl/kdb_sram_256x32.sv",
    "rtl/kdb_loader.sv",
    "rtl/kdb_sampler.sv",
    "rtl/kdb_pivot.sv",
    "rtl/kdb_partition.sv",
    "rtl/kdb_sequencer.sv",
    "rtl/kdb_drain.sv",
    "rtl/kdb_apb_regs.sv",
    "rtl/kdb_cdc.sv",
    "rtl/kdb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "kdb_tb",
    "files": ["tb/kdb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=sizes", "+test=directed",
                 "+test=random +seed=1", "+test=random +seed=2", "+test=apb",
                 "+test=core_reset", "+test=apb_reset", "+test=both_resets +seed=3",
                 "+test=config", "+test=random +seed=3", "+test=both_resets +seed=4"]
  },
  "spec": "doc/specification.rst",
  "model": "model/kdb_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/kdb_func.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
