# flim_engine sign-off settings of the 125 MHz grade, shared by releases 1.2 and 1.3
# Each release's configurations name its build folder as $grade.
[files]
synth = "$grade/synth/flim_engine.v"
def = "$grade/final/flim_engine.def"
gds = "$grade/final/flim_engine.gds"

# Both modes take the grade's core period, which bounds the crossings
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$grade/source/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins bypass reset_sync and clear the flops directly"

# Each domain's view of the other reset
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.release_n", "u_link_reset_sync.release_n"]
modes = ["func"]
reason = "synchronized reset of the other domain, seen at this domain's clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_in_link.q", "u_link_rst_in_core.q"]
reason = "blocked state of the other side of the output FIFO and the handshake"

# Output FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word*.word_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

# Register request handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.request_toggle", "u_handshake.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.payload"]
reason = "request payload, held from launch to acknowledge and taken behind the synchronized request"
