{
  "top": "focsani",
  "files": [
    "rtl/focsani_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sine_table.sv",
    "rtl/conjugate_multiply.sv",
    "rtl/reset_control.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/csr.sv",
    "rtl/sequencer.sv",
    "rtl/tone_ingress.sv",
    "rtl/zc_generator.sv",
    "rtl/descrambler.sv",
    "rtl/bank_writer.sv",
    "rtl/tone_buffer.sv",
    "rtl/correlator.sv",
    "rtl/cordic.sv",
    "rtl/phase_fitter.sv",
    "rtl/derotator.sv",
    "rtl/interleaver.sv",
    "rtl/focsani.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "aclk",
      "period_ns": 1.808,
      "target_ns": 1.808
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "focsani_tb",
    "files": [
      "tb/focsani_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=mixed",
      "+test=clipped",
      "+test=narrow",
      "+test=axi",
      "+test=resets",
      "+test=backpressure +seed=1",
      "+test=malformed",
      "+test=phase_wrap",
      "+test=early_commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/focsani_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
