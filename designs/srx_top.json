{
  "top": "srx_top",
  "files": [
    "rtl/srx_pkg.sv",
    "rtl/srx_sync.sv",
    "rtl/srx_clock_gate.sv",
    "rtl/srx_clock_mux.sv",
    "rtl/srx_sram.sv",
    "rtl/srx_elastic_buffer.sv",
    "rtl/srx_fir.sv",
    "rtl/srx_slicer.sv",
    "rtl/srx_gradient.sv",
    "rtl/srx_slice.sv",
    "rtl/srx_ahb_port.sv",
    "rtl/srx_command_sync.sv",
    "rtl/srx_status_sync.sv",
    "rtl/srx_sequencer.sv",
    "rtl/srx_train_ref.sv",
    "rtl/srx_preset_loader.sv",
    "rtl/srx_snapshot_writer.sv",
    "rtl/srx_error_monitor.sv",
    "rtl/srx_control.sv",
    "rtl/srx_clocks.sv",
    "rtl/srx_reset.sv",
    "rtl/srx_wrap.sv",
    "rtl/srx_half_sum.sv",
    "rtl/srx_gradient_reduce.sv",
    "rtl/srx_accumulators.sv",
    "rtl/srx_tap_broadcast.sv",
    "rtl/srx_decision_gather.sv",
    "rtl/srx_freeze.sv",
    "rtl/srx_spine_registers.sv",
    "rtl/srx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_adc[0]",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_adc[1]",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_adc[2]",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_adc[3]",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_adc[4]",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_adc[5]",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_adc[6]",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_adc[7]",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_fab",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "srx_tb",
    "files": [
      "tb/srx_tb_pkg.sv",
      "tb/srx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=regs +seed=1",
      "+test=workload +seed=2",
      "+test=train_converge +seed=3",
      "+test=dd_track +seed=4",
      "+test=cross_term +seed=5",
      "+test=freeze +seed=6",
      "+test=loop +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=eb_phases +seed=9",
      "+test=lane_skew +seed=10",
      "+test=offset_search +seed=11",
      "+test=busy_windows +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srx_model.py",
  "macros": [
    "fakeregfile_128x64",
    "srx_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fec_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}