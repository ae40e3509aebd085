# ==============================================================================
# check_handoff.tcl
# Ports, outline and notch of the 1.4 hand-off views
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set views    $::env(HANDOFF_VIEWS)
set problems 0

proc problem {text} {
    puts "handoff check: $text"
    incr ::problems
}

# ------------------------------------------------------------------------------
# Routed block and its abstract
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
                    [lmap macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256} { string cat $platform/lef/$macro.lef }]] {
    read_lef $lef
}
if {[catch {read_lef -library $views/kajaani_txp.lef} message]} {
    problem "abstract not read: $message"
}
read_def $views/kajaani_txp.def

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}

# ------------------------------------------------------------------------------
# Notch and outline of the hand-off DEF
# ------------------------------------------------------------------------------

# The routing blockages of the routed block mark the notch. The DEF's die
# area must be the box less that corner, as read back here.
set die [$block getDieArea]
set blockages {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
        lappend blockages $box
    }
}
if {[llength $blockages] == 0} {
    problem "the routed block has no routing blockage for the notch"
    set notch_x [$die xMax]
    set notch_y [$die yMax]
} else {
    set notch_x [tcl::mathfunc::min {*}[lmap box $blockages { $box xMin }]]
    set notch_y [tcl::mathfunc::min {*}[lmap box $blockages { $box yMin }]]
}

set outline [lmap point [[$block getDieAreaPolygon] getPoints] { join $point { } }]
if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
}
set l_corners [list "[$die xMin] [$die yMin]" "[$die xMax] [$die yMin]" "[$die xMax] $notch_y" \
                    "$notch_x $notch_y" "$notch_x [$die yMax]" "[$die xMin] [$die yMax]"]
if {[lsort $outline] ne [lsort $l_corners]} {
    problem "hand-off DEF die area is {$outline}, not the L {$l_corners}"
}
puts "die area: [join $outline {, }]"

proc overlaps_notch {shape} {
    expr {[$shape xMax] > $::notch_x && [$shape yMax] > $::notch_y &&
          [$shape xMin] < [$::die xMax] && [$shape yMin] < [$::die yMax]}
}

# Whether the boxes together cover the area, cell by cell of the grid that
# their edges cut.
proc covers {boxes area} {
    lassign $area x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        foreach x [list $bx0 $bx1] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
        foreach y [list $by0 $by1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Abstract pins, size and notch
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster kajaani_txp]
if {$master eq "NULL"} {
    problem "the abstract has no macro kajaani_txp"
} else {
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        problem "abstract size differs from the die"
    }

    set pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        dict set pins $name [$mterm getIoType]
        if {[llength [$mterm getMPins]] == 0} {
            problem "abstract pin $name has no shape"
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            problem "abstract lacks pin $name"
        } elseif {[dict get $pins $name] ne $direction} {
            problem "abstract pin $name is [dict get $pins $name], the block's port $direction"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $ports $name]} {
            problem "abstract pin $name is no port of the block"
        }
    }

    # Every shape of the abstract must stay out of the notch, and each layer
    # that the block blocked there must be closed over the rest of the L.
    foreach shape [$master getObstructions] {
        if {[overlaps_notch $shape]} {
            problem "abstract obstruction on [[$shape getTechLayer] getName] reaches into the notch"
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[overlaps_notch $shape]} {
                    problem "abstract pin [$mterm getName] reaches into the notch"
                }
            }
        }
    }

    # The router closes the area outside a polygon die on every layer, so
    # the layers to close are found from the supply straps instead: each
    # routing layer up to the highest strap, and any layer that the abstract
    # obstructs at all.
    set top_level 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                set layer [$shape getTechLayer]
                if {![$shape isVia] && [$layer getType] eq "ROUTING"} {
                    set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
                }
            }
        }
    }
    set closed_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
            lappend closed_layers $layer
        }
    }
    foreach shape [$master getObstructions] {
        if {[$shape getTechLayer] ni $closed_layers} {
            lappend closed_layers [$shape getTechLayer]
        }
    }

    set south [list [$die xMin] [$die yMin] [$die xMax] $notch_y]
    set west  [list [$die xMin] $notch_y $notch_x [$die yMax]]
    foreach layer $closed_layers {
        set boxes {}
        foreach shape [$master getObstructions] {
            if {[$shape getTechLayer] eq $layer} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        if {![covers $boxes $south] || ![covers $boxes $west]} {
            problem "abstract leaves part of the L open on [$layer getName]"
        }
    }
    puts "closed over the L: [join [lmap layer $closed_layers { $layer getName }] { }]"
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

foreach corner {SS TT FF} {
    set file $views/kajaani_txp_$corner.lib
    if {[catch {read_liberty $file} message]} {
        problem "$file not read: $message"
        continue
    }
    set cell [lindex [get_lib_cells -quiet kajaani_txp_$corner/kajaani_txp] 0]
    if {$cell eq ""} {
        problem "$file has no cell kajaani_txp"
        continue
    }

    set found {}
    foreach port [get_lib_pins -quiet kajaani_txp_$corner/kajaani_txp/*] {
        if {[$port is_bus] || [$port is_pwr_gnd]} continue
        dict set found [get_name $port] [get_property $port direction]
    }
    dict for {name direction} $ports {
        if {$name in {VDD VSS}} continue
        if {![dict exists $found $name]} {
            problem "$corner view lacks pin $name"
        } elseif {[dict get $found $name] ne [string tolower $direction]} {
            problem "$corner view pin $name is [dict get $found $name], the block's port $direction"
        }
    }
    foreach name [dict keys $found] {
        if {![dict exists $ports $name]} {
            problem "$corner view pin $name is no port of the block"
        }
    }
    puts "$corner view: [dict size $found] pins"
}

puts "block: [dict size $ports] ports"
if {$problems} {
    puts "HANDOFF CHECK FAIL: $problems problems"
    exit 1
}
puts "HANDOFF CHECK PASS"
exit 0
