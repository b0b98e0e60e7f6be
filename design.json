{
  "top": "arvensis_vpp",
  "files": [
    "rtl/config/2tap/vpp_config_pkg.sv",
    "rtl/common/vpp_clock_gate.sv",
    "rtl/common/vpp_mbist.sv",
    "rtl/common/vpp_mbist_collar.sv",
    "rtl/common/vpp_reset_sync.sv",
    "rtl/common/vpp_skid.sv",
    "rtl/common/vpp_slot_pkg.sv",
    "rtl/common/vpp_sync.sv",
    "rtl/slice/vpp_block_classifier.sv",
    "rtl/slice/vpp_chroma_fetch.sv",
    "rtl/slice/vpp_colour_converter.sv",
    "rtl/slice/vpp_column_buffer.sv",
    "rtl/slice/vpp_csa_tree.sv",
    "rtl/slice/vpp_deblock_filter.sv",
    "rtl/slice/vpp_deblock_pixel.sv",
    "rtl/slice/vpp_deinterlacer.sv",
    "rtl/slice/vpp_gamma.sv",
    "rtl/slice/vpp_head_regs.sv",
    "rtl/slice/vpp_horizontal_scaler.sv",
    "rtl/slice/vpp_input_queue.sv",
    "rtl/slice/vpp_input_side.sv",
    "rtl/slice/vpp_interpolator.sv",
    "rtl/slice/vpp_line_plan.sv",
    "rtl/slice/vpp_line_timing.sv",
    "rtl/slice/vpp_luma_fetch.sv",
    "rtl/slice/vpp_output_side.sv",
    "rtl/slice/vpp_poly_filter.sv",
    "rtl/slice/vpp_read_queue.sv",
    "rtl/slice/vpp_scaler_coeffs.sv",
    "rtl/slice/vpp_slice.sv",
    "rtl/slice/vpp_sram_1024x32.sv",
    "rtl/slice/vpp_unpacker.sv",
    "rtl/top/arvensis_vpp.sv",
    "rtl/top/vpp_apb_slave.sv",
    "rtl/top/vpp_cfg_master.sv",
    "rtl/top/vpp_core_reset.sv",
    "rtl/top/vpp_fifo_reader.sv",
    "rtl/top/vpp_ingress.sv",
    "rtl/top/vpp_line_lock.sv",
    "rtl/top/vpp_mbist_regs.sv",
    "rtl/top/vpp_sram_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "arvensis_vpp_tb",
    "files": [
      "model/vpp_model_pkg.sv",
      "tb/arvensis_vpp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=interlaced",
      "+test=backpressure",
      "+test=ingress_stall",
      "+test=core_reset,reset_cut",
      "+test=apb_reset",
      "+test=registers",
      "+test=overrun_underflow",
      "+test=sparse_ingress",
      "+test=power_up,mbist",
      "+test=mbist_refused",
      "+test=mbist_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vpp_model_pkg.sv",
  "macros": [
    "vpp_slice",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/arvensis_vpp/setup.tcl",
    "sdc": [
      "constraints/arvensis_vpp/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Algorithm and Architecture for Post-Processor in HDTV"
    ]
  }
}
