{
  "top": "srx_top",
  "files": [
    "build/eco/monitor_done/src/rtl/srx_pkg.sv",
    "build/eco/monitor_done/src/rtl/srx_sync.sv",
    "build/eco/monitor_done/src/rtl/srx_clock_gate.sv",
    "build/eco/monitor_done/src/rtl/srx_clock_mux.sv",
    "build/eco/monitor_done/src/rtl/srx_sram.sv",
    "build/eco/monitor_done/src/rtl/srx_elastic_buffer.sv",
    "build/eco/monitor_done/src/rtl/srx_fir.sv",
    "build/eco/monitor_done/src/rtl/srx_slicer.sv",
    "build/eco/monitor_done/src/rtl/srx_gradient.sv",
    "build/eco/monitor_done/src/rtl/srx_slice.sv",
    "build/eco/monitor_done/src/rtl/srx_ahb_port.sv",
    "build/eco/monitor_done/src/rtl/srx_command_sync.sv",
    "build/eco/monitor_done/src/rtl/srx_status_sync.sv",
    "build/eco/monitor_done/src/rtl/srx_sequencer.sv",
    "build/eco/monitor_done/src/rtl/srx_train_ref.sv",
    "build/eco/monitor_done/src/rtl/srx_preset_loader.sv",
    "build/eco/monitor_done/src/rtl/srx_snapshot_writer.sv",
    "build/eco/monitor_done/src/rtl/srx_error_monitor.sv",
    "build/eco/monitor_done/src/rtl/srx_control.sv",
    "build/eco/monitor_done/src/rtl/srx_clocks.sv",
    "build/eco/monitor_done/src/rtl/srx_reset.sv",
    "build/eco/monitor_done/src/rtl/srx_wrap.sv",
    "build/eco/monitor_done/src/rtl/srx_half_sum.sv",
    "build/eco/monitor_done/src/rtl/srx_gradient_reduce.sv",
    "build/eco/monitor_done/src/rtl/srx_accumulators.sv",
    "build/eco/monitor_done/src/rtl/srx_tap_broadcast.sv",
    "build/eco/monitor_done/src/rtl/srx_decision_gather.sv",
    "build/eco/monitor_done/src/rtl/srx_freeze.sv",
    "build/eco/monitor_done/src/rtl/srx_spine_registers.sv",
    "build/eco/monitor_done/src/rtl/srx_top.sv"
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
      "build/eco/monitor_done/src/tb/srx_tb_pkg.sv",
      "build/eco/monitor_done/src/tb/srx_tb.sv"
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
