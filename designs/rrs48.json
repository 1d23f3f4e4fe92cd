{
  "top": "rrs",
  "files": [
    "rtl/rrs_sync.sv",
    "rtl/rrs_reset_sync.sv",
    "rtl/rrs_clock_gate.sv",
    "rtl/rrs_sram_256x32.sv",
    "rtl/rrs_sram_512x32.sv",
    "rtl/rrs_ring_node.sv",
    "rtl/rrs_ring_if.sv",
    "rtl/rrs_accept_queue.sv",
    "rtl/rrs_admit.sv",
    "rtl/rrs_bank.sv",
    "rtl/rrs_busy_rx.sv",
    "rtl/rrs_frame_fifo.sv",
    "rtl/rrs_reconcile.sv",
    "rtl/rrs_tx_launch.sv",
    "rtl/rrs_req_tx.sv",
    "rtl/rrs_history.sv",
    "rtl/rrs.sv"
  ],
  "inc": [],
  "defines": {
    "RRS_LINKS": "48"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "rx_fclk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrs_tb",
    "files": [
      "tb/rrs_front_end.sv",
      "tb/rrs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 180,
    "plusargs": [
      "+test=workload",
      "+test=holds",
      "+test=review",
      "+test=reconcile",
      "+test=last_bank",
      "+test=resets",
      "+test=reset_random",
      "+test=frames",
      "+test=ring",
      "+test=bursts_exact7",
      "+test=frames_resets +seed=2",
      "+test=kills_frame_losses"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rrs_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rrs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_accept",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
