{
  "top": "agung_rxl",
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
    "rtl/link/rxl_link.sv",
    "rtl/top/rxl_error_counter.sv",
    "rtl/top/rxl_link_slice.sv",
    "rtl/top/rxl_register_port.sv",
    "rtl/top/rxl_register_access.sv",
    "rtl/top/rxl_token_return.sv",
    "rtl/top/rxl_reset_control.sv",
    "rtl/top/agung_rxl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agung_rxl_tb",
    "files": [
      "tb/rxl_tb_pkg.sv",
      "tb/agung_rxl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=errors",
      "+test=link_faults",
      "+test=registers",
      "+test=full_buffer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agung_rxl_model/link.py",
  "macros": [
    "fakeram7_64x256",
    "rxl_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/agung_rxl_func.sdc"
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
