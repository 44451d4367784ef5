{
  "top": "petrolina_vbi",
  "files": [
    "rtl/vbi_pkg.sv",
    "rtl/cg_cell.sv",
    "rtl/clk_duty_restore.sv",
    "rtl/clk_mux.sv",
    "rtl/dly_elem.sv",
    "rtl/frec.sv",
    "rtl/gather.sv",
    "rtl/gather_arb.sv",
    "rtl/gather_mult.sv",
    "rtl/lnk_fe.sv",
    "rtl/lnk_grp.sv",
    "rtl/lnk_rx.sv",
    "rtl/petrolina_vbi.sv",
    "rtl/reg_file.sv",
    "rtl/sched.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/up_copier.sv",
    "rtl/up_record.sv",
    "rtl/up_rx.sv",
    "rtl/up_tx.sv",
    "rtl/uplink.sv",
    "rtl/vbi_clkrst.sv",
    "rtl/vbi_core.sv",
    "rtl/vbi_rst_pipe.sv",
    "rtl/vbi_rst_sync.sv",
    "rtl/vbi_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_b",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "up_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "petrolina_tb",
    "files": [
      "tb/vbi_tb_pkg.sv",
      "tb/submodule_model.sv",
      "tb/arm_model.sv",
      "tb/spi_master.sv",
      "tb/petrolina_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cal_cases.hex",
      "tests/cases/frame_cases.hex",
      "tests/cases/crc16_cases.hex",
      "tests/cases/crc32_cases.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_a",
      "+test=workload_b",
      "+test=rate_switch",
      "+test=reply_errors",
      "+test=block_errors",
      "+test=alignment",
      "+test=spi",
      "+test=trip",
      "+test=resets",
      "+test=protocol",
      "+test=expiry_race",
      "+test=tx_stall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "ref/vbi_ref.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/petrolina_vbi.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
