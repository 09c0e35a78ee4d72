# dae_tile flow settings

DESIGN_NAME = dae_tile
RTL_FILELIST ?= rtl/dae_tile.f
SDC_FILE = constraints/dae_tile/dae_tile.sdc
CLOCK_PORT = clk

# synthesis
ASAP7_VT = LVT RVT SLVT
SLVT_MAX_PCT = 32
SYNTH_EFFORT ?= medium

# floorplan
CORE_UTILIZATION = 58
CORE_MARGIN = 1.08
TAP_DISTANCE = 25
PIN_LAYERS = M3 M5

# power grid
PDN_PIN_LAYER = M6

# scan
SCAN_ENABLE = scan_en
SCAN_IN = scan_in
SCAN_OUT = scan_out
SCAN_CHAINS = 16
SCAN_MAX_LENGTH = 400

# placement
PLACE_DENSITY = 0.66
SETUP_WNS_TARGET = -50

# clock tree
CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
CTS_MAX_SKEW = 30
CLOCK_WIRE_LAYER = M5
HOLD_MARGIN = 5

# leakage recovery
# Leakage is 6.3% of the tile's sustained workload at SS, 58% of it in SLVT
# cells, so cells with slack move to the high threshold after routing.
LEAKAGE_RECOVERY = 1

# routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
MIN_CLOCK_LAYER = M4
ROUTE_LAYER_ADJUSTMENT = 0.25

# Repair after global routing keeps 20 ps of setup in hand. The update
# buffer's one-cycle accumulate loop lost 16 to 20 ps between global and
# detailed routing (+30.0 ps after the tree, +9.4 ps routed), since its
# ripple adder's short nets detour once every track is taken.
ROUTE_SETUP_MARGIN = 20

# The top reaches the M3 and M5 pins from M4 and M6: keep the tile's own M6
# wiring one micron clear of the pin edge.
PIN_EDGE_KEEPOUT_LAYERS = M6
PIN_EDGE_KEEPOUT_DEPTH = 1.0
