{
  "top": "arbroath_evl",
  "files": [
    "rtl/evl_pkg.sv",
    "rtl/evl_ver_pkg.sv",
    "rtl/arbroath_evl.sv",
    "rtl/evl_bit_packer.sv",
    "rtl/evl_buffer.sv",
    "rtl/evl_clock_gate.sv",
    "rtl/evl_config.sv",
    "rtl/evl_crc32_fold.sv",
    "rtl/evl_crc_combine.sv",
    "rtl/evl_dec_hdr.sv",
    "rtl/evl_drain.sv",
    "rtl/evl_drain_output.sv",
    "rtl/evl_drain_realign.sv",
    "rtl/evl_fill_group.sv",
    "rtl/evl_fse_build.sv",
    "rtl/evl_fse_desc.sv",
    "rtl/evl_fse_params.sv",
    "rtl/evl_fse_step.sv",
    "rtl/evl_fse_table.sv",
    "rtl/evl_hdr_write.sv",
    "rtl/evl_huf_build.sv",
    "rtl/evl_huf_dec.sv",
    "rtl/evl_huf_enc.sv",
    "rtl/evl_huf_lane.sv",
    "rtl/evl_ingress.sv",
    "rtl/evl_ingress_skid.sv",
    "rtl/evl_mbist.sv",
    "rtl/evl_mbist_link.sv",
    "rtl/evl_reset_sync.sv",
    "rtl/evl_row_reader.sv",
    "rtl/evl_seq_dec.sv",
    "rtl/evl_seq_enc.sv",
    "rtl/evl_seq_table_build.sv",
    "rtl/evl_sram_256x256.sv",
    "rtl/evl_sram_256x32.sv",
    "rtl/evl_sram_64x21.sv",
    "rtl/evl_sram_collar.sv",
    "rtl/evl_sync.sv",
    "rtl/evl_tap.sv",
    "rtl/evl_tap_status.sv",
    "rtl/evl_ver_arbiter.sv",
    "rtl/evl_verify.sv",
    "rtl/evl_verify_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arbroath_evl_tb",
    "files": [
      "tb/arbroath_evl_tb_pkg.sv",
      "tb/arbroath_evl_tb_tap.sv",
      "tb/arbroath_evl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors",
      "tests/cases/rules/vectors"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=config +seed=3",
      "+test=errors",
      "+test=overflow_inject",
      "+test=core_reset",
      "+test=tap_reset",
      "+test=bist",
      "+test=bist_fault +macro_fault=g_region[1] +macro_fault_kind=bridge +macro_fault_row=3 +macro_fault_bit=180 +fail_bit=1",
      "+test=limits",
      "+test=mixed",
      "+test=corrupt +macro_fault=g_region +macro_fault_kind=flip +macro_fault_row=140 +macro_fault_bit=19 +halt_fault_tag=09 +halt_fault_row=244 +halt_fault_bit=100"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/evl_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}