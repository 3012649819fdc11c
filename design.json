{
  "top": "rre_top",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_sram_256x64.sv",
    "rtl/rre_sram_64x256.sv",
    "rtl/rre_sram_64x28.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_sync.sv",
    "rtl/rre_rst_sync.sv",
    "rtl/rre_ecc_enc.sv",
    "rtl/rre_ecc_dec.sv",
    "rtl/rre_part_lreq.sv",
    "rtl/rre_part_issue.sv",
    "rtl/rre_part_rsp.sv",
    "rtl/rre_part_gather.sv",
    "rtl/rre_part_lout.sv",
    "rtl/rre_part_banks.sv",
    "rtl/rre_part.sv",
    "rtl/rre_rx_dec.sv",
    "rtl/rre_req_first.sv",
    "rtl/rre_ord_q.sv",
    "rtl/rre_dep_sb.sv",
    "rtl/rre_rel_arb.sv",
    "rtl/rre_line_split.sv",
    "rtl/rre_rsp_merge.sv",
    "rtl/rre_apb_regs.sv",
    "rtl/rre_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rre_tb",
    "files": [
      "sim/fakeram7_64x256.sv",
      "sim/fakeram7_64x28.sv",
      "sim/fakeram_256x64.sv",
      "tb/rre_tb_pkg.sv",
      "tb/rre_tb_link.sv",
      "tb/rre_tb_mem.sv",
      "tb/rre_tb_apb.sv",
      "tb/rre_tb_scoreboard.sv",
      "tb/rre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=pool",
      "+test=starve +seed=1",
      "+test=starve +seed=2",
      "+test=mixed +seed=3",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=ecc",
      "+test=apb",
      "+test=order +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rre_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_64x28",
    "rre_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rre_top.tcl",
    "sdc": [
      "flow/sdc/rre_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}