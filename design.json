{
  "top": "sopot_tse",
  "files": [
    "rtl/sopot_tse_pkg.sv",
    "rtl/sopot_tse.sv",
    "rtl/tse_aes_round.sv",
    "rtl/tse_aes_sbox.sv",
    "rtl/tse_apb_regs.sv",
    "rtl/tse_cipher.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_ctx_file.sv",
    "rtl/tse_egress.sv",
    "rtl/tse_fifo.sv",
    "rtl/tse_ghash.sv",
    "rtl/tse_icrc.sv",
    "rtl/tse_keystream.sv",
    "rtl/tse_qp_tables.sv",
    "rtl/tse_req_intake.sv",
    "rtl/tse_reset_sync.sv",
    "rtl/tse_segmenter.sv",
    "rtl/tse_skid.sv",
    "rtl/tse_sram_256x128.sv",
    "rtl/tse_sram_256x64.sv",
    "rtl/tse_sync.sv"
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
      "period_ns": 5,
      "target_ns": 5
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
    "top": "sopot_tse_tb",
    "files": [
      "tb/sopot_tse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=tlast",
      "+test=stalls +seed=1",
      "+test=contexts",
      "+test=rekey",
      "+test=aba",
      "+test=variant",
      "+test=resets +reset=core",
      "+test=resets +reset=apb",
      "+test=resets +reset=both",
      "+test=resets +reset=command"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
