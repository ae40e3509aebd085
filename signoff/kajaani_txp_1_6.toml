# ------------------------------------------------------------------------------
# kajaani_txp_1_6.toml
# Sign-off configuration of release 1.6
# ------------------------------------------------------------------------------

# The modes, macros, scan and crossings of 1.5 stand, because the metal
# revision changes no port or constraint and keeps the register names that
# the crossings match.
include = ["signoff/kajaani_txp.limits.toml", "signoff/power_sources_1_5.toml", "signoff/kajaani_txp_1_4.common.toml"]
name    = "kajaani_txp_1_6"
design  = "metal_eco/design.json"

[vars]
synth_dir = "build/synth_1_6"
final_dir = "build/final_1_6"
start_dir = "build/final_1_5"

[files]
synth = "$synth_dir/kajaani_txp.v"
def   = "$final_dir/kajaani_txp.def"
gds   = "$final_dir/kajaani_txp.gds"

# ------------------------------------------------------------------------------
# Macro power
# ------------------------------------------------------------------------------

# The wide macro loads the grid with the sum of the two fakeram_256x128
# that it replaces, as in 1.5.
[power]
macro_mw.fakeram7_256x256 = 5.0

# ------------------------------------------------------------------------------
# Routed 1.5 kept below the metal
# ------------------------------------------------------------------------------

[frozen]
start  = "$start_dir/kajaani_txp.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "1.6 is a metal revision of the chip. The functional change and the ID are wired from spare gates of the routed 1.5 database with its fill kept, so every mask below the metal, the abstract and the pins of 1.5 stand."

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The die of 1.5 (specification section 17)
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

# Revisits granted after a beat that was accepted while they were due. The
# bare figure is read from one run only, so the largest count over every
# run that prints it is bounded.
[[goal]]
figure = "bench_max_displaced_revisits"
max    = 0
