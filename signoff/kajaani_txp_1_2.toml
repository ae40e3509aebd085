# ------------------------------------------------------------------------------
# kajaani_txp_1_2.toml
# Sign-off configuration of release 1.2
# ------------------------------------------------------------------------------

include = ["signoff/kajaani_txp.limits.toml", "signoff/power_sources.toml", "signoff/kajaani_txp.common.toml"]
name    = "kajaani_txp_1_2"
design  = "eco/design.json"

[vars]
synth_dir = "build/eco/synth"
final_dir = "build/final_1_2"

[files]
synth = "$synth_dir/kajaani_txp.v"
def   = "$final_dir/kajaani_txp.def"
gds   = "$final_dir/kajaani_txp.gds"

# ------------------------------------------------------------------------------
# Abstract kept from 1.1
# ------------------------------------------------------------------------------

[frozen]
start  = "build/final_1_1/kajaani_txp.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "1.2 is a new layout of the RTL of 1.1 inside its abstract, so chip integration sees new timing views and power and nothing else."

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_combined_polls_per_16_slots"
min    = 15

[[goal]]
figure = "cell_area_um2"
max    = 4520

[[goal]]
figure = "power_mw"
max    = 43.45
