rtl/atr_pkg.sv
rtl/atr_clock_gate.sv
rtl/atr_rf_128x64.sv
rtl/atr_rf_64x64.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeregfile_64x64.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/TIELOx1_ASAP7_75t_R.sv
rtl/atr_top_ingest.sv
rtl/atr_top_slot_table.sv
rtl/atr_top_broadcast.sv
rtl/atr_top_flat_store.sv
rtl/atr_top_quad_queue.sv
rtl/atr_top_shd_buffer.sv
rtl/atr_top.sv
tests/unit/top/atr_slice.sv
tests/unit/top/top_tb.sv
