# ------------------------------------------------------------------------------
# kajaani_txp_1_5.toml
# Sign-off configuration of release 1.5
# ------------------------------------------------------------------------------

include = ["signoff/kajaani_txp.limits.toml", "signoff/power_sources_1_5.toml", "signoff/kajaani_txp_1_4.common.toml"]
name    = "kajaani_txp_1_5"
design  = "wide/design.json"

[vars]
synth_dir = "build/synth_1_4"
final_dir = "build/final_1_5"

[files]
synth = "$synth_dir/kajaani_txp.v"
def   = "$final_dir/kajaani_txp.def"
gds   = "$final_dir/kajaani_txp.gds"

# ------------------------------------------------------------------------------
# Macro power
# ------------------------------------------------------------------------------

# The wide macro holds the bits of the two fakeram_256x128 that it replaces,
# so the grid is loaded with their sum. The specification's 1.5 mW for any
# other macro would understate the drop under it.
[power]
macro_mw.fakeram7_256x256 = 5.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The rectangle of specification section 17: 140.616 x 147.960 um, sized at
# 60% starting utilization and rounded up to row and site pairs
[[goal]]
figure = "die_area_um2"
max    = 20805.6

[[goal]]
figure = "bench_combined_polls_per_16_slots"
min    = 15

[[goal]]
figure = "cell_area_um2"
max    = 4520

[[goal]]
figure = "power_mw"
max    = 38.8
