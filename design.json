{
  "top": "duxbury_pbc",
  "files": [
    "rtl/pbc_pkg.sv",
    "rtl/pbc_sync.sv",
    "rtl/pbc_clock_gate.sv",
    "rtl/pbc_sram_128x64.sv",
    "rtl/pbc_sram_256x32.sv",
    "rtl/pbc_sram_256x34.sv",
    "rtl/pbc_intake.sv",
    "rtl/pbc_vertex_window.sv",
    "rtl/pbc_strip_builder.sv",
    "rtl/pbc_span_limit.sv",
    "rtl/pbc_area_over.sv",
    "rtl/pbc_ref_coder.sv",
    "rtl/pbc_block_assembler.sv",
    "rtl/pbc_block_writer.sv",
    "rtl/pbc_tile_writer.sv",
    "rtl/pbc_axi_master.sv",
    "rtl/pbc_frame_ctrl.sv",
    "rtl/pbc_regs.sv",
    "rtl/duxbury_pbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duxbury_pbc_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/duxbury_pbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=image",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=footprint",
      "+test=commands",
      "+test=resets",
      "+test=review",
      "+test=regs",
      "+test=strip",
      "+test=conflict"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pbc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "flow/duxbury_pbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_strip_cycles_per_triangle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}