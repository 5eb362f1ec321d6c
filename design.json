{
  "top": "sagaing_cabac",
  "files": [
    "rtl/cabac_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bin_engine.sv",
    "rtl/bs_emulation.sv",
    "rtl/bs_window.sv",
    "rtl/sram_128x64.sv",
    "rtl/bs_frontend.sv",
    "rtl/coef_fifo.sv",
    "rtl/ctx_group_mux.sv",
    "rtl/ctx_init_table.sv",
    "rtl/sram_64x28.sv",
    "rtl/ctx_store.sv",
    "rtl/res_levels.sv",
    "rtl/res_run.sv",
    "rtl/res_parse.sv",
    "rtl/test_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/residual_dec.sv",
    "rtl/ring_counter.sv",
    "rtl/sync_bit.sv",
    "rtl/ring_node.sv",
    "rtl/syn_fifo.sv",
    "rtl/seq_bypass.sv",
    "rtl/seq_ctu_walk.sv",
    "rtl/seq_history.sv",
    "rtl/seq_intra_mode.sv",
    "rtl/seq_param.sv",
    "rtl/seq_records.sv",
    "rtl/syntax_seq.sv",
    "rtl/sagaing_cabac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sagaing_cabac_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_bitstream_source.sv",
      "tb/tb_syntax_checker.sv",
      "tb/tb_coef_checker.sv",
      "tb/tb_ring_master.sv",
      "tb/sagaing_cabac_tb.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20.0,
    "plusargs": [
      "+case=workload +traffic=full",
      "+case=intra +traffic=random +reset=ring +seed=2",
      "+case=inter +traffic=random +reset=core +seed=3",
      "+case=wpp_dependent +traffic=random +seed=4",
      "+case=tiles +traffic=random +seed=5",
      "+case=main10_pcm +traffic=random +seed=6",
      "+case=errors +traffic=random +seed=7",
      "+case=dc32 +traffic=coef_stall +seed=8",
      "+case=last_suffix +traffic=random +seed=9",
      "+case=resolution +traffic=random +reset=core +reset_percent=5 +seed=10",
      "+case=short +traffic=coef_stall +reset=core +scan=capture +seed=11",
      "+case=errors +traffic=coef_stall +reset=ring +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/syntax.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sagaing_cabac.sdc"
    ]
  },
  "goal": {
    "figure": "bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
