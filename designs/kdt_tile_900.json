{
  "top": "kdt_tile",
  "files": [
    "build/g900/src/rtl/kdt_pkg.sv",
    "build/g900/src/rtl/kdt_tile*.sv",
    "build/g900/src/rtl/kdt_clock_gate.sv",
    "build/g900/src/rtl/sram_256x64.sv",
    "build/g900/src/rtl/sram_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kdt_tb",
    "files": [
      "build/g900/src/rtl/kdt_top*.sv",
      "build/g900/src/rtl/kdt_rebuild*.sv",
      "build/g900/src/rtl/kdt_reset_sync.sv",
      "build/g900/src/rtl/kdt_sync.sv",
      "build/g900/src/rtl/regfile_2clk_128x64.sv",
      "build/g900/src/tb/kdt_tb.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeregfile_128x64.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=random,box_shapes +seed=1",
      "+test=rebuild +seed=2",
      "+test=grid,box_edges +seed=3",
      "+test=capacity +seed=4",
      "+test=stress,box_search +seed=5",
      "+test=drift +seed=6",
      "+test=azimuth,box_drift +seed=7",
      "+test=limits,box_inserts +seed=8",
      "+test=config,box_clear,box_rebuild +seed=9",
      "+test=reset +seed=10",
      "+test=reset_sweep,box_capacity +seed=11",
      "+test=workload,box_workload +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kdt_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kdt_tile.sdc"
    ]
  }
}
