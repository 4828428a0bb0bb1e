{
  "top": "mbd",
  "files": [
    "build/eco3/src/rtl/mbd.sv",
    "build/eco3/src/rtl/mbd_clock_gate.sv",
    "build/eco3/src/rtl/mbd_clock_mux.sv",
    "build/eco3/src/rtl/mbd_clocking.sv",
    "build/eco3/src/rtl/mbd_descriptor_queue.sv",
    "build/eco3/src/rtl/mbd_egress_eb.sv",
    "build/eco3/src/rtl/mbd_egress_s6.sv",
    "build/eco3/src/rtl/mbd_fragment_lane.sv",
    "build/eco3/src/rtl/mbd_fragmenter.sv",
    "build/eco3/src/rtl/mbd_handshake.sv",
    "build/eco3/src/rtl/mbd_ingress.sv",
    "build/eco3/src/rtl/mbd_packet_buffer.sv",
    "build/eco3/src/rtl/mbd_parser.sv",
    "build/eco3/src/rtl/mbd_ring_node.sv",
    "build/eco3/src/rtl/mbd_scheduler.sv",
    "build/eco3/src/rtl/mbd_sram_1p_512x64.sv",
    "build/eco3/src/rtl/mbd_sram_2p_256x32.sv",
    "build/eco3/src/rtl/mbd_sram_2p_512x32.sv",
    "build/eco3/src/rtl/mbd_sync.sv"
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
      "build/eco3/src/model/mbd_reference.sv",
      "build/eco3/src/tb/mbd_bench.sv",
      "build/eco3/src/tb/mbd_mac_driver.sv",
      "build/eco3/src/tb/mbd_framer.sv",
      "build/eco3/src/tb/mbd_ring_master.sv",
      "build/eco3/src/tb/mbd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed_sizes",
      "+test=reset_core+counter_reset",
      "+test=reset_mac",
      "+test=reset_eb+owed_markers+marker_flood",
      "+test=long_eb_reset",
      "+test=modulation",
      "+test=no_credit+fade+fade_short",
      "+test=ring_access+reset_ring",
      "+test=small_packets",
      "+test=scan_enable",
      "+test=drop_rules"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco3/src/model/mbd_reference.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/eco3.mk",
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
