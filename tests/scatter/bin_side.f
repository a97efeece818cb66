tests/scatter/bin_side_tb.v
rtl/edge_ingress.v
rtl/bin_select.v
rtl/scatter_bus.v
rtl/bin_stage.v
rtl/bin_buffer.v
rtl/bin_read_mux.v
rtl/bin_manager.v
rtl/spill_port.v
rtl/refill_port.v
rtl/tile_control.v
rtl/clock_gate.v
rtl/sram_64x256.v
models/fakeram7_64x256.v
models/ICGx1_ASAP7_75t_L.v
