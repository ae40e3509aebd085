# ==============================================================================
# stripe_on_data_pin.tcl
# A foreign M2 stripe over a register's unrouted data pin
# ==============================================================================

set block [ord::get_db_block]
set iterm [[$block findInst {u_cfg.access_read$_SDFFE_PP0P_}] findITerm D]
set box   [$iterm getBBox]

odb::dbWire_destroy [[$iterm getNet] getWire]

set net [odb::dbNet_create $block stripe]
$net setSpecial
odb::dbSBox_create [odb::dbSWire_create $net ROUTED] [[ord::get_db_tech] findLayer M2] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
