{
  "top": "mbd",
  "files": [
    "rtl/mbd.sv",
    "rtl/mbd_clock_gate.sv",
    "rtl/mbd_clock_mux.sv",
    "rtl/mbd_clocking.sv",
    "rtl/mbd_descriptor_queue.sv",
    "rtl/mbd_egress_eb.sv",
    "rtl/mbd_egress_s6.sv",
    "rtl/mbd_fragment_lane.sv",
    "rtl/mbd_fragmenter.sv",
    "rtl/mbd_handshake.sv",
    "rtl/mbd_ingress.sv",
    "rtl/mbd_packet_buffer.sv",
    "rtl/mbd_parser.sv",
    "rtl/mbd_ring_node.sv",
    "rtl/mbd_scheduler.sv",
    "rtl/mbd_sram_1p_512x64.sv",
    "rtl/mbd_sram_2p_256x32.sv",
    "rtl/mbd_sram_2p_512x32.sv",
    "rtl/mbd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_mac",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_eb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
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
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_eb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbd_tb",
    "files": [
      "model/mbd_reference.sv",
      "tb/mbd_bench.sv",
      "tb/mbd_mac_driver.sv",
      "tb/mbd_framer.sv",
      "tb/mbd_ring_master.sv",
      "tb/mbd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed_sizes",
      "+test=reset_core",
      "+test=reset_mac",
      "+test=reset_eb",
      "+test=owed_markers",
      "+test=marker_flood",
      "+test=reset_ring",
      "+test=long_eb_reset",
      "+test=modulation",
      "+test=fade",
      "+test=fade_short",
      "+test=no_credit",
      "+test=ring_access",
      "+test=small_packets",
      "+test=counter_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mbd_reference.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/mbd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
