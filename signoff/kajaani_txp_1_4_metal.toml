# ------------------------------------------------------------------------------
# kajaani_txp_1_4_metal.toml
# Sign-off configuration of the metal-only rehearsal of 1.4
# ------------------------------------------------------------------------------

include = ["signoff/kajaani_txp.limits.toml", "signoff/power_sources.toml", "signoff/kajaani_txp_1_4.common.toml"]
name    = "kajaani_txp_1_4_metal"
design  = "wide/metal/design.json"

[vars]
synth_dir = "build/synth_metal_1_4"
final_dir = "build/metal_1_4"
start_dir = "build/final_1_4"

[files]
synth = "$synth_dir/kajaani_txp.v"
def   = "$final_dir/kajaani_txp.def"
gds   = "$final_dir/kajaani_txp.gds"

# ------------------------------------------------------------------------------
# Macro power
# ------------------------------------------------------------------------------

# As in 1.4: the wide macro loads the grid with the sum of the two
# fakeram_256x128 that it replaces.
[power]
macro_mw.fakeram7_256x256 = 5.0

# ------------------------------------------------------------------------------
# Routed 1.4 kept below the metal
# ------------------------------------------------------------------------------

[frozen]
start  = "$start_dir/kajaani_txp.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "The rehearsal changes the ID revision of the routed 1.4 database in metal alone, on its spare gates, with fill kept, as a metal revision of the chip would. It is never released."
