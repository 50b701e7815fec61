{
  "top": "csa_port",
  "files": [
    "rtl/common/async_fifo.v",
    "rtl/common/clock_gate.v",
    "rtl/common/crc32_next.v",
    "rtl/common/delay_cell.v",
    "rtl/common/reset_ctrl.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_1024x32.v",
    "rtl/common/sram_1024x64.v",
    "rtl/common/sram_256x32.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/xdom_guard.v",
    "rtl/port/cmd_stream.v",
    "rtl/port/csa_port.v",
    "rtl/port/dec_8b10b.v",
    "rtl/port/enc_8b10b.v",
    "rtl/port/link_ctrl.v",
    "rtl/port/local_resp.v",
    "rtl/port/pair_pipe.v",
    "rtl/port/port_ctrl.v",
    "rtl/port/port_regs.v",
    "rtl/port/port_rx.v",
    "rtl/port/port_tx.v",
    "rtl/port/ret_queue.v",
    "rtl/port/rx_align.v",
    "rtl/port/rx_buffer.v",
    "rtl/port/rx_capture.v",
    "rtl/port/rx_crc_check.v",
    "rtl/port/rx_delimit.v",
    "rtl/port/rx_header.v",
    "rtl/port/rx_os_detect.v",
    "rtl/port/rx_packer.v",
    "rtl/port/tx_cluster.v",
    "rtl/port/tx_framer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.412,
      "target_ns": 9.412
    },
    {
      "port": "rx_clk",
      "period_ns": 18.822,
      "target_ns": 18.822
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csa_tb",
    "files": [
      "rtl/top/ahb_bridge.v",
      "rtl/top/ahb_slave.v",
      "rtl/top/cmd_ingress.v",
      "rtl/top/core_regs.v",
      "rtl/top/csa_top.v",
      "rtl/top/desc_queue.v",
      "rtl/top/free_list.v",
      "rtl/top/replay_engine.v",
      "rtl/top/replay_sched.v",
      "rtl/top/ret_split.v",
      "rtl/top/ret_stage.v",
      "rtl/top/stage_bank.v",
      "rtl/top/stage_core.v",
      "rtl/top/stage_switch.v",
      "rtl/top/sts_router.v",
      "rtl/top/top_regs.v",
      "model/csa_ref_pkg.sv",
      "tb/csa_tb_pkg.sv",
      "tb/csa_link_model.sv",
      "tb/csa_device_model.sv",
      "tb/csa_ahb_master.sv",
      "tb/csa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=reset_rx",
      "+test=ordering",
      "+test=registers",
      "+test=status",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_min +seed=1",
      "+test=reset_sweep",
      "+test=reset_stopped",
      "+test=status_cut"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/csa_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/csa_port.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
