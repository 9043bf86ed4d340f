{
  "top": "if_detector",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/nco.sv",
    "rtl/mixer.sv",
    "rtl/cic.sv",
    "rtl/fir.sv",
    "rtl/coef_store.sv",
    "rtl/front_end.sv",
    "rtl/ratio.sv",
    "rtl/average.sv",
    "rtl/level.sv",
    "rtl/settle.sv",
    "rtl/sequencer.sv",
    "rtl/result_fifo.sv",
    "rtl/regs.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_if.sv",
    "rtl/if_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "if_detector_tb",
    "files": [
      "tb/if_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=load",
      "+test=sweep",
      "+test=reverse",
      "+test=backpressure",
      "+test=level",
      "+test=resets",
      "+test=handshake",
      "+test=scaling",
      "+test=saturation +verilator+rand+reset+1",
      "+test=settle",
      "+test=transient"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ifd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_cycles",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
