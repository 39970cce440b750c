{
  "top": "txbuf",
  "files": [
    "rtl/txb_pkg.sv",
    "rtl/txb_sync.sv",
    "rtl/txb_rst_sync.sv",
    "rtl/txb_icg.sv",
    "rtl/txb_clk_fwd.sv",
    "rtl/txb_sram_1rw_256x256.sv",
    "rtl/txb_rf_2p_128x64.sv",
    "rtl/txb_rf_2p_64x64.sv",
    "rtl/txb_regs.sv",
    "rtl/txb_stats.sv",
    "rtl/txb_pause.sv",
    "rtl/txb_desc_fetch.sv",
    "rtl/txb_frame_fetch.sv",
    "rtl/txb_aligner.sv",
    "rtl/txb_page_mgr.sv",
    "rtl/txb_bank.sv",
    "rtl/txb_sched.sv",
    "rtl/txb_egress.sv",
    "rtl/txbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.1334,
      "target_ns": 2.1334
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txbuf_tb",
    "files": [
      "tb/txb_grant_check.sv",
      "tb/txbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed +seed=1",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=errors +seed=3",
      "+test=pause +seed=4",
      "+test=resets +seed=5",
      "+test=handshake_resets +seed=6",
      "+test=pacing +seed=7",
      "+test=workload +seed=8",
      "+test=single_class +seed=9",
      "+test=all_busy +seed=10",
      "+test=scan_resets +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txbuf_ref.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
