# graph_cluster flow settings

DESIGN_NAME = graph_cluster
RTL_FILELIST = rtl/graph_cluster.f
SDC_FILE = constraints/graph_cluster/graph_cluster.sdc
CLOCK_PORT = clk

# tile views, from the tile's own flow
TILE_MODULE = dae_tile
TILE_LEF = build/dae_tile/5_final.lef
TILE_GDS = build/dae_tile/5_final.gds
TILE_SLOW_LIB = build/dae_tile/views/dae_tile_slow.lib
TILE_FAST_LIB = build/dae_tile/views/dae_tile_fast.lib
TILE_TYPICAL_LIB = build/dae_tile/views/dae_tile_typical.lib
TILE_PLACED_DEF = build/dae_tile/2_place.def
TILE_SYNTH_NETLIST = build/dae_tile/synth/dae_tile.v
TILE_RTL_DIR = rtl/tile

# synthesis
ASAP7_VT = LVT RVT SLVT
SLVT_MAX_PCT = 32
SYNTH_EFFORT = medium

# floorplan
# The channel is 9.72 um (180 sites), under the 10 um limit.
# The spine band is 93 row pairs. About 950 wires cross its middle, and
# 50 um holds 1,041 M4 and 781 M6 tracks, so they take about 52%. The die
# follows from the tile's abstract: with an 81 um tile it is
# 4 x 81 + 3 x 9.72 = 353.16 um wide and 2 x 81 + 50.22 = 212.22 um high.
CHANNEL_WIDTH = 9.72
SPINE_HEIGHT = 50.22
MAX_CHANNEL_WIDTH = 10.0
MACRO_HALO = 1.08
TAP_DISTANCE = 25

# The pass-through band holds the bus's 259 west pins at 0.064 um, 16.6 um
# in all, and each stage's 258 flops at about a quarter of the region.
PASS_BAND_HEIGHT = 17.28
PASS_STAGE_WIDTH = 16.2

# pins
NORTH_PIN_LAYER = M7
SOUTH_PIN_LAYER = M7
SIDE_PIN_LAYERS = M4 M6
PIN_TRACK_STEP = 5

# power grid
# M7 straps repeat every 5.4 um, one VDD and one VSS, and every 2.7 um where
# dense. The M8 and M9 mesh gives each net 30% of each layer.
PDN_STRAP_PITCH = 5.4
PDN_M7_WIDTH = 0.544
PDN_M7_OFFSET = 1.35
PDN_MESH_WIDTH = 1.6
PDN_MESH_PITCH = 5.4
CROSSBAR_HALF_WIDTH = 36.0
TILE_HOT_PATTERNS = *u_exec_lane* *u_update_buffer*
BUMP_PITCH = 50.0
BUMP_PAD = 16.0

# scan
SCAN_ENABLE = scan_en
SCAN_IN = scan_in
SCAN_OUT = scan_out
SCAN_CORE_FIRST = 128
SCAN_CORE_CHAINS = 12
SCAN_RING_FIRST = 140
SCAN_RING_CHAINS = 2
SCAN_MAX_LENGTH = 400
RING_CLOCK_PORT = ring_clk

# placement
# The spine's rows are about a fifth full, since the band is sized by its
# wires, so the target density only keeps the regions from packing tight.
PLACE_DENSITY = 0.45
MAX_ROW_UTILIZATION = 60
SETUP_WNS_TARGET = -50

# clock tree
CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
CTS_MAX_SKEW = 30
CLOCK_WIRE_LAYER = M5
# Repair hold to 12 ps ahead of routing. With the power tree, detailed
# routing took up to 15.6 ps from the memory response inputs whose port wires
# the global routes had estimated short, and two of them ended at -9.7 ps
# with a margin of 5. A margin of 20 put up to four hold buffers on each of
# those inputs on top of the constraints' own 15 ps at the ports, and the
# configuration decoder's inputs then reached sign-off with +14.7 ps of
# setup; 12 gave +62.3 ps of setup and +11.2 ps of hold, with 4,183 fewer
# cells.
HOLD_MARGIN = 12

# routing
# Repair setup 20 ps above zero after global routing. The memory response
# inputs into the configuration decoder carry hold buffers and reached
# sign-off with +14.7 ps, against +23.4 ps in the flow's own timing.
ROUTE_SETUP_MARGIN = 20
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_LAYER = M4
TOP_SUPPLY_LAYER = M9
ROUTE_LAYER_ADJUSTMENT = 0.25
ROUTE_SEED = 0
