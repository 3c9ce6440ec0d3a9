{
  "top": "limpet",
  "files": [
    "rtl/limpet_clock_mux.sv",
    "rtl/limpet_clock_gate.sv",
    "rtl/limpet_sync.sv",
    "rtl/limpet_reset_sync.sv",
    "rtl/limpet_sram_avg.sv",
    "rtl/limpet_sram_ct.sv",
    "rtl/limpet_cfg.sv",
    "rtl/limpet_seq.sv",
    "rtl/limpet_avg.sv",
    "rtl/limpet_corr.sv",
    "rtl/limpet_cal.sv",
    "rtl/limpet_dop.sv",
    "rtl/limpet_out.sv",
    "rtl/limpet_cal_cmul.sv",
    "rtl/limpet_dop_dft.sv",
    "rtl/limpet_out_fifo.sv",
    "rtl/limpet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 26.667,
      "target_ns": 26.667
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "limpet_tb",
    "files": [
      "tb/limpet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=axi",
      "+test=stop",
      "+test=drain",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_host",
      "+test=cells",
      "+test=partial",
      "+test=damaged",
      "+test=port_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/limpet_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}