{
  "top": "ebro_xpe",
  "files": [
    "rtl/xpe_pkg.sv",
    "rtl/xpe_clock_mux.sv",
    "rtl/xpe_clock_gate.sv",
    "rtl/xpe_reset_sync.sv",
    "rtl/xpe_sync.sv",
    "rtl/xpe_sram_256x128.sv",
    "rtl/xpe_regfile_64x64.sv",
    "rtl/xpe_ingress.sv",
    "rtl/xpe_reorder_queue.sv",
    "rtl/xpe_steer.sv",
    "rtl/xpe_parity_bank.sv",
    "rtl/xpe_slot_table.sv",
    "rtl/xpe_flush.sv",
    "rtl/xpe_egress_fifo.sv",
    "rtl/xpe_scoreboard.sv",
    "rtl/xpe_sched_if.sv",
    "rtl/xpe_release_if.sv",
    "rtl/xpe_csr.sv",
    "rtl/xpe_readret_pipe.sv",
    "rtl/ebro_xpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "nand_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "nand_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ebro_xpe_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeregfile_64x64.v",
      "model/xpe_ref_model.sv",
      "tb/ebro_xpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=stripes",
      "+test=scoreboard",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=nand_reset",
      "+test=csr",
      "+test=readret",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xpe_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
