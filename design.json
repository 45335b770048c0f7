{
  "top": "clu_top",
  "files": [
    "rtl/common/clu_pkg.sv",
    "rtl/engine/clu_engine_pkg.sv",
    "rtl/common/mbist_pair.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2p256x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/tie_cell.sv",
    "rtl/engine/clu_engine.sv",
    "rtl/engine/engine_accumulator.sv",
    "rtl/engine/engine_closer.sv",
    "rtl/engine/engine_decode.sv",
    "rtl/engine/engine_first_set.sv",
    "rtl/engine/engine_fold_queue.sv",
    "rtl/engine/engine_input_fifo.sv",
    "rtl/engine/engine_label_table.sv",
    "rtl/engine/engine_labeler.sv",
    "rtl/engine/engine_record_fetch.sv",
    "rtl/engine/engine_test_hold.sv",
    "rtl/top/clu_bist_sequencer.sv",
    "rtl/top/clu_centroid_divider.sv",
    "rtl/top/clu_centroid_stage.sv",
    "rtl/top/clu_lane_align.sv",
    "rtl/top/clu_lane_slice.sv",
    "rtl/top/clu_min_pixels.sv",
    "rtl/top/clu_output_queue.sv",
    "rtl/top/clu_record_arbiter.sv",
    "rtl/top/clu_tap.sv",
    "rtl/top/clu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "clu_tb",
    "files": [
      "tb/models/sram_fault_pkg.sv",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "tb/clu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=exhaust",
      "+test=edges",
      "+test=config",
      "+test=merge",
      "+test=lanes",
      "+test=reset_clk",
      "+test=reset_tap",
      "+test=tap",
      "+test=status_sweep",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/clu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "clu_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/clu_top/config.mk",
    "sdc": [
      "constraints/clu_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
