# ==============================================================================
# stripe_on_ready_pin.tcl
# A foreign M2 stripe over the changed register's data pin
# ==============================================================================

set block [ord::get_db_block]
set iterm [[$block findInst {u_host_if.completion_ready$_SDFF_PP0_}] findITerm D]
set box   [$iterm getBBox]

set net [odb::dbNet_create $block stripe]
$net setSpecial
odb::dbSBox_create [odb::dbSWire_create $net ROUTED] [[ord::get_db_tech] findLayer M2] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
