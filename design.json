{
  "top": "hawfinch",
  "files": [
    "rtl/hf_pkg.sv",
    "rtl/hawfinch.sv",
    "rtl/hf_beat_hold.sv",
    "rtl/hf_chain_table.sv",
    "rtl/hf_clock_gate.sv",
    "rtl/hf_control.sv",
    "rtl/hf_core_status.sv",
    "rtl/hf_decide.sv",
    "rtl/hf_engine.sv",
    "rtl/hf_event_cdc.sv",
    "rtl/hf_fold.sv",
    "rtl/hf_handshake.sv",
    "rtl/hf_hash.sv",
    "rtl/hf_head_table.sv",
    "rtl/hf_lookahead.sv",
    "rtl/hf_match.sv",
    "rtl/hf_packer.sv",
    "rtl/hf_packer_fifo.sv",
    "rtl/hf_ram_256x128.sv",
    "rtl/hf_recon_ingress.sv",
    "rtl/hf_regfile_128x64.sv",
    "rtl/hf_regs.sv",
    "rtl/hf_reset_hold.sv",
    "rtl/hf_reset_sync.sv",
    "rtl/hf_schedule.sv",
    "rtl/hf_source_buffer.sv",
    "rtl/hf_source_span.sv",
    "rtl/hf_src_ingress.sv",
    "rtl/hf_string_rate.sv",
    "rtl/hf_sync.sv",
    "rtl/hf_walker.sv",
    "rtl/hf_window.sv",
    "rtl/hf_window_span.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hawfinch_tb",
    "files": [
      "tb/hawfinch_tb_pkg.sv",
      "tb/hawfinch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=framing",
      "+test=errors",
      "+test=recon",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=frontier +seed=3",
      "+test=ends +seed=4",
      "+test=stalls +seed=5 +ec_drain=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hawfinch_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/hawfinch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
