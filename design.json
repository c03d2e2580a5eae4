{
  "top": "mpie",
  "files": [
    "rtl/mpie_reset_sync.sv",
    "rtl/mpie_clock_gate.sv",
    "rtl/mpie_root_gate.sv",
    "rtl/mpie_sram_256x128.sv",
    "rtl/mpie_sram_256x64.sv",
    "rtl/mpie_capture.sv",
    "rtl/mpie_align.sv",
    "rtl/mpie_corr_column.sv",
    "rtl/mpie_corr_array.sv",
    "rtl/mpie_accum.sv",
    "rtl/mpie_lag_mux.sv",
    "rtl/mpie_solver_mult.sv",
    "rtl/mpie_divider.sv",
    "rtl/mpie_result_fifo.sv",
    "rtl/mpie_solver.sv",
    "rtl/mpie_sequencer.sv",
    "rtl/mpie_regs.sv",
    "rtl/mpie_axi.sv",
    "rtl/mpie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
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
    "top": "mpie_tb",
    "files": [
      "tb/mpie_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reflections",
      "+test=average",
      "+test=threshold",
      "+test=repeat_extremes +seed=3",
      "+test=framing +seed=4",
      "+test=registers,reset_write,ties",
      "+test=reset_sweep,status_banks +seed=5",
      "+test=reset_traffic +seed=6",
      "+test=reset_solve +seed=7",
      "+test=idle",
      "+test=window_race,reset_window +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mpie_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mpie_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
