# dae_tile sign-off configuration

include = "signoff/dae_tile.limits.toml"
design = "designs/dae_tile.json"

[vars]
power_run = "virus"
# More plusargs of the power run stand apart from its name, because the
# window's FIGURE names are made from power_run alone.
power_plusargs = ""

[files]
synth = "build/dae_tile/synth/dae_tile.v"
def = "build/dae_tile/5_final.def"
gds = "build/dae_tile/5_final.gds"

# modes, read by the one constraint file through SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/dae_tile/dae_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dae_tile/dae_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dae_tile/dae_tile.sdc"]

# The tile's own port budgets: every port is registered at both ends with
# only top-level wire between (derived in its constraint file).
[[timing.port]]
name = "*"
input_ns = [0.04, 0.18]
output_ns = [0.0, 0.07]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 24

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ports that the specification defines but the tile does not use
[[allow]]
what = "unread_input"
names = ["rsp0_flit[47]", "rsp0_flit[46]", "rsp0_flit[45]", "rsp0_flit[44]", "rsp0_flit[43]", "rsp0_flit[42]", "rsp0_flit[41]",
         "rsp1_flit[47]", "rsp1_flit[46]", "rsp1_flit[45]", "rsp1_flit[44]", "rsp1_flit[43]", "rsp1_flit[42]", "rsp1_flit[41]",
         "rsp2_flit[47]", "rsp2_flit[46]", "rsp2_flit[45]", "rsp2_flit[44]", "rsp2_flit[43]", "rsp2_flit[42]", "rsp2_flit[41]",
         "rsp3_flit[47]", "rsp3_flit[46]", "rsp3_flit[45]", "rsp3_flit[44]", "rsp3_flit[43]", "rsp3_flit[42]", "rsp3_flit[41]"]
reason = "a tile accepts a response by its tag alone; the spine has already decoded the opcode and tile fields"

# power of the virus run, which the IR limit is stated at
[power]
workload = "test=$power_run $power_plusargs"
from_ns = "${power_run}_window_start_ns"
to_ns = "${power_run}_window_end_ns"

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
