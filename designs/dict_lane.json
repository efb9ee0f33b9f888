{
  "top": "dict_lane",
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dict_lane_tb",
    "files": [
      "tb/dict_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic,collisions,stash,followups",
      "+test=workload",
      "+test=overflow",
      "+test=back_to_back",
      "+test=credits",
      "+test=ring",
      "+test=resets",
      "+test=ring_cut",
      "+test=random +seed=1",
      "+test=ring_idles",
      "+test=ring_access_resets",
      "+test=flag_lookups,candidate_stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dict_model.py",
  "macros": [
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
    "config": "flow/dict_lane/config.mk",
    "sdc": [
      "constraints/dict_lane/func.sdc"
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
