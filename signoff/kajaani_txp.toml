# ------------------------------------------------------------------------------
# kajaani_txp.toml
# Sign-off configuration of the kajaani_txp level
# ------------------------------------------------------------------------------

include = ["signoff/kajaani_txp.limits.toml", "signoff/power_sources.toml", "signoff/kajaani_txp.common.toml"]
design  = "design.json"

[vars]
synth_dir = "build/synth"
final_dir = "build/final"

[files]
synth = "$synth_dir/kajaani_txp.v"
def   = "$final_dir/kajaani_txp.def"
gds   = "$final_dir/kajaani_txp.gds"
