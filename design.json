{
  "top": "fgm",
  "files": [
    "rtl/fgm_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/blk_bank.sv",
    "rtl/blk_buffer.sv",
    "rtl/blk_pair_fifo.sv",
    "rtl/cal_pages.sv",
    "rtl/cli_in.sv",
    "rtl/cli_out.sv",
    "rtl/clk_gate.sv",
    "rtl/dmp_core.sv",
    "rtl/dmp_nco.sv",
    "rtl/dmp_update.sv",
    "rtl/fgm.sv",
    "rtl/lrx_deskew.sv",
    "rtl/lrx_framer.sv",
    "rtl/lrx_lane.sv",
    "rtl/ltx_framer.sv",
    "rtl/ltx_lane.sv",
    "rtl/map_core.sv",
    "rtl/map_count.sv",
    "rtl/rf_128x64.sv",
    "rtl/ring_bus.sv",
    "rtl/ring_protocol.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_slave.sv",
    "rtl/rr_arbiter.sv",
    "rtl/rst_sync.sv",
    "rtl/sdm_array.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x34.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "rx_lane0_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_lane1_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_lane2_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_lane3_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "tx_line_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "port": "tx_rst_n",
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
    "top": "fgm_tb",
    "files": [
      "tb/fgm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 200,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=calendar",
      "+test=pages",
      "+test=errors",
      "+test=errors +fg_slots=20212",
      "+test=lanes",
      "+test=resets",
      "+test=ring",
      "+test=wide",
      "+test=wide +seed=3",
      "+test=pacing",
      "+test=rates"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fgm_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_client_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
