{
  "top": "mctf",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/axi_channel_buffer.sv",
    "rtl/axi_fifo.sv",
    "rtl/axi_master.sv",
    "rtl/axi_read_buffer.sv",
    "rtl/axi_read_channel.sv",
    "rtl/axi_write_buffer.sv",
    "rtl/axi_write_channel.sv",
    "rtl/axi_write_response.sv",
    "rtl/bgest.sv",
    "rtl/bgest_control.sv",
    "rtl/bgest_decimate.sv",
    "rtl/bgest_lane.sv",
    "rtl/bgest_load.sv",
    "rtl/bgest_minimum.sv",
    "rtl/bgest_sequence.sv",
    "rtl/bgest_window.sv",
    "rtl/blend.sv",
    "rtl/blend_align.sv",
    "rtl/blend_datapath.sv",
    "rtl/blend_dref_req.sv",
    "rtl/blend_hold.sv",
    "rtl/blend_ktable.sv",
    "rtl/blend_line_req.sv",
    "rtl/blend_pack.sv",
    "rtl/blend_ref_req.sv",
    "rtl/blend_vectors.sv",
    "rtl/devtrk.sv",
    "rtl/devtrk_capture.sv",
    "rtl/devtrk_frame.sv",
    "rtl/devtrk_lane.sv",
    "rtl/devtrk_minimum.sv",
    "rtl/devtrk_position.sv",
    "rtl/devtrk_reader.sv",
    "rtl/devtrk_segment.sv",
    "rtl/devtrk_sequencer.sv",
    "rtl/devtrk_template.sv",
    "rtl/pix_in.sv",
    "rtl/regs.sv",
    "rtl/regs_file.sv",
    "rtl/regs_frame.sv",
    "rtl/regs_port_core.sv",
    "rtl/regs_port_reg.sv",
    "rtl/ridge.sv",
    "rtl/ridge_eigen.sv",
    "rtl/ridge_horiz.sv",
    "rtl/ridge_isqrt.sv",
    "rtl/ridge_linebuf.sv",
    "rtl/ridge_pack.sv",
    "rtl/ridge_vert.sv",
    "rtl/mctf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mctf_tb",
    "files": [
      "tb/mctf_tb_pkg.sv",
      "tb/frame_checker.sv",
      "tb/frame_store.sv",
      "tb/pixel_source.sv",
      "tb/reg_host.sv",
      "tb/irq_monitor.sv",
      "tb/mctf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=first_frame",
      "+test=resets",
      "+test=write_stalls",
      "+test=frame_errors",
      "+test=registers",
      "+test=borders",
      "+test=back_to_back",
      "+test=tracking",
      "+test=band",
      "+test=late_band",
      "+test=interrupts",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mctf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mctf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_done_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}