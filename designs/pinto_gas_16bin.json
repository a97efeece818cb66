{
  "top": "pinto_gas",
  "files": [
    "rtl/accumulator.v",
    "rtl/apply_unit.v",
    "rtl/bin_buffer.v",
    "rtl/bin_manager.v",
    "rtl/bin_read_mux.v",
    "rtl/bin_select.v",
    "rtl/bin_stage.v",
    "rtl/clock_gate.v",
    "rtl/edge_ingress.v",
    "rtl/fp32_add.v",
    "rtl/fp32_mul.v",
    "rtl/gather_unit.v",
    "rtl/pinto_gas.v",
    "rtl/refill_port.v",
    "rtl/scatter_bus.v",
    "rtl/spill_port.v",
    "rtl/sram_128x64_1r1w.v",
    "rtl/sram_64x256.v",
    "rtl/tile_control.v"
  ],
  "inc": [],
  "defines": {
    "PINTO_GAS_NUM_BINS": 16
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pinto_gas_tb",
    "files": [
      "tb/pinto_gas_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=repeats +seed=3",
      "+test=lanes +seed=4",
      "+test=config +seed=5",
      "+test=reset_stream +seed=6",
      "+test=reset_keep +seed=7",
      "+test=reset_channel +seed=8",
      "+test=flush_spill +seed=9",
      "+test=arithmetic +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pinto_gas_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pinto_gas_16bin.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scatter_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
