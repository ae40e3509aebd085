# ==============================================================================
# abstract.tcl
# Abstract LEF of the routed block, closed over the L
# ==============================================================================

set_thread_count $::env(THREADS)

read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Layers in use
# ------------------------------------------------------------------------------

# The writer's own choice of closed layers is kept. It is read from a first
# abstract that closes each of them over the whole box.
set occupied $::env(HANDOFF_LEF).occupied
write_abstract_lef -bloat_occupied_layers $occupied

set layers {}
set in_obstructions 0
set file [open $occupied]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
        lappend layers $name
    }
}
close $file
file delete $occupied
if {[llength $layers] == 0} {
    error "abstract: the block occupies no layer"
}

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# The routing blockage of the floorplan marks the notch, in the die's
# northeast corner.
set blockages [lmap obstruction [$block getObstructions] { $obstruction getBBox }]
if {[llength $blockages] == 0} {
    error "abstract: the routed block has no routing blockage for the notch"
}
set notch_x [tcl::mathfunc::min {*}[lmap box $blockages { $box xMin }]]
set notch_y [tcl::mathfunc::min {*}[lmap box $blockages { $box yMin }]]
foreach box $blockages {
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
        error "abstract: a notch blockage does not reach the die's northeast corner"
    }
}

# ------------------------------------------------------------------------------
# Obstructions over the L
# ------------------------------------------------------------------------------

# Only in this session: the notch blockages go, and each layer in use gets
# the two boxes of the L. Written without bloat, the shapes merge into the
# L, because every shape of the block lies inside it.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach name $layers {
    set layer [$tech findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $notch_y
    odb::dbObstruction_create $block $layer [$die xMin] $notch_y $notch_x [$die yMax]
}

write_abstract_lef -bloat_factor 0 $::env(HANDOFF_LEF)

puts [format "abstract: %d layers closed over the L, notch from %.3f %.3f um" \
          [llength $layers] [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y]]
