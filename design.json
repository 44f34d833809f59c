{
  "top": "fold_resolver",
  "files": [
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/bit_sync.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x32.v",
    "rtl/sine_cosine.v",
    "rtl/list_writer.v",
    "rtl/association_engine.v",
    "rtl/phase_compensator.v",
    "rtl/zoom_lane.v",
    "rtl/peak_interpolator.v",
    "rtl/result_output.v",
    "rtl/register_file.v",
    "rtl/register_port.v",
    "rtl/fold_resolver.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fold_resolver_tb",
    "files": [
      "tb/stream_checker.sv",
      "tb/register_checker.sv",
      "tb/fold_resolver_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=back_to_back",
      "+test=backpressure +seed=2",
      "+test=framing +seed=3",
      "+test=dense",
      "+test=fullscale +seed=4",
      "+test=sweep +seed=5",
      "+test=registers +seed=6",
      "+test=core_reset +seed=7 +then=cut_packet",
      "+test=reg_reset +seed=8",
      "+test=edges +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fold_resolver_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
