{
  "top": "tcon_pixel",
  "files": [
    "build/eco/pol_inv/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcon_pixel_tb",
    "files": [
      "build/eco/pol_inv/src/tb/tcon_pixel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex",
      "build/eco/pol_inv/src/tests/cases/*.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=model +seed=2",
      "+test=resets +seed=3",
      "+test=tables +seed=4",
      "+test=framing +seed=5",
      "+test=settings +seed=6",
      "+test=stalls +seed=7",
      "+test=underflow +seed=8",
      "+test=narrow +seed=9",
      "+test=short +seed=10",
      "+test=random +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/pol_inv/src/model/tcon_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_in_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Designing a robust ring buffer FIFO in VHDL block RAM",
      "How to make an AXI FIFO in block RAM using the ready/valid handshake"
    ]
  }
}