{
  "top": "ldpc_engine",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/app_ram.v",
    "rtl/state_ram.v",
    "rtl/cyclic_shifter.v",
    "rtl/check_node_lane.v",
    "rtl/lane_group.v",
    "rtl/position_state.v",
    "rtl/q_fifo.v",
    "rtl/state_stream.v",
    "rtl/write_scoreboard.v",
    "rtl/layer_sequencer.v",
    "rtl/write_side.v",
    "rtl/ldpc_decoder.v",
    "rtl/lift_decode.v",
    "rtl/cfg_port.v",
    "rtl/register_file.v",
    "rtl/descriptor_intake.v",
    "rtl/slack_calculator.v",
    "rtl/table_prep.v",
    "rtl/gating_sequencer.v",
    "rtl/soft_bit_load.v",
    "rtl/hard_decision_unload.v",
    "rtl/engine_control.v",
    "rtl/ldpc_engine.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_engine_tb",
    "files": [
      "tb/ldpc_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 50,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=groups",
      "+test=small",
      "+test=slack",
      "+test=descriptors",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=realign",
      "+test=registers,cuts",
      "+test=small +seed=2",
      "+test=descriptors,core_reset,cfg_reset,registers,ticks,rate_change,short_stream +period_ns=3.764",
      "+test=realign,descriptors,core_reset,cfg_reset,registers,ticks,rate_change +seed=3 +period_ns=1.882"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldpc_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
