{
  "top": "rxl_link",
  "files": [
    "rtl/common/rxl_clock_gate.sv",
    "rtl/common/rxl_sync.sv",
    "rtl/common/rxl_reset_sync.sv",
    "rtl/common/rxl_sram_64x256.sv",
    "rtl/link/rxl_crc16.sv",
    "rtl/link/rxl_descrambler.sv",
    "rtl/link/rxl_bit_aligner.sv",
    "rtl/link/rxl_deskew_fifo.sv",
    "rtl/link/rxl_lane.sv",
    "rtl/link/rxl_deskew_control.sv",
    "rtl/link/rxl_flit_aligner.sv",
    "rtl/link/rxl_flit_accept.sv",
    "rtl/link/rxl_link_control.sv",
    "rtl/link/rxl_staging_register.sv",
    "rtl/link/rxl_rx_buffer.sv",
    "rtl/link/rxl_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxl_link_tb",
    "files": [
      "tb/rxl_tb_pkg.sv",
      "tb/rxl_link_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=credit_loop",
      "+test=latency",
      "+test=full_buffer",
      "+test=retry",
      "+test=deskew",
      "+test=link_faults",
      "+test=flit_aligner",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agung_rxl_model/link.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rxl_link_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
