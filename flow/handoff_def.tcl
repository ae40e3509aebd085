# ==============================================================================
# handoff_def.tcl
# Routed block as DEF with the L as die area
# ==============================================================================

set_thread_count $::env(THREADS)

read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Outline of the L
# ------------------------------------------------------------------------------

set blockages [lmap obstruction [$block getObstructions] { $obstruction getBBox }]
if {[llength $blockages] == 0} {
    error "handoff_def: the routed block has no routing blockage for the notch"
}
set notch_x [tcl::mathfunc::min {*}[lmap box $blockages { $box xMin }]]
set notch_y [tcl::mathfunc::min {*}[lmap box $blockages { $box yMin }]]

set corners [list [$die xMin] [$die yMin]  [$die xMax] [$die yMin]  [$die xMax] $notch_y \
                  $notch_x $notch_y  $notch_x [$die yMax]  [$die xMin] [$die yMax]]
set die_area "DIEAREA [join [lmap {x y} $corners { string cat "( $x $y )" }] { }] ;"

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# The database takes a polygon die area only from DEF, so the box that
# write_def gives is replaced in the text.
set written $::env(HANDOFF_DEF).box
write_def $written

set source [open $written]
set target [open $::env(HANDOFF_DEF) w]
set replaced 0
while {[gets $source line] >= 0} {
    if {!$replaced && [string match "DIEAREA *" $line]} {
        set line $die_area
        set replaced 1
    }
    puts $target $line
}
close $source
close $target
file delete $written

if {!$replaced} {
    error "handoff_def: no DIEAREA in the written DEF"
}
puts "handoff_def: $die_area"
