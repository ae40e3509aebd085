# ==============================================================================
# picture.tcl
# Picture of a layout stage from its DEF
# ==============================================================================

# Run by openroad, which cannot read the router's database, with the stage's
# DEF in STAGE_DEF and the PNG path in PICTURE.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_DEF)

# The supply wires are dropped from this copy, so that the cells show.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        odb::dbSWire_destroy $wire
    }
}

save_image -resolution 0.25 $::env(PICTURE)
