include = "signoff/txs_stream.limits.toml"
design = "designs/txs_stream.json"

[vars]
constraints = "constraints"

[files]
synth = "build/txs_stream/synth.v"
odb = "build/txs_stream/final.odb"
gds = "build/txs_stream/final.gds"

[[mode]]
name = "func"
sdc = ["$constraints/txs_stream.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/txs_stream.shift.sdc"]

# line FIFO
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# the specification's transition limit of data and reset nets, which the constraints set
[timing]
max_slew_ns = 0.16

# partition ports: the top keeps 60% of each period outside
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched into chains after global placement"

# configuration handshake of the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_regs.u_config_crossing.core_request_reg"]
reason = "request of the four-phase configuration handshake, core to ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_regs.u_config_crossing.ring_acknowledge_reg"]
reason = "acknowledge of the four-phase configuration handshake, ring to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_regs.u_config_crossing.status_loaded_reg"]
reason = "flag of a loaded status snapshot, core to ring, which qualifies the ring's taking it"

[[crossing]]
scheme = "qualified"
from = ["u_stream_regs.u_config_crossing.hold_config*", "u_stream_regs.u_config_crossing.hold_valid_reg"]
reason = "ring hold bank, taken by the core only after the synchronized acknowledge rises; its valid bit, which a ring reset clears without a ring edge, is sampled only by the core take register, which has a whole cycle to settle before it enables the configuration registers"

[[crossing]]
scheme = "qualified"
from = ["u_stream_regs.u_config_crossing.core_status_hold*"]
reason = "core status snapshot, taken by the ring only after the synchronized request rises"

[[crossing]]
scheme = "static"
from = ["stream_id"]
reason = "stream number tied at the top, read as the ring node address"

[power]
workload = "+test=workload +seed=1"
