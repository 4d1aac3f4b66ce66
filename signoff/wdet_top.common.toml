[[mode]]
name = "func"
sdc = ["constraints/wdet_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdet_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# nominal arrival of the pixel reset, which a maximum delay bounds
[[timing.port]]
name = ["pix_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.0]

# the bus reset is released on an hclk edge and takes the AHB-Lite budget
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 6.0]

# the partitions' chains pass the top without a register
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# AHB-Lite marks a transfer by htrans[1] alone (NONSEQ or SEQ); htrans[0] only
# tells SEQ from NONSEQ and BUSY from IDLE, which a single-word subordinate
# does not need
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone decides whether a transfer starts"

# the loader's four-phase handshake: request and acknowledge are levels
[[crossing]]
scheme = "synchroniser"
from = ["u_loader_bus.request", "u_loader_pix.acknowledge"]
reason = "request and acknowledge levels of the loader's four-phase handshake"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_reset.pix_sync.sync_stage1"]
modes = ["func"]
reason = "asynchronous pixel reset pin, synchronized for assertion and deassertion"

[[crossing]]
scheme = "reset"
from = ["u_reset.pix_ready"]
modes = ["func"]
reason = "the pixel side's reset state, shown to the bus side through a synchronizer"

# command and response words are held stable while the request is up, and
# are taken under an enable that follows from the synchronized handshake
[[crossing]]
scheme = "qualified"
from = ["u_loader_bus.command_write", "u_loader_bus.command_top", "u_loader_bus.command_taps", "u_loader_bus.command_staging", "u_loader_bus.command_data", "u_loader_bus.command_address"]
reason = "held while the request is up; taken when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_loader_pix.response"]
reason = "held while the acknowledge is up; taken when the synchronized acknowledge arrives"

# the drop-mark bench: fifo_mark against the model, the same with CLEAR
# written while the mark is pending, and a pixel reset then
[[extra_bench]]
top = "wdet_mark_tb"
files = ["tb/wdet_tb_ahb.sv", "tb/wdet_tb_pixels.sv", "tb/wdet_tb_events.sv", "tb/wdet_mark_tb.sv"]
plusargs = ["+test=mark", "+test=mark_clear", "+test=mark_reset"]
