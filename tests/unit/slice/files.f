rtl/atr_pkg.sv
rtl/atr_fp_pkg.sv
rtl/atr_fp_offset_convert.sv
rtl/atr_fp_mul_reduce.sv
rtl/atr_fp_mul_round.sv
rtl/atr_fp_add_align.sv
rtl/atr_fp_add_sum.sv
rtl/atr_fp_add_round.sv
rtl/atr_slice_component.sv
rtl/atr_slice_arbiter.sv
rtl/atr_slice_flat.sv
rtl/atr_slice_readout.sv
rtl/atr_slice.sv
rtl/atr_clock_gate.sv
rtl/atr_sram_256x128.sv
rtl/atr_sram_64x256.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeram7_64x256.sv
tests/models/ICGx1_ASAP7_75t_R.sv
