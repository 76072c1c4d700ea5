{
  "top": "rce_slice",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/lib/rce_clock_gate.sv",
    "rtl/lib/rce_ram_256x64.sv",
    "rtl/lib/rce_ram_32x46.sv",
    "rtl/lib/rce_rf_128x64.sv",
    "rtl/lib/rce_rf_64x64.sv",
    "rtl/lib/rce_sync.sv",
    "rtl/slice/rce_accumulator.sv",
    "rtl/slice/rce_lane.sv",
    "rtl/slice/rce_lane_add.sv",
    "rtl/slice/rce_lane_align.sv",
    "rtl/slice/rce_lane_round.sv",
    "rtl/slice/rce_lane_shift.sv",
    "rtl/slice/rce_leading_zeros.sv",
    "rtl/slice/rce_port_station.sv",
    "rtl/slice/rce_prefix_adder.sv",
    "rtl/slice/rce_result_buffer.sv",
    "rtl/rce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rce_tb",
    "files": [
      "models/td_sensor_stim.sv",
      "models/td_sensor.sv",
      "models/fakeram_256x64.sv",
      "models/fakeram_32x46.sv",
      "models/fakeregfile_64x64.sv",
      "rtl/sequencer/rce_bitmap.sv",
      "rtl/sequencer/rce_crossbar.sv",
      "rtl/sequencer/rce_drain.sv",
      "rtl/sequencer/rce_first_set.sv",
      "rtl/sequencer/rce_fixup.sv",
      "rtl/sequencer/rce_issue_arbiter.sv",
      "rtl/sequencer/rce_job_table.sv",
      "rtl/sequencer/rce_op_table.sv",
      "rtl/sequencer/rce_park_index.sv",
      "rtl/sequencer/rce_park_ram.sv",
      "rtl/sequencer/rce_port_context.sv",
      "rtl/sequencer/rce_port_queue.sv",
      "rtl/sequencer/rce_replay_context.sv",
      "rtl/sequencer/rce_round_robin.sv",
      "rtl/sequencer/rce_row_copy.sv",
      "rtl/sequencer/rce_seq_config.sv",
      "rtl/rce_sequencer.sv",
      "rtl/top/rce_apb_block.sv",
      "rtl/top/rce_cfg_bridge.sv",
      "rtl/top/rce_core_reset.sv",
      "rtl/top/rce_handshake_receiver.sv",
      "rtl/top/rce_handshake_sender.sv",
      "rtl/top/rce_sensor_if.sv",
      "rtl/rce_top.sv",
      "tb/rce_tb_pkg.sv",
      "tb/rce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order +seed=11",
      "+test=random +seed=21",
      "+test=random +seed=22 +drift=1",
      "+test=backpressure +seed=31",
      "+test=errors +seed=41",
      "+test=commands +seed=51",
      "+test=reset_core +seed=61",
      "+test=reset_apb +seed=71 +drift=1",
      "+test=reset_min +seed=81 +verilator+rand+reset+2 +verilator+seed+81",
      "+test=reset_sweep +seed=91",
      "+test=sensor +seed=101 +drift=1"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/rce_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rce_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
