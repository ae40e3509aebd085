# ------------------------------------------------------------------------------
# kajaani_txp_1_4.toml
# Sign-off configuration of release 1.4
# ------------------------------------------------------------------------------

include = ["signoff/kajaani_txp.limits.toml", "signoff/power_sources.toml", "signoff/kajaani_txp_1_4.common.toml"]
name    = "kajaani_txp_1_4"
design  = "wide/design.json"

[vars]
synth_dir = "build/synth_1_4"
final_dir = "build/final_1_4"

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
# Abstract kept from 1.1
# ------------------------------------------------------------------------------

[frozen]
start  = "build/final_1_1/kajaani_txp.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "1.4 is a derivative of the function of 1.1 with six macros inside its abstract, so that it drops into the same chip floorplan."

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
