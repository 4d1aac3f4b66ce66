../../../rtl/wdet_class_loop.sv
../../../rtl/wdet_whiten_score.sv
../../../rtl/wdet_update.sv
../../../rtl/wdet_reciprocal.sv
../../../rtl/wdet_mult_2stage.sv
../../../rtl/wdet_sram_2p.sv
../../../rtl/wdet_clock_gate.sv
