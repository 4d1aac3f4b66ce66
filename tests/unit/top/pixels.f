rtl/wdet_clock_gate.sv
rtl/wdet_input_capture.sv
rtl/wdet_top_settings.sv
rtl/wdet_distributor.sv
tests/unit/top/tb_pixels.sv
