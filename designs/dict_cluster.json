{
  "top": "dict_cluster",
  "files": [
    "rtl/lane/dict_lane_pkg.sv",
    "rtl/lane/dict_lane.sv",
    "rtl/lane/dict_lane_back.sv",
    "rtl/lane/dict_lane_clear.sv",
    "rtl/lane/dict_lane_confirm.sv",
    "rtl/lane/dict_lane_crc.sv",
    "rtl/lane/dict_lane_decide.sv",
    "rtl/lane/dict_lane_forward.sv",
    "rtl/lane/dict_lane_front.sv",
    "rtl/lane/dict_lane_index_packer.sv",
    "rtl/lane/dict_lane_input_queue.sv",
    "rtl/lane/dict_lane_lookup.sv",
    "rtl/lane/dict_lane_mask.sv",
    "rtl/lane/dict_lane_merge.sv",
    "rtl/lane/dict_lane_merge_head.sv",
    "rtl/lane/dict_lane_output_queue.sv",
    "rtl/lane/dict_lane_registers.sv",
    "rtl/lane/dict_lane_rewrite.sv",
    "rtl/lane/dict_lane_ring_crossing.sv",
    "rtl/lane/dict_lane_ring_node.sv",
    "rtl/lane/dict_lane_sort_network.sv",
    "rtl/lane/dict_lane_stash.sv",
    "rtl/lane/dict_lane_stripe.sv",
    "rtl/lane/dict_lane_table.sv",
    "rtl/spine/dict_cluster.sv",
    "rtl/spine/dict_spine_collector.sv",
    "rtl/spine/dict_spine_distributor.sv",
    "rtl/spine/dict_spine_reset.sv",
    "rtl/spine/dict_spine_ring_root.sv",
    "rtl/spine/dict_spine_station.sv",
    "rtl/common/dict_clock_gate.sv",
    "rtl/common/dict_clock_mux.sv",
    "rtl/common/dict_regfile_64x64.sv",
    "rtl/common/dict_sram_256x128.sv",
    "rtl/common/dict_sram_256x32.sv",
    "rtl/common/dict_sram_256x64.sv",
    "rtl/common/dict_sram_64x256.sv",
    "rtl/common/dict_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dict_cluster_tb",
    "files": [
      "tb/dict_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=one_lane",
      "+test=three_lanes",
      "+test=eight_lanes",
      "+test=lane_after_idle",
      "+test=ring",
      "+test=resets",
      "+test=page",
      "+test=credits",
      "+test=ring_idles",
      "+test=ring_access_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dict_model.py",
  "macros": [
    {
      "name": "dict_lane"
    },
    {
      "name": "fakeram7_256x32",
      "model": "models/fakeram7_256x32.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "models/fakeram_256x128.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_64x256",
      "model": "models/fakeram7_64x256.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dict_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "stripe_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
