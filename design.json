{
  "top": "aru",
  "files": [
    "rtl/aru_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/aru.sv",
    "rtl/attitude_fit.sv",
    "rtl/centroid_divider.sv",
    "rtl/centroid_root.sv",
    "rtl/centroid_sorted_list.sv",
    "rtl/centroid_square.sv",
    "rtl/centroid_vectors.sv",
    "rtl/chain_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/cluster_merge.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_root.sv",
    "rtl/fit_scan.sv",
    "rtl/frame_sequencer.sv",
    "rtl/host_config.sv",
    "rtl/host_spot.sv",
    "rtl/host_status.sv",
    "rtl/merge_fifo.sv",
    "rtl/merge_label_pool.sv",
    "rtl/pair_vote.sv",
    "rtl/pixel_frontend.sv",
    "rtl/register_file.sv",
    "rtl/reset_release.sv",
    "rtl/reset_sync.sv",
    "rtl/result_chain.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_dp_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/vote_counters.sv",
    "rtl/vote_divide.sv",
    "rtl/vote_dot.sv",
    "rtl/vote_front.sv",
    "rtl/vote_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fabric_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aru_tb",
    "files": [
      "tb/aru_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/pixel_driver.sv",
      "tb/chain_driver.sv",
      "tb/chain_monitor.sv",
      "tb/aru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=chain",
      "+test=limits",
      "+test=host",
      "+test=overlap",
      "+test=bound",
      "+test=shapes",
      "+test=counters",
      "+test=spots",
      "+test=frames",
      "+test=spotreset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aru.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aru_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
