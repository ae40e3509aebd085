# ==============================================================================
# pdn.tcl
# Power grid of rails, mesh and M7 supply pins
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M1 and M2 follow the rows, M5 and M6 form the mesh, and the M7 straps are
# the block's supply pins. The notch's routing blockage keeps every layer of
# the grid out of the MSI-X table.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock vias between M6 and M7 put their cuts 34 nm apart, under the 45 nm
# that the V6 spacing rule asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The fakerams bring their supplies on M4 rails, which the M5 straps pick up.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} -halo 2.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
