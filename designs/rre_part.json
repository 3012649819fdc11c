{
  "top": "rre_part",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_sram_64x256.sv",
    "rtl/rre_sram_64x28.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_ecc_enc.sv",
    "rtl/rre_ecc_dec.sv",
    "rtl/rre_part_lreq.sv",
    "rtl/rre_part_issue.sv",
    "rtl/rre_part_rsp.sv",
    "rtl/rre_part_gather.sv",
    "rtl/rre_part_lout.sv",
    "rtl/rre_part_banks.sv",
    "rtl/rre_part.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rre_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/rre_sram_256x64.sv",
      "rtl/rre_sync.sv",
      "rtl/rre_rst_sync.sv",
      "rtl/rre_rx_dec.sv",
      "rtl/rre_req_first.sv",
      "rtl/rre_ord_q.sv",
      "rtl/rre_dep_sb.sv",
      "rtl/rre_rel_arb.sv",
      "rtl/rre_line_split.sv",
      "rtl/rre_rsp_merge.sv",
      "rtl/rre_apb_regs.sv",
      "rtl/rre_top.sv",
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
      "rtl",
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
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rre_part.tcl",
    "sdc": [
      "flow/sdc/rre_part.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}