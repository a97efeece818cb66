{
  "top": "pinto_gas",
  "files": [
    "build/pinto_gas_compact/src/rtl/accumulator.v",
    "build/pinto_gas_compact/src/rtl/apply_unit.v",
    "build/pinto_gas_compact/src/rtl/bin_buffer.v",
    "build/pinto_gas_compact/src/rtl/bin_manager.v",
    "build/pinto_gas_compact/src/rtl/bin_read_mux.v",
    "build/pinto_gas_compact/src/rtl/bin_select.v",
    "build/pinto_gas_compact/src/rtl/bin_stage.v",
    "build/pinto_gas_compact/src/rtl/clock_gate.v",
    "build/pinto_gas_compact/src/rtl/edge_ingress.v",
    "build/pinto_gas_compact/src/rtl/fp32_add.v",
    "build/pinto_gas_compact/src/rtl/fp32_mul.v",
    "build/pinto_gas_compact/src/rtl/gather_unit.v",
    "build/pinto_gas_compact/src/rtl/pinto_gas.v",
    "build/pinto_gas_compact/src/rtl/refill_port.v",
    "build/pinto_gas_compact/src/rtl/scatter_bus.v",
    "build/pinto_gas_compact/src/rtl/spill_port.v",
    "build/pinto_gas_compact/src/rtl/sram_128x64_1r1w.v",
    "build/pinto_gas_compact/src/rtl/sram_64x256.v",
    "build/pinto_gas_compact/src/rtl/tile_control.v"
  ],
  "inc": [],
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
      "build/pinto_gas_compact/src/tb/pinto_gas_tb.sv"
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
      "+test=random_count +seed=11",
      "+test=count +seed=12"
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
    "config": "flow/pinto_gas_compact.tcl",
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
