rtl/wdet_sync.sv
rtl/wdet_clock_gate.sv
rtl/wdet_reset_sync.sv
rtl/wdet_ahb_regs.sv
rtl/wdet_loader_bus.sv
rtl/wdet_loader_pix.sv
rtl/wdet_cfg_station.sv
rtl/wdet_top_settings.sv
tests/unit/top/tb_loader.sv
