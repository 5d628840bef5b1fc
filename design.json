{
  "top": "dalea_brg",
  "files": [
    "rtl/brg_pkg.sv",
    "rtl/brg_sync.sv",
    "rtl/brg_reset_sync.sv",
    "rtl/brg_clock_gate.sv",
    "rtl/brg_event_sync.sv",
    "rtl/brg_handshake_sync.sv",
    "rtl/brg_lane_align.sv",
    "rtl/brg_line_tagger.sv",
    "rtl/brg_line_counter.sv",
    "rtl/brg_skew_fifo.sv",
    "rtl/brg_deskew.sv",
    "rtl/brg_reorder_queue.sv",
    "rtl/brg_write_sched.sv",
    "rtl/brg_write_xbar.sv",
    "rtl/brg_sram_bank.sv",
    "rtl/brg_bank.sv",
    "rtl/brg_line_ctrl.sv",
    "rtl/brg_read_ctrl.sv",
    "rtl/brg_gather.sv",
    "rtl/brg_crc16.sv",
    "rtl/brg_ecc.sv",
    "rtl/brg_packer.sv",
    "rtl/brg_ahb_regs.sv",
    "rtl/brg_cfg_cdc.sv",
    "rtl/dalea_brg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "rx_clk",
      "period_ns": 20.83,
      "target_ns": 20.83
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dalea_brg_tb",
    "files": [
      "tb/dalea_brg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_interleaved",
      "+test=workload_block",
      "+test=r1_edge",
      "+test=r6",
      "+test=r7",
      "+test=offsets",
      "+test=cfg_change",
      "+test=phy",
      "+test=resets",
      "+test=regs",
      "+test=narrow",
      "+test=lock_loss_lines"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dalea_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/grade_78mhz.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
