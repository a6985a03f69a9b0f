{
  "top": "rapla_frm",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_loss.sv",
    "rtl/desc_fifo.sv",
    "rtl/es_read.sv",
    "rtl/es_write.sv",
    "rtl/fcs_check.sv",
    "rtl/frm_align.sv",
    "rtl/frm_bip.sv",
    "rtl/frm_descramble.sv",
    "rtl/hdlc_delin.sv",
    "rtl/jtag_tap.sv",
    "rtl/line_core.sv",
    "rtl/line_counter.sv",
    "rtl/line_in.sv",
    "rtl/mbist_line.sv",
    "rtl/mbist_march.sv",
    "rtl/mbist_sys.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_tri.sv",
    "rtl/pb_arbiter.sv",
    "rtl/pkt_core.sv",
    "rtl/pkt_read.sv",
    "rtl/pkt_write.sv",
    "rtl/pl3_out.sv",
    "rtl/pos_core.sv",
    "rtl/pos_descramble.sv",
    "rtl/ptr_interp.sv",
    "rtl/reg_target.sv",
    "rtl/regs_line.sv",
    "rtl/regs_sys.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_channel.sv",
    "rtl/ring_if.sv",
    "rtl/spe_extract.sv",
    "rtl/sram_1p_1024x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/stat_counter.sv",
    "rtl/stats.sv",
    "rtl/sync_bit.sv",
    "rtl/rapla_frm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "line_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rapla_frm_tb",
    "files": [
      "model/rapla_model_pkg.sv",
      "tb/rapla_frm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=long",
      "+test=slowsys +sys_period_ps=13200",
      "+test=giant",
      "+test=hdlc",
      "+test=ring",
      "+test=jtag",
      "+test=losclk",
      "+test=resets",
      "+test=framing",
      "+test=pointer",
      "+test=bist_close"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rapla_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/rapla_frm.sdc"
    ]
  },
  "goal": {
    "figure": "payload_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}