# graph_cluster sign-off configuration

include = ["signoff/graph_cluster.limits.toml", "signoff/graph_cluster.bumps.toml"]
design = "designs/graph_cluster.json"
patience = 3

[vars]
power_run = "virus"
# More plusargs of the power run stand apart from its name, because the
# window's FIGURE names are made from power_run alone.
power_plusargs = ""

[files]
synth = "build/graph_cluster/synth/graph_cluster.v"
def = "build/graph_cluster/5_final.def"
gds = "build/graph_cluster/5_final.gds"

# the hardened tile, placed eight times
[[macro]]
name = "dae_tile"
lef = "build/dae_tile/5_final.lef"
gds = "build/dae_tile/5_final.gds"
lib = { slow = "build/dae_tile/views/dae_tile_slow.lib", typical = "build/dae_tile/views/dae_tile_typical.lib", fast = "build/dae_tile/views/dae_tile_fast.lib" }

# modes, read by the one constraint file through SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/graph_cluster/graph_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/graph_cluster/graph_cluster.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/graph_cluster/graph_cluster.sdc"]

# Scan ports are timed in shift mode only, against the 10 ns shift clock;
# the memory and pass-through ports keep their budgets in shift too.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "mem*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode each reset port drives its domain directly through the synchronizer's bypass, under the tester's control"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, both edges synchronized by two plain flops on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset, both edges synchronized by two plain flops on ring_clk"

# power of the virus run, which the IR limit is stated at
[power]
workload = "test=$power_run $power_plusargs"
from_ns = "${power_run}_window_start_ns"
to_ns = "${power_run}_window_end_ns"

# A tile streaming alone takes one GATHER in every cycle
[[goal]]
figure = "bench_lone_tile_gathers_per_kcycle"
min = 1000

# Release 1.3 is the 1.1 GHz speed grade: the core clock at 909 ps, with
# setup at least +10 ps at SS and hold at least +5 ps at FF
[[goal]]
figure = "period_clk_ns"
max = 0.909

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
