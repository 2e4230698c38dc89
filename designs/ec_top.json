{
  "top": "ec_top",
  "files": [
    "rtl/cabac_table_data.sv",
    "rtl/vlc_table_data.sv",
    "rtl/bit_cat.sv",
    "rtl/bit_pack.sv",
    "rtl/blk_scan.sv",
    "rtl/cabac_arith.sv",
    "rtl/cabac_bin.sv",
    "rtl/cabac_ctx.sv",
    "rtl/coef_buf.sv",
    "rtl/ctx_init.sv",
    "rtl/ctx_store.sv",
    "rtl/ec_part.sv",
    "rtl/ec_top.sv",
    "rtl/hdr_fifo.sv",
    "rtl/mbist_compare.sv",
    "rtl/mbist_engine.sv",
    "rtl/mbist_march.sv",
    "rtl/mbist_seq.sv",
    "rtl/me_stage.sv",
    "rtl/merger.sv",
    "rtl/nbr_row.sv",
    "rtl/out_fifo.sv",
    "rtl/reg_core.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/se_sched.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_256x256.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/syn_in.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_ctrl.sv",
    "rtl/vlc_engine.sv",
    "rtl/vlc_tables.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ec_tb",
    "files": [
      "tb/tb_axis_check.sv",
      "tb/tb_me_check.sv",
      "tb/tb_qz_driver.sv",
      "tb/tb_reg_host.sv",
      "tb/tb_tap_host.sv",
      "tb/ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vlc_rate",
      "+test=cavlc +seed=1",
      "+test=vc1 +seed=2",
      "+test=cabac_mix +seed=3",
      "+test=mixed +seed=4",
      "+test=resets",
      "+test=passthrough",
      "+test=tap",
      "+test=regs",
      "+test=mbist",
      "+test=mbist_fail +stuck_path=dut.u_part2.u_nbr_row.u_sram.u_macro +stuck_bit=55 +stuck_path2=dut.u_part1.u_ctx_store.u_sram.u_macro +stuck_bit2=17 +stuck_path3=dut.u_part3.u_out_fifo.u_sram.u_macro +stuck_bit3=40"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/partition.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "fakeram_256x128",
    "ec_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/ec_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cabac_bins_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}