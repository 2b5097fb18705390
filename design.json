{
  "top": "mullan_rxe",
  "files": [
    "rtl/mrx_aes_ring.sv",
    "rtl/mrx_aes_round.sv",
    "rtl/mrx_axil.sv",
    "rtl/mrx_clkrst.sv",
    "rtl/mrx_clmul.sv",
    "rtl/mrx_clock_gate.sv",
    "rtl/mrx_context.sv",
    "rtl/mrx_crc32c.sv",
    "rtl/mrx_ctl_bridge.sv",
    "rtl/mrx_decrypt.sv",
    "rtl/mrx_egress.sv",
    "rtl/mrx_fifo.sv",
    "rtl/mrx_ghash.sv",
    "rtl/mrx_ingress.sv",
    "rtl/mrx_pdu.sv",
    "rtl/mrx_record.sv",
    "rtl/mrx_reset_sync.sv",
    "rtl/mrx_resync.sv",
    "rtl/mrx_sbox.sv",
    "rtl/mrx_sram_256x128.sv",
    "rtl/mrx_sram_256x64.sv",
    "rtl/mullan_rxe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mullan_rxe_tb",
    "files": [
      "tb/mullan_rxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=resets",
      "+test=resync",
      "+test=split",
      "+test=errors",
      "+test=types",
      "+test=commands",
      "+test=small",
      "+test=backpressure",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mullan_rxe_func.sdc",
      "constraints/mullan_rxe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
