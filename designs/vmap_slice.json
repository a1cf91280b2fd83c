{
  "top": "vmap_slice",
  "files": [
    "rtl/common/vmap_pkg.sv",
    "rtl/common/vmap_clock_gate.sv",
    "rtl/common/vmap_march.sv",
    "rtl/common/vmap_reset_sync.sv",
    "rtl/common/vmap_sram_256x128.sv",
    "rtl/common/vmap_sync.sv",
    "rtl/slice/vmap_bank.sv",
    "rtl/slice/vmap_bank_command.sv",
    "rtl/slice/vmap_bank_completion.sv",
    "rtl/slice/vmap_bank_miss.sv",
    "rtl/slice/vmap_bank_overwrite.sv",
    "rtl/slice/vmap_bank_pack.sv",
    "rtl/slice/vmap_bank_rebuild.sv",
    "rtl/slice/vmap_bank_select.sv",
    "rtl/slice/vmap_bank_split.sv",
    "rtl/slice/vmap_bank_trim.sv",
    "rtl/slice/vmap_bank_walks.sv",
    "rtl/slice/vmap_bank_writeback.sv",
    "rtl/slice/vmap_slice.sv",
    "rtl/slice/vmap_slice_control.sv",
    "rtl/slice/vmap_slice_cpl_arbiter.sv",
    "rtl/slice/vmap_slice_fetch_arbiter.sv",
    "rtl/slice/vmap_slice_fill.sv",
    "rtl/slice/vmap_slice_queue.sv",
    "rtl/slice/vmap_slice_sender.sv",
    "rtl/slice/vmap_slice_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vmap_tb",
    "files": [
      "rtl/common/vmap_sram_256x64.sv",
      "rtl/common/vmap_sram_64x256.sv",
      "rtl/top/vmap_tap.sv",
      "rtl/top/vmap_top.sv",
      "rtl/top/vmap_top_arbiter.sv",
      "rtl/top/vmap_top_bist.sv",
      "rtl/top/vmap_top_bus_queue.sv",
      "rtl/top/vmap_top_cpl_buffer.sv",
      "rtl/top/vmap_top_cpl_merge.sv",
      "rtl/top/vmap_top_dispatch.sv",
      "rtl/top/vmap_top_fill_router.sv",
      "rtl/top/vmap_top_port_stage.sv",
      "rtl/top/vmap_top_queue.sv",
      "rtl/top/vmap_top_regfile.sv",
      "rtl/top/vmap_top_regport.sv",
      "rtl/top/vmap_top_request.sv",
      "rtl/top/vmap_top_reset.sv",
      "rtl/top/vmap_top_skid.sv",
      "rtl/top/vmap_top_volume_table.sv",
      "rtl/top/vmap_top_wb_arbiter.sv",
      "tb/vmap_ref_model.sv",
      "tb/vmap_memory_model.sv",
      "tb/vmap_reg_driver.sv",
      "tb/vmap_tap_driver.sv",
      "tb/vmap_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_volume_per_slice",
      "+test=slice_fill_rate",
      "+test=cold_miss_burst",
      "+test=reset_mid_fill",
      "+test=invalidate_fetch",
      "+test=overwrite_fill_slot",
      "+test=firmware_rebuild",
      "+test=resets",
      "+test=register_port",
      "+test=tap",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vmap_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/vmap_slice/vmap_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
