# ==============================================================================
# wrong_driver.tcl
# Revisit term of the hold driven by another gate
# ==============================================================================

# The AO221 that drives _11827_ gives its output to a new net, and the
# inverter beside it drives _11827_ instead.
set net   [$block findNet _11827_]
set gate  [[$block findInst _35478_] findITerm Y]
set other [[$block findInst _35477_] findITerm Y]
set spare [odb::dbNet_create $block eco_case_open]
$gate disconnect
$gate connect $spare
set old [$other getNet]
$other disconnect
$other connect $net
