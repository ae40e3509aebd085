# ------------------------------------------------------------------------------
# kajaani_txp_1_1.toml
# Sign-off configuration of change 1.1
# ------------------------------------------------------------------------------

include = ["signoff/kajaani_txp.limits.toml", "signoff/power_sources.toml", "signoff/kajaani_txp.common.toml"]
name    = "kajaani_txp_1_1"
design  = "eco/design.json"

[vars]
synth_dir = "build/eco/synth"
final_dir = "build/final_1_1"

[files]
synth = "$synth_dir/kajaani_txp.v"
def   = "$final_dir/kajaani_txp.def"
gds   = "$final_dir/kajaani_txp.gds"

# ------------------------------------------------------------------------------
# Frozen release
# ------------------------------------------------------------------------------

[frozen]
start  = "build/final/kajaani_txp.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_53969_", "_53970_", "_53971_", "rebuffer2830"]
reason = "1.1 is a functional ECO of the routed database of release 1.0. The excepted gates fed only the old next state of u_host_if.completion_ready and were removed as dead logic when the new cone of that register replaced the old one."

# ------------------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_combined_polls_per_16_slots"
min    = 15
