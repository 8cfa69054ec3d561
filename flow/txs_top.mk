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
export PDN_M7_PITCH = 10.8

# scan, chains per clock
export SCAN_CHAINS = core_clk:0-5 ring_clk:14,23,32,41

# placement
export ROUTING_TOP_LAYER = M7
export PLACE_DENSITY = 0.60
