{
  "top": "kottayam_abd",
  "files": [
    "rtl/abd_pkg.sv",
    "rtl/abd_sram_256x32.sv",
    "rtl/abd_clock_gate.sv",
    "rtl/abd_sync.sv",
    "rtl/abd_reset_sync.sv",
    "rtl/abd_sequence_rom.sv",
    "rtl/abd_nco.sv",
    "rtl/abd_rotator.sv",
    "rtl/abd_correlator.sv",
    "rtl/abd_metric.sv",
    "rtl/abd_hypothesis.sv",
    "rtl/abd_sample_in.sv",
    "rtl/abd_sample_buffer.sv",
    "rtl/abd_metric_buffer.sv",
    "rtl/abd_peak_picker.sv",
    "rtl/abd_search_ctrl.sv",
    "rtl/abd_channel_est.sv",
    "rtl/abd_prefix_adder.sv",
    "rtl/abd_freq_loop.sv",
    "rtl/abd_equalizer.sv",
    "rtl/abd_report.sv",
    "rtl/abd_ring.sv",
    "rtl/kottayam_abd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.307, "target_ns": 12.307},
    {"port": "clk_ring", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kottayam_abd_tb",
    "files": ["tb/kottayam_abd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload", "+test=echo", "+test=lags", "+test=doppler",
      "+test=threshold", "+test=mask", "+test=core_reset", "+test=ring_reset",
      "+test=resets", "+test=overrun", "+test=backpressure", "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/abd_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/kottayam_abd/setup.tcl", "sdc": ["constraints/kottayam_abd.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
