include = "signoff/txs_top.limits.toml"
design = "design.json"

# the top reads four partitions and 1.4 million fill cells: every tool gets three times its time-out
patience = 3

# the build folder of the layout under sign-off (-D build=... for a trial run's folder)
[vars]
build = "build/txs_top"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_top.shift.sdc"]

# bulk buffer
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# line FIFO inside each stream partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# stream partitions, hardened once and placed four times
[[macro]]
name = "txs_stream"
lef = "build/txs_stream/txs_stream.lef"
gds = "build/txs_stream/final.gds"
lib = { slow = "build/txs_stream/txs_stream_SS.lib", typical = "build/txs_stream/txs_stream_TT.lib", fast = "build/txs_stream/txs_stream_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched into chains after global placement"

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized in its own clock domain before any use"

# configuration handshake of the top ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_crossing.core_request_reg"]
reason = "request of the four-phase configuration handshake, core to ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_crossing.ring_acknowledge_reg"]
reason = "acknowledge of the four-phase configuration handshake, ring to core"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_crossing.hold_config*", "u_top_regs.u_crossing.hold_valid_reg"]
reason = "ring hold bank, taken by the core only after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_crossing.core_status_hold*"]
reason = "core status snapshot, taken by the ring only after the synchronized request rises"

[power]
workload = "+test=workload +seed=1"
