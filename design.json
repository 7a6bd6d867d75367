{
  "top": "microburst",
  "files": [
    "rtl/mb_pkg.sv",
    "rtl/mb_accum.sv",
    "rtl/mb_bank.sv",
    "rtl/mb_bist.sv",
    "rtl/mb_clock_gate.sv",
    "rtl/mb_divider.sv",
    "rtl/mb_fft.sv",
    "rtl/mb_ingest.sv",
    "rtl/mb_lane.sv",
    "rtl/mb_peak.sv",
    "rtl/mb_project.sv",
    "rtl/mb_readout.sv",
    "rtl/mb_register.sv",
    "rtl/mb_reset_sync.sv",
    "rtl/mb_ring.sv",
    "rtl/mb_ring_core.sv",
    "rtl/mb_ring_node.sv",
    "rtl/mb_scatter.sv",
    "rtl/mb_seq.sv",
    "rtl/mb_sram_1p1024x64.sv",
    "rtl/mb_sram_2p256x32.sv",
    "rtl/mb_sync.sv",
    "rtl/mb_xbar.sv",
    "rtl/mb_xpower.sv",
    "rtl/microburst.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.434,
      "target_ns": 9.434
    },
    {
      "port": "ring_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "microburst_tb",
    "files": [
      "tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "tb/microburst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tremor4",
      "+test=stalls +case=gradient +seed=11",
      "+test=tremor16 +case=tremor16",
      "+test=cases +cases=large_shift,offgrid,flat,high_bits",
      "+test=core_reset +case=tremor4 +seed=3",
      "+test=ring_reset +case=tremor4 +seed=4",
      "+test=both_resets +case=high_bits +seed=7",
      "+test=reset_sweep +seed=5",
      "+test=ring_regs +seed=6",
      "+test=short_frames +seed=8",
      "+test=bist",
      "+test=bist_fault +sram_fault=g_bank[3] +sram_fault_port_b=u_projmem"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/microburst_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scatter_cycles_per_pixel",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
