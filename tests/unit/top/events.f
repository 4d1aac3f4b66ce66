rtl/wdet_clock_gate.sv
rtl/wdet_sram_2p.sv
rtl/wdet_merger.sv
rtl/wdet_event_fifo.sv
rtl/wdet_event_output.sv
tests/unit/top/tb_events.sv
