{
  "top": "mdet",
  "files": [
    "rtl/mdet.sv",
    "rtl/mdet_bit_min.sv",
    "rtl/mdet_cand_eval.sv",
    "rtl/mdet_cdc_handshake.sv",
    "rtl/mdet_delay_line.sv",
    "rtl/mdet_det_candidate.sv",
    "rtl/mdet_det_issue.sv",
    "rtl/mdet_det_mult.sv",
    "rtl/mdet_det_track.sv",
    "rtl/mdet_detector.sv",
    "rtl/mdet_eq_lane.sv",
    "rtl/mdet_eq_taps.sv",
    "rtl/mdet_equalizer.sv",
    "rtl/mdet_pn_sine_rom.sv",
    "rtl/mdet_pn_track.sv",
    "rtl/mdet_qr.sv",
    "rtl/mdet_regs.sv",
    "rtl/mdet_reset_sync.sv",
    "rtl/mdet_sched.sv",
    "rtl/mdet_sched_seq.sv",
    "rtl/mdet_sob.sv",
    "rtl/mdet_sob_bank.sv",
    "rtl/mdet_sob_pack.sv",
    "rtl/mdet_sob_read.sv",
    "rtl/sky130/mdet_clock_gate.sv",
    "rtl/sky130/mdet_clock_mux.sv",
    "rtl/sky130/mdet_sram_512x32.sv",
    "rtl/sky130/mdet_sync.sv"
  ],
  "inc": [],
  "defines": {
    "MDET_SRAM_WORDS": "512"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdet_tb",
    "files": [
      "tb/mdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 9,
    "plusargs": [
      "+test=workload",
      "+test=streams",
      "+test=detector",
      "+test=qam16",
      "+test=jitter",
      "+test=backpressure",
      "+test=modchange",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=apply_resets",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mdet_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mdet_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
