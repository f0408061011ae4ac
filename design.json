{
  "top": "cdf_top",
  "files": [
    "rtl/common/cdf_pkg.sv",
    "rtl/common/cdf_clock_gate.sv",
    "rtl/common/cdf_march.sv",
    "rtl/common/cdf_regfile_64x64.sv",
    "rtl/common/cdf_reset_sync.sv",
    "rtl/common/cdf_sram_256x64.sv",
    "rtl/common/cdf_sram_64x256.sv",
    "rtl/common/cdf_sync.sv",
    "rtl/slice/cdf_compressor.sv",
    "rtl/slice/cdf_confirm.sv",
    "rtl/slice/cdf_decompressor.sv",
    "rtl/slice/cdf_fetch.sv",
    "rtl/slice/cdf_fifo.sv",
    "rtl/slice/cdf_fp_table.sv",
    "rtl/slice/cdf_line_extract.sv",
    "rtl/slice/cdf_load_register.sv",
    "rtl/slice/cdf_meta_cache.sv",
    "rtl/slice/cdf_owner.sv",
    "rtl/slice/cdf_packer.sv",
    "rtl/slice/cdf_read_service.sv",
    "rtl/slice/cdf_sequencer.sv",
    "rtl/slice/cdf_slice.sv",
    "rtl/top/cdf_crc_quarter.sv",
    "rtl/top/cdf_inflight.sv",
    "rtl/top/cdf_media.sv",
    "rtl/top/cdf_media_fifo.sv",
    "rtl/top/cdf_media_inbound.sv",
    "rtl/top/cdf_media_outbound.sv",
    "rtl/top/cdf_media_sweep.sv",
    "rtl/top/cdf_msg_xbar.sv",
    "rtl/top/cdf_reset_stage.sv",
    "rtl/top/cdf_ret_merge.sv",
    "rtl/top/cdf_round_robin.sv",
    "rtl/top/cdf_tap.sv",
    "rtl/top/cdf_top.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "media_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "tck",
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
      "port": "media_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdf_tb",
    "files": [
      "tb/cdf_tb_media.sv",
      "tb/cdf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/line_pool.hex",
      "tests/cases/directed_script.hex",
      "tests/cases/workload_lines.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_media",
      "+test=reset_tap",
      "+test=workload",
      "+test=incompressible",
      "+test=dedup_visible",
      "+test=bist",
      "+test=contention",
      "+test=write_order +ordered"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdf_ref.py",
  "macros": [
    "cdf_slice",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/cdf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
