{
  "top": "weq_slice",
  "files": [
    "rtl/common/weq_pkg.sv",
    "rtl/common/weq_clock_gate.sv",
    "rtl/common/weq_reset_sync.sv",
    "rtl/common/weq_ring_stop.sv",
    "rtl/common/weq_sync.sv",
    "rtl/slice/weq_backrotate.sv",
    "rtl/slice/weq_booth_encoder.sv",
    "rtl/slice/weq_booth_selector.sv",
    "rtl/slice/weq_csa_full_adder.sv",
    "rtl/slice/weq_csa_half_adder.sv",
    "rtl/slice/weq_csa_tree.sv",
    "rtl/slice/weq_derotate.sv",
    "rtl/slice/weq_error.sv",
    "rtl/slice/weq_fir.sv",
    "rtl/slice/weq_gradient.sv",
    "rtl/slice/weq_regfile_32x46.sv",
    "rtl/slice/weq_slice.sv",
    "rtl/slice/weq_slice_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "weq_tb",
    "files": [
      "rtl/common/weq_pkg.sv",
      "rtl/macros/fakeram7_256x32.sv",
      "rtl/top/weq_carrier.sv",
      "rtl/top/weq_cos_table.sv",
      "rtl/top/weq_distributor.sv",
      "rtl/top/weq_exchange_detect.sv",
      "rtl/top/weq_phase_loop.sv",
      "rtl/top/weq_pilot_position.sv",
      "rtl/top/weq_pilot_ram.sv",
      "rtl/top/weq_reset_ctrl.sv",
      "rtl/top/weq_tap_accum.sv",
      "rtl/top/weq_tap_half.sv",
      "rtl/top/weq_top.sv",
      "rtl/top/weq_top_regs.sv",
      "rtl/top/weq_window_history.sv",
      "tb/weq_tb_pkg.sv",
      "tb/weq_ring_monitor.sv",
      "tb/weq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=acquisition",
      "+test=gaps",
      "+test=pilot9",
      "+test=pilot10",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=collisions",
      "+test=fullscale_tap",
      "+test=error45"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/equalizer.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/weq_slice.tcl",
    "sdc": [
      "constraints/weq_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
