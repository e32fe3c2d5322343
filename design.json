{
  "top": "ancud_ce",
  "files": [
    "rtl/ancud_ce_pkg.sv",
    "rtl/ancud_ce.sv",
    "rtl/axi_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/coef_table.sv",
    "rtl/descrambler.sv",
    "rtl/doppler_corr.sv",
    "rtl/doppler_est.sv",
    "rtl/doppler_loop.sv",
    "rtl/eesm_rlm.sv",
    "rtl/fft_ingest.sv",
    "rtl/freq_interp.sv",
    "rtl/ici_ls.sv",
    "rtl/mbist.sv",
    "rtl/pass_ctrl.sv",
    "rtl/pilot_history.sv",
    "rtl/reset_sync.sv",
    "rtl/sinr.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/time_interp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ancud_ce_tb",
    "files": [
      "tb/ancud_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=rst_min +first=core +access_in_reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=rst_min +first=axi +verilator+rand+reset+2 +verilator+seed+12",
      "+test=rst_min +first=both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=tables",
      "+test=bist",
      "+test=bist_fault +mem_fault=u_hist_a3_s1:182:90:1 +expect_macro=13 +expect_addr=182",
      "+test=edges",
      "+test=doppler"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ancud_ce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
