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

# a bump array above the top: each rail's bumps 50 um apart, the two rails half a pitch apart in both
# directions, each a 16 um pad that feeds the M7 straps of its rail wholly under it
# feed points: written by make feed-points-write from the power grid, and compared by make feed-points
sources.VDD = [
  ["M7", 20.000, 25.000], ["M7", 25.400, 25.000], ["M7", 30.800, 25.000], ["M7", 68.600, 25.000],
  ["M7", 74.000, 25.000], ["M7", 79.400, 25.000], ["M7", 122.600, 25.000], ["M7", 128.000, 25.000],
  ["M7", 171.200, 25.000], ["M7", 176.600, 25.000], ["M7", 182.000, 25.000], ["M7", 219.800, 25.000],
  ["M7", 225.200, 25.000], ["M7", 230.600, 25.000], ["M7", 268.400, 25.000], ["M7", 273.800, 25.000],
  ["M7", 279.200, 25.000], ["M7", 322.400, 25.000], ["M7", 327.800, 25.000], ["M7", 20.000, 75.000],
  ["M7", 25.400, 75.000], ["M7", 30.800, 75.000], ["M7", 68.600, 75.000], ["M7", 74.000, 75.000],
  ["M7", 79.400, 75.000], ["M7", 122.600, 75.000], ["M7", 128.000, 75.000], ["M7", 171.200, 75.000],
  ["M7", 176.600, 75.000], ["M7", 182.000, 75.000], ["M7", 219.800, 75.000], ["M7", 225.200, 75.000],
  ["M7", 230.600, 75.000], ["M7", 268.400, 75.000], ["M7", 273.800, 75.000], ["M7", 279.200, 75.000],
  ["M7", 322.400, 75.000], ["M7", 327.800, 75.000], ["M7", 20.000, 125.000], ["M7", 25.400, 125.000],
  ["M7", 30.800, 125.000], ["M7", 68.600, 125.000], ["M7", 74.000, 125.000], ["M7", 79.400, 125.000],
  ["M7", 122.600, 125.000], ["M7", 128.000, 125.000], ["M7", 171.200, 125.000], ["M7", 176.600, 125.000],
  ["M7", 182.000, 125.000], ["M7", 219.800, 125.000], ["M7", 225.200, 125.000], ["M7", 230.600, 125.000],
  ["M7", 268.400, 125.000], ["M7", 273.800, 125.000], ["M7", 279.200, 125.000], ["M7", 322.400, 125.000],
  ["M7", 327.800, 125.000], ["M7", 20.000, 175.000], ["M7", 25.400, 175.000], ["M7", 30.800, 175.000],
  ["M7", 68.600, 175.000], ["M7", 74.000, 175.000], ["M7", 79.400, 175.000], ["M7", 122.600, 175.000],
  ["M7", 128.000, 175.000], ["M7", 171.200, 175.000], ["M7", 176.600, 175.000], ["M7", 182.000, 175.000],
  ["M7", 219.800, 175.000], ["M7", 225.200, 175.000], ["M7", 230.600, 175.000], ["M7", 268.400, 175.000],
  ["M7", 273.800, 175.000], ["M7", 279.200, 175.000], ["M7", 322.400, 175.000], ["M7", 327.800, 175.000],
  ["M7", 20.000, 225.000], ["M7", 25.400, 225.000], ["M7", 30.800, 225.000], ["M7", 68.600, 225.000],
  ["M7", 74.000, 225.000], ["M7", 79.400, 225.000], ["M7", 122.600, 225.000], ["M7", 128.000, 225.000],
  ["M7", 171.200, 225.000], ["M7", 176.600, 225.000], ["M7", 182.000, 225.000], ["M7", 219.800, 225.000],
  ["M7", 225.200, 225.000], ["M7", 230.600, 225.000], ["M7", 268.400, 225.000], ["M7", 273.800, 225.000],
  ["M7", 279.200, 225.000], ["M7", 322.400, 225.000], ["M7", 327.800, 225.000], ["M7", 20.000, 275.000],
  ["M7", 25.400, 275.000], ["M7", 30.800, 275.000], ["M7", 68.600, 275.000], ["M7", 74.000, 275.000],
  ["M7", 79.400, 275.000], ["M7", 122.600, 275.000], ["M7", 128.000, 275.000], ["M7", 171.200, 275.000],
  ["M7", 176.600, 275.000], ["M7", 182.000, 275.000], ["M7", 219.800, 275.000], ["M7", 225.200, 275.000],
  ["M7", 230.600, 275.000], ["M7", 268.400, 275.000], ["M7", 273.800, 275.000], ["M7", 279.200, 275.000],
  ["M7", 322.400, 275.000], ["M7", 327.800, 275.000], ["M7", 20.000, 325.000], ["M7", 25.400, 325.000],
  ["M7", 30.800, 325.000], ["M7", 68.600, 325.000], ["M7", 74.000, 325.000], ["M7", 79.400, 325.000],
  ["M7", 122.600, 325.000], ["M7", 128.000, 325.000], ["M7", 171.200, 325.000], ["M7", 176.600, 325.000],
  ["M7", 182.000, 325.000], ["M7", 219.800, 325.000], ["M7", 225.200, 325.000], ["M7", 230.600, 325.000],
  ["M7", 268.400, 325.000], ["M7", 273.800, 325.000], ["M7", 279.200, 325.000], ["M7", 322.400, 325.000],
  ["M7", 327.800, 325.000],
]
sources.VSS = [
  ["M7", 46.360, 50.000], ["M7", 51.760, 50.000], ["M7", 57.160, 50.000], ["M7", 94.960, 50.000],
  ["M7", 100.360, 50.000], ["M7", 105.760, 50.000], ["M7", 143.560, 50.000], ["M7", 148.960, 50.000],
  ["M7", 154.360, 50.000], ["M7", 197.560, 50.000], ["M7", 202.960, 50.000], ["M7", 246.160, 50.000],
  ["M7", 251.560, 50.000], ["M7", 256.960, 50.000], ["M7", 294.760, 50.000], ["M7", 300.160, 50.000],
  ["M7", 305.560, 50.000], ["M7", 46.360, 100.000], ["M7", 51.760, 100.000], ["M7", 57.160, 100.000],
  ["M7", 94.960, 100.000], ["M7", 100.360, 100.000], ["M7", 105.760, 100.000], ["M7", 143.560, 100.000],
  ["M7", 148.960, 100.000], ["M7", 154.360, 100.000], ["M7", 197.560, 100.000], ["M7", 202.960, 100.000],
  ["M7", 246.160, 100.000], ["M7", 251.560, 100.000], ["M7", 256.960, 100.000], ["M7", 294.760, 100.000],
  ["M7", 300.160, 100.000], ["M7", 305.560, 100.000], ["M7", 46.360, 150.000], ["M7", 51.760, 150.000],
  ["M7", 57.160, 150.000], ["M7", 94.960, 150.000], ["M7", 100.360, 150.000], ["M7", 105.760, 150.000],
  ["M7", 143.560, 150.000], ["M7", 148.960, 150.000], ["M7", 154.360, 150.000], ["M7", 197.560, 150.000],
  ["M7", 202.960, 150.000], ["M7", 246.160, 150.000], ["M7", 251.560, 150.000], ["M7", 256.960, 150.000],
  ["M7", 294.760, 150.000], ["M7", 300.160, 150.000], ["M7", 305.560, 150.000], ["M7", 46.360, 200.000],
  ["M7", 51.760, 200.000], ["M7", 57.160, 200.000], ["M7", 94.960, 200.000], ["M7", 100.360, 200.000],
  ["M7", 105.760, 200.000], ["M7", 143.560, 200.000], ["M7", 148.960, 200.000], ["M7", 154.360, 200.000],
  ["M7", 197.560, 200.000], ["M7", 202.960, 200.000], ["M7", 246.160, 200.000], ["M7", 251.560, 200.000],
  ["M7", 256.960, 200.000], ["M7", 294.760, 200.000], ["M7", 300.160, 200.000], ["M7", 305.560, 200.000],
  ["M7", 46.360, 250.000], ["M7", 51.760, 250.000], ["M7", 57.160, 250.000], ["M7", 94.960, 250.000],
  ["M7", 100.360, 250.000], ["M7", 105.760, 250.000], ["M7", 143.560, 250.000], ["M7", 148.960, 250.000],
  ["M7", 154.360, 250.000], ["M7", 197.560, 250.000], ["M7", 202.960, 250.000], ["M7", 246.160, 250.000],
  ["M7", 251.560, 250.000], ["M7", 256.960, 250.000], ["M7", 294.760, 250.000], ["M7", 300.160, 250.000],
  ["M7", 305.560, 250.000], ["M7", 46.360, 300.000], ["M7", 51.760, 300.000], ["M7", 57.160, 300.000],
  ["M7", 94.960, 300.000], ["M7", 100.360, 300.000], ["M7", 105.760, 300.000], ["M7", 143.560, 300.000],
  ["M7", 148.960, 300.000], ["M7", 154.360, 300.000], ["M7", 197.560, 300.000], ["M7", 202.960, 300.000],
  ["M7", 246.160, 300.000], ["M7", 251.560, 300.000], ["M7", 256.960, 300.000], ["M7", 294.760, 300.000],
  ["M7", 300.160, 300.000], ["M7", 305.560, 300.000],
]
