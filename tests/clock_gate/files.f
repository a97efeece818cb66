models/ICGx1_ASAP7_75t_L.v
models/fakeram7_64x256.v
models/fakeregfile_128x64.v
rtl/accumulator.v
rtl/apply_unit.v
rtl/bin_buffer.v
rtl/bin_manager.v
rtl/bin_read_mux.v
rtl/bin_select.v
rtl/bin_stage.v
rtl/clock_gate.v
rtl/edge_ingress.v
rtl/fp32_add.v
rtl/fp32_mul.v
rtl/gather_unit.v
rtl/pinto_gas.v
rtl/refill_port.v
rtl/scatter_bus.v
rtl/spill_port.v
rtl/sram_128x64_1r1w.v
rtl/sram_64x256.v
rtl/tile_control.v
tb/pinto_gas_tb.sv
tests/clock_gate/bank_clock_check.sv
