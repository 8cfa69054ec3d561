# synthesis
export DESIGN = txs_stream
RTL_FILES = $(wildcard rtl/common/*.sv) $(wildcard rtl/stream/*.sv)
export SYNTH_PARAMETERS = APPEND_BYTES=1
export SYNTH_BLACKBOXES =
export MACROS = fakeram_256x64
export FLOP_VT = LVT

# floorplan
FLOORPLAN_SCRIPT = flow/floorplan_txs_stream.tcl
export UTILIZATION = 0.54
export ASPECT_RATIO = 3.5
export GROWTH = 0.06
export CORE_MARGIN = 2.16
export SRAM = fakeram_256x64
export SRAM_CHANNEL = 18
export MACRO_HALO = 1.08
export PIN_ORDER = flow/pins/txs_stream.pins
export PIN_LAYER_SIDES = M4
export PIN_LAYER_ENDS = M5
FLOORPLAN_SETTINGS = UTILIZATION ASPECT_RATIO GROWTH

# power grid
export PDN_TOP_LAYER = M6
export PDN_M5_PITCH = 4.32
export PDN_M6_PITCH = 4.32

# scan, chains per clock
export SCAN_CHAINS = core_clk:0-7 ring_clk:8

# placement
export ROUTING_TOP_LAYER = M6
export PLACE_DENSITY = 0.62

# spare cells, in clusters at most SPARE_RADIUS um from every point of the rows, the ring node's
# nearest clusters with its register kinds too; the spares check holds the final database to
# SPARE_CLUSTERS and SPARE_REACH
export SPARE_RADIUS = 20
export SPARE_CELLS = INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R
export SPARE_REGISTERS = core_clk:SDFHx1_ASAP7_75t_L:2
export SPARE_RING_REGISTERS = ring_clk:SDFHx1_ASAP7_75t_L:2 ring_clk:DFFHQNx1_ASAP7_75t_L:2 \
  ring_clk:DFFASRHQNx1_ASAP7_75t_L:2 core_clk:DFFHQNx1_ASAP7_75t_L:2
export SPARE_CLUSTERS = 21
export SPARE_REACH = 35

# clock tree
# horizontal clock wires on M6 rather than M4, whose resistance sets the slew on the long nets round
# the SRAMs and which extraction reads up to 40% slower than the global route
export CLOCK_LAYERS = M5-M6
export CTS_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export CTS_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_LEAF_SIZES = BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_BRANCH_SIZES = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 40
export CTS_BRANCH_SPANS = 60 100 150
export CTS_CORE_LEVELS = 4
export CTS_WORD_LEVELS = 2
export CTS_RING_LEVELS = 1
export CTS_TOLERANCE = 4
export CTS_SLEW_LIMIT = 32
export CTS_REPEATER_DISTANCE = 60
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# repair and routing
export SETUP_MARGIN = 10
export HOLD_MARGIN = 5
export ROUTING_ADJUSTMENT = 0.25
export ROUTE_ITERATIONS = 64
# the repair ECO routes the nets that it touched (flow/eco_route.tcl)
export ECO_ROUTE = nets

