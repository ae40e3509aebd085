# ==============================================================================
# stripe_on_fixed_pin.tcl
# A foreign M2 stripe over the data pin of a listed endpoint
# ==============================================================================

set iterm [[$block findInst {u_host_if.beat_index[19]$_DFFE_PP_}] findITerm D]
set box   [$iterm getBBox]

set net [odb::dbNet_create $block stripe]
$net setSpecial
odb::dbSBox_create [odb::dbSWire_create $net ROUTED] [[ord::get_db_tech] findLayer M2] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
