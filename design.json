{
  "top": "fsc_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/pix_input.sv",
    "rtl/correction.sv",
    "rtl/predictor.sv",
    "rtl/tile_cost.sv",
    "rtl/band_buffer.sv",
    "rtl/tile_coder.sv",
    "rtl/ref_port.sv",
    "rtl/bit_packer.sv",
    "rtl/out_port.sv",
    "rtl/reg_ring.sv",
    "rtl/mem_bist.sv",
    "rtl/clock_sleep.sv",
    "rtl/fsc_core.sv",
    "rtl/fsc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.36,
      "target_ns": 11.36
    },
    {
      "port": "pix_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fsc_tb",
    "files": [
      "tb/fsc_bench_pkg.sv",
      "tb/fsc_monitor.sv",
      "tb/fsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=static",
      "+test=still",
      "+test=idle",
      "+test=ring,soft_reset +seed=1",
      "+test=hard_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=hard_reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=errors",
      "+test=bist +seed=1",
      "+test=bist_faults +sram_fault=1a5",
      "+test=key",
      "+test=corner_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_band_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
