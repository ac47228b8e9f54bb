{
  "top": "winslow_iq",
  "files": [
    "rtl/wiq_pkg.sv",
    "rtl/wiq_clock_gate.sv",
    "rtl/wiq_sram_64x64.sv",
    "rtl/wiq_mbist.sv",
    "rtl/wiq_cluster_input.sv",
    "rtl/wiq_dispatch_buffer.sv",
    "rtl/wiq_dispatch.sv",
    "rtl/wiq_scoreboard.sv",
    "rtl/wiq_window_entry.sv",
    "rtl/wiq_window.sv",
    "rtl/wiq_age_matrix.sv",
    "rtl/wiq_select.sv",
    "rtl/wiq_grant.sv",
    "rtl/wiq_issue.sv",
    "rtl/wiq_cluster.sv",
    "rtl/wiq_sync.sv",
    "rtl/wiq_reset_sync.sv",
    "rtl/wiq_tap.sv",
    "rtl/wiq_sram_32x46.sv",
    "rtl/wiq_queue.sv",
    "rtl/wiq_cluster_map.sv",
    "rtl/wiq_occupancy.sv",
    "rtl/wiq_steer_compare.sv",
    "rtl/wiq_steer_assign.sv",
    "rtl/wiq_steer.sv",
    "rtl/wiq_regport.sv",
    "rtl/wiq_tag_relay.sv",
    "rtl/winslow_iq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "winslow_iq_tb",
    "files": [
      "model/wiq_model_pkg.sv",
      "tb/wiq_bench_pkg.sv",
      "tb/winslow_iq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist_fault +sram_fault=u_cluster2.u_issue.g_column[1] +sram_fault_word=42 +sram_fault_bit=61 +sram_fault_value=1",
      "+test=flush",
      "+test=resets",
      "+test=regport",
      "+test=review",
      "+test=burst",
      "+test=steering",
      "+test=wakeup",
      "+test=tap_status +sram_fault=u_queue.g_bank[0] +sram_fault_word=0 +sram_fault_bit=0 +sram_fault_value=1",
      "+test=tap_start",
      "+test=tap_legacy +sram_fault=u_cluster1.u_issue.g_column[3] +sram_fault_word=63 +sram_fault_bit=63 +sram_fault_value=0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wiq_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "wiq_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/winslow_iq/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IPSJ Transactions, low-power clustered superscalar datapaths, sections 3 and 4",
      "IPSJ Magazine, clustered processors, section on steering"
    ]
  }
}
