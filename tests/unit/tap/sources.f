-DFUNCTIONAL
../../../rtl/wdet_tap.sv
../../../rtl/wdet_reset_seq.sv
../../../rtl/wdet_tap_input.sv
../../../rtl/wdet_diff.sv
../../../rtl/wdet_line_store.sv
../../../rtl/wdet_classifier.sv
../../../rtl/wdet_compare.sv
../../../rtl/wdet_tap_config.sv
../../../rtl/wdet_class_loop.sv
../../../rtl/wdet_whiten_score.sv
../../../rtl/wdet_update.sv
../../../rtl/wdet_reciprocal.sv
../../../rtl/wdet_mult_2stage.sv
../../../rtl/wdet_sram_2p.sv
../../../rtl/wdet_clock_gate.sv
