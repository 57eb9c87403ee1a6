include = ["signoff/mcw_top.limits.toml", "flow/top/power_sources.toml"]
design = "designs/mcw_top.json"
patience = 3

[files]
synth = "build/mcw_top/1_synth.v"
def = "build/mcw_top/6_final.def"
gds = "build/mcw_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcw_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcw_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "mcw_plane"
lef = "build/mcw_plane/views/mcw_plane.lef"
gds = "build/mcw_plane/views/mcw_plane.gds"
lib = { slow = "build/mcw_plane/views/mcw_plane_SS.lib", typical = "build/mcw_plane/views/mcw_plane_TT.lib", fast = "build/mcw_plane/views/mcw_plane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte lanes of the word-wide register port, which the interface ignores"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into reset synchronizers of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode the resets are held inactive by the tester and only the chains move"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "request level of the register port's four-phase handshake, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack"]
reason = "acknowledge level of the four-phase handshake, back into the register clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.capture_we", "u_reg_port.capture_addr", "u_reg_port.capture_wdata"]
reason = "command held while the request is high, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
reason = "read data held while the acknowledge is high, taken when the synchronized acknowledge rises"

# PORT BUDGETS
# The project's own budgets for scan ports and shift mode; the reasons
# stand in the SDC.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
