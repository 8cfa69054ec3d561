# synthesis
export DESIGN = txs_top
RTL_FILES = $(wildcard rtl/common/*.sv) $(wildcard rtl/stream/*.sv) $(wildcard rtl/top/*.sv)
export SYNTH_PARAMETERS =
export SYNTH_BLACKBOXES = txs_stream
BLACKBOX_PARAMETERS = APPEND_BYTES
PARTITION_MACROS = fakeram_256x64
export MACROS = fakeram7_256x256
export FLOP_VT = LVT

# the partition's views
export PARTITION = txs_stream
PARTITION_LEFS = build/txs_stream/txs_stream.lef
PARTITION_LIBS_SLOW = build/txs_stream/txs_stream_SS.lib
PARTITION_LIBS_FAST = build/txs_stream/txs_stream_FF.lib
export PARTITION_GDS = build/txs_stream/final.gds

# floorplan
FLOORPLAN_SCRIPT = flow/floorplan_txs_top.tcl
export CORE_MARGIN = 2.16
export WEST_BAND = 12
export SOUTH_BAND = 12
export NORTH_BAND = 15
export PARTITION_GAP = 12
export STRIP_WIDTH = 96
export SRAM = fakeram7_256x256
export SRAM_CHANNEL = 16
export MACRO_HALO = 1.08
export EGRESS_REGION = 60 100
export NORTH_DENSITY = 30
export PIN_ORDER = flow/pins/txs_top.pins
export PIN_LAYER_SIDES = M4
export PIN_LAYER_ENDS = M5
FLOORPLAN_SETTINGS = WEST_BAND SOUTH_BAND NORTH_BAND PARTITION_GAP STRIP_WIDTH EGRESS_REGION NORTH_DENSITY

# power grid
export PDN_TOP_LAYER = M7
export PDN_M5_PITCH = 4.32
export PDN_M6_PITCH = 4.32
# M7 at half the pitch first tried: each partition's 41 mA enters through the vias where M7 crosses its M6 pins
export PDN_M7_PITCH = 5.4

# scan, chains per clock; a list of bits (ring_clk) appends the top's flip-flops of that clock, split
# by location, to the chains that leave the partitions on those bits
export SCAN_CHAINS = core_clk:0-5 ring_clk:14,23,32,41
STITCH_SCRIPT = flow/scan_stitch_top.tcl

# placement
export ROUTING_TOP_LAYER = M7
export PLACE_DENSITY = 0.60

# spare cells, in clusters at most SPARE_RADIUS um from every point of the rows, the ring node's
# nearest clusters with its register kinds too; the spares check holds the final database to
# SPARE_CLUSTERS and SPARE_REACH
export SPARE_RADIUS = 31
export SPARE_CELLS = INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R \
  OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R
export SPARE_REGISTERS = core_clk:SDFHx1_ASAP7_75t_L
export SPARE_RING_REGISTERS = ring_clk:SDFHx1_ASAP7_75t_L:2 ring_clk:DFFHQNx1_ASAP7_75t_L:2 \
  ring_clk:DFFASRHQNx1_ASAP7_75t_L:2 core_clk:DFFHQNx1_ASAP7_75t_L:2
export SPARE_CLUSTERS = 51
export SPARE_REACH = 35

# clock tree
CTS_SCRIPT = flow/cts_top.tcl
export CLOCK_LAYERS = M4-M7
export CTS_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export CTS_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# the core trunk: a repeater every 75 um from the root to the centre, which drives the pair
# channels' taps over about 78 um of M7 each and the tops of the top's trees
export CTS_TRUNK_SPACING = 75
export CTS_CENTER_BUFFER = BUFx24_ASAP7_75t_L
# trees whose top reaches its upper branches through a feed to a hub and a split into halves,
# quarters and so on, so that every branch sees as many buffers; segments longer than
# CTS_REPEATER_DISTANCE are split again by the repeater pass, which at 90 um also split the strip's
# first segment (just over 90 um between the pins); at 85 um the two pairs' clock pins came 1 ps apart
export CTS_DISTRIBUTED_TREES = strip egress
export CTS_FEED_SPACING = 90
# the top's trees are aligned this far after the partitions' mean as the views give it: at the tree
# stage, flat timing put the partitions' registers 10 ps later on average (the views are written at a
# 10 ps clock transition); the repair ECO aligns again to the views' mean, and it has no partition
# legs to delay any more, so the trees must not read more than 10 ps late there
export CTS_TREE_OFFSET = 9
export CTS_LEAF_SIZES = BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_BRANCH_SIZES = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 40
export CTS_BRANCH_SPANS = 60 100 150
export CTS_CORE_LEVELS = 3
export CTS_RING_LEVELS = 3
export CTS_TOLERANCE = 4
export CTS_SLEW_LIMIT = 40
export CTS_REPEATER_DISTANCE = 90
# the tree stage's own limit on its trees' clock slew at SS, on placement estimates: the routed wires of
# the strip's upper nets read 1 to 7 ps under the estimate, and the repair ECO adds repeaters above 57
export CTS_CLOCK_SLEW = 50
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# repeaters on the scan feed-throughs between the south pins and the partitions
export FEED_BUFFER = BUFx12f_ASAP7_75t_L
export FEED_SPACING = 100
# and on the nets from one partition to another (the ring), a repeater every 50 um
export HOP_SPACING = 50
CTS_EXTRA_SETTINGS = FEED_BUFFER FEED_SPACING HOP_SPACING PORT_BUFFER CTS_CLOCK_SLEW CTS_DISTRIBUTED_TREES CTS_FEED_SPACING

# partition reset inputs: repeaters every RESET_SPACING um along the strip's west edge, and the
# specification's limit on the transition at the pins, which the timing stage reads at SS
export RESET_BUFFER = BUFx4_ASAP7_75t_R
export RESET_SPACING = 60
export RESET_PIN_TRANSITION = 100

# repair and routing
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10
# the ECO repairs port hold to the constraints with each port delay's -min 12 ps lower, since the
# register at the mean clock arrival that flat timing picks, among the partitions' registers too,
# arrives earlier at FF than the one that the top's sessions pick among its own and the views'
export ECO_PORT_HOLD_ALLOWANCE = 12
export ROUTING_ADJUSTMENT = 0.25
export ROUTE_ITERATIONS = 64
# the repair ECO routes the whole level again from a new global route, since the incremental route
# of the nets that it touched stalled beside the partitions' data buses (flow/eco_route.tcl)
export ECO_ROUTE = level
