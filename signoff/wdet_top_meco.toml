include = ["signoff/wdet_top.limits.toml", "signoff/wdet_top.common.toml"]
design = "designs/wdet_top_meco.json"

# the drop-mark bench of the metal-only ECO: fifo_mark against the model, the
# same with CLEAR written while the mark is pending, and a pixel reset then
[[extra_bench]]
top = "wdet_mark_tb"
files = ["build/meco/tb/wdet_tb_ahb.sv", "build/meco/tb/wdet_tb_pixels.sv", "build/meco/tb/wdet_tb_events.sv", "eco/wdet_mark_tb.sv"]
plusargs = ["+test=mark +cases=build/meco/tests/cases", "+test=mark_clear +cases=build/meco/tests/cases", "+test=mark_reset +cases=build/meco/tests/cases"]
