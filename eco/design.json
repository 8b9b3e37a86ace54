{
  "top": "aru",
  "files": [
    "build/release-1.2/src/rtl/aru_pkg.sv",
    "build/release-1.2/src/rtl/ahb_slave.sv",
    "build/release-1.2/src/rtl/aru.sv",
    "build/release-1.2/src/rtl/attitude_fit.sv",
    "build/release-1.2/src/rtl/centroid_divider.sv",
    "build/release-1.2/src/rtl/centroid_root.sv",
    "build/release-1.2/src/rtl/centroid_sorted_list.sv",
    "build/release-1.2/src/rtl/centroid_square.sv",
    "build/release-1.2/src/rtl/centroid_vectors.sv",
    "build/release-1.2/src/rtl/chain_fifo.sv",
    "build/release-1.2/src/rtl/clock_gate.sv",
    "build/release-1.2/src/rtl/cluster_merge.sv",
    "build/release-1.2/src/rtl/fit_divider.sv",
    "build/release-1.2/src/rtl/fit_multiplier.sv",
    "build/release-1.2/src/rtl/fit_root.sv",
    "build/release-1.2/src/rtl/fit_scan.sv",
    "build/release-1.2/src/rtl/frame_sequencer.sv",
    "build/release-1.2/src/rtl/host_config.sv",
    "build/release-1.2/src/rtl/host_spot.sv",
    "build/release-1.2/src/rtl/host_status.sv",
    "build/release-1.2/src/rtl/merge_fifo.sv",
    "build/release-1.2/src/rtl/merge_label_pool.sv",
    "build/release-1.2/src/rtl/pair_vote.sv",
    "build/release-1.2/src/rtl/pixel_frontend.sv",
    "build/release-1.2/src/rtl/register_file.sv",
    "build/release-1.2/src/rtl/reset_release.sv",
    "build/release-1.2/src/rtl/reset_sync.sv",
    "build/release-1.2/src/rtl/result_chain.sv",
    "build/release-1.2/src/rtl/sram_256x32.sv",
    "build/release-1.2/src/rtl/sram_256x64.sv",
    "build/release-1.2/src/rtl/sram_512x64.sv",
    "build/release-1.2/src/rtl/sram_dp_512x32.sv",
    "build/release-1.2/src/rtl/sync_2ff.sv",
    "build/release-1.2/src/rtl/vote_counters.sv",
    "build/release-1.2/src/rtl/vote_divide.sv",
    "build/release-1.2/src/rtl/vote_dot.sv",
    "build/release-1.2/src/rtl/vote_front.sv",
    "build/release-1.2/src/rtl/vote_table.sv"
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
      "build/release-1.2/src/tb/aru_tb_pkg.sv",
      "build/release-1.2/src/tb/ahb_master.sv",
      "build/release-1.2/src/tb/pixel_driver.sv",
      "build/release-1.2/src/tb/chain_driver.sv",
      "build/release-1.2/src/tb/chain_monitor.sv",
      "build/release-1.2/src/tb/aru_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release-1.2/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/release-1.2/src/tests/cases",
      "+test=resets +cases=build/release-1.2/src/tests/cases",
      "+test=chain +cases=build/release-1.2/src/tests/cases",
      "+test=limits +cases=build/release-1.2/src/tests/cases",
      "+test=host +cases=build/release-1.2/src/tests/cases",
      "+test=overlap +cases=build/release-1.2/src/tests/cases",
      "+test=bound +cases=build/release-1.2/src/tests/cases",
      "+test=shapes +cases=build/release-1.2/src/tests/cases",
      "+test=counters +cases=build/release-1.2/src/tests/cases",
      "+test=spots +cases=build/release-1.2/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/release-1.2/src/model/aru.py",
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
