# ==============================================================================
# spares.tcl
# Spare cell groups on a grid over the rows
# ==============================================================================

# Sourced by the placement stage of 1.4 after global placement. The groups
# are placed FIRM (FIXED in the DEF), and the legalizer moves the logic off
# them.

# The core is cut into tiles of at most 20 um a side, and each tile with free
# rows gets one group as near its centre as the rows allow. On this core the
# tiles are 19.21 x 19.60 um, so a register is at most 19.4 um from the
# centre of its own tile, which leaves 5.6 um of the 25 um bound for groups
# pushed off macros and for cells that later stages move.
set spare_pitch 20.0
set spare_bound 25.0

# One group, west to east in one row (3.19 um), every input tied low. The
# library has no multiplexer cell, so mux_1 is an AO22x1 whose select is
# inverted by inv_1, or by nand2_1 or nor2_1 with both inputs joined.
set spare_cells {
    flop_1  SDFHx1_ASAP7_75t_R
    nand2_1 NAND2xp5_ASAP7_75t_R
    nor2_1  NOR2xp33_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    buf_1   BUFx2_ASAP7_75t_R
    mux_1   AO22x1_ASAP7_75t_R
    andor_1 AO21x1_ASAP7_75t_R
    tielo_1 TIELOx1_ASAP7_75t_R
}

# Orientations as the DEF names them
set spare_def_orient {R0 N MX FS R180 S MY FN}

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc spare_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return NULL
}

# Source of a clock net through buffers, inverters and delay cells: the pin
# of the first other cell (a clock gate), or the port.
proc spare_clock_root {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver [spare_driver $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                return "PIN/[[lindex $bterms 0] getName]"
            }
            return "undriven/[$net getName]"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "undriven/[$inst getName]"
        }
        set net [$input getNet]
    }
    error "spares: no clock root within 100 cells of [$net getName]"
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ------------------------------------------------------------------------------
# Free row stretches
# ------------------------------------------------------------------------------

# Row stretches that no blockage, macro (with its halo) or fixed cell covers,
# as {x_min x_max origin site orient} by row y. The legalizer can move every
# other cell off a spare.
proc spare_free_rows {block} {
    set row_height 0
    set row_ys {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_height [$box dy]
        lappend row_ys [$box yMin]
    }
    set row_ys [lsort -integer -unique $row_ys]
    set base [lindex $row_ys 0]

    set blockers {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$inst getMaster] isBlock]} {
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                set edges [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                               [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
            }
            lappend blockers $edges
        } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
            lappend blockers $edges
        }
    }

    set by_row [dict create]
    foreach edges $blockers {
        lassign $edges x0 y0 x1 y1
        set first [expr {$base + max(0, ($y0 - $base) / $row_height) * $row_height}]
        for {set y $first} {$y < $y1} {incr y $row_height} {
            if {$y + $row_height > $y0} {
                dict lappend by_row $y [list $x0 $x1]
            }
        }
    }

    set free [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set cursor [$box xMin]
        set end [$box xMax]
        set covers [expr {[dict exists $by_row $y] ? [lsort -integer -index 0 [dict get $by_row $y]] : {}}]
        set spans {}
        foreach cover $covers {
            lassign $cover x0 x1
            if {$x0 > $cursor} {
                lappend spans [list $cursor [expr {min($x0, $end)}]]
            }
            set cursor [expr {max($cursor, $x1)}]
            if {$cursor >= $end} break
        }
        if {$cursor < $end} {
            lappend spans [list $cursor $end]
        }
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 > $x0} {
                dict lappend free $y [list $x0 $x1 [$box xMin] [[$row getSite] getWidth] [$row getOrient]]
            }
        }
    }
    return [list $free $row_height]
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

proc insert_spares {list_file} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]

    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            error "spares: [$inst getName] is already in the design"
        }
    }

    set width 0
    set masters {}
    foreach {kind name} $::spare_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        dict set masters $kind $master
        incr width [$master getWidth]
    }

    # Tiles over the core, taken as the die less the margin of the lowest row
    # on every side, because a design read from a DEF takes its core area from
    # the rows alone.
    set die    [$block getDieArea]
    set margin [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
    incr margin -[$die yMin]
    set core_x  [expr {[$die xMin] + $margin}]
    set core_y  [expr {[$die yMin] + $margin}]
    set core_dx [expr {[$die dx] - 2 * $margin}]
    set core_dy [expr {[$die dy] - 2 * $margin}]
    set columns [expr {int(ceil($core_dx / ($::spare_pitch * $dbu)))}]
    set rows    [expr {int(ceil($core_dy / ($::spare_pitch * $dbu)))}]
    set tile_x  [expr {double($core_dx) / $columns}]
    set tile_y  [expr {double($core_dy) / $rows}]
    lassign [spare_free_rows $block] free row_height
    set row_ys [lsort -integer [dict keys $free]]

    # Each group takes the free stretch nearest its tile's centre, with its
    # own centre inside the tile, and the stretch leaves the free rows.
    set groups {}
    set empty 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x0 [expr {$core_x + $column * $tile_x}]
            set y0 [expr {$core_y + $row * $tile_y}]
            set x1 [expr {$x0 + $tile_x}]
            set y1 [expr {$y0 + $tile_y}]
            set centre_x [expr {$x0 + $tile_x / 2}]
            set centre_y [expr {$y0 + $tile_y / 2}]

            set best {}
            foreach y $row_ys {
                set row_centre [expr {$y + $row_height / 2.0}]
                if {$row_centre < $y0 || $row_centre >= $y1} continue
                foreach span [dict get $free $y] {
                    lassign $span low high origin site orient
                    set first [expr {$origin + int(ceil(double(max($low, $x0 - $width / 2.0) - $origin) / $site)) * $site}]
                    set last  [expr {$origin + int(floor(double(min($high, $x1 + $width / 2.0) - $width - $origin) / $site)) * $site}]
                    if {$first > $last} continue
                    set x [expr {$origin + int(round(($centre_x - $width / 2.0 - $origin) / $site)) * $site}]
                    set x [expr {min(max($x, $first), $last)}]
                    set distance [expr {abs($x + $width / 2.0 - $centre_x) + abs($row_centre - $centre_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $x $y $orient]
                    }
                }
            }
            if {$best eq ""} {
                incr empty
                continue
            }

            lassign $best distance x y orient
            set group [format "g%02d_%02d" $column $row]
            lappend groups [list $group $x $y $orient]
            if {$distance > $dbu} {
                puts [format "spares: group %s stands %.1f um from its tile centre (%.1f, %.1f)" \
                    $group [expr {$distance / $dbu}] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
            }

            set spans {}
            foreach span [dict get $free $y] {
                lassign $span low high origin site row_orient
                if {$x >= $high || $x + $width <= $low} {
                    lappend spans $span
                    continue
                }
                if {$x > $low} {
                    lappend spans [list $low $x $origin $site $row_orient]
                }
                if {$x + $width < $high} {
                    lappend spans [list [expr {$x + $width}] $high $origin $site $row_orient]
                }
            }
            dict set free $y $spans
        }
    }
    puts [format "spares: %d groups on %d x %d tiles of %.2f x %.2f um, %d tiles without free rows" \
        [llength $groups] $columns $rows [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}] $empty]

    # Registers, the clock gates left out
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set pin [spare_clock_pin $inst]
        if {$pin eq "NULL"} continue
        lappend registers [list $inst {*}[spare_centre $inst] [$pin getNet]]
    }

    # Cells, ties and clocks
    set spares {}
    foreach entry $groups {
        lassign $entry group x y orient
        set tie_net [odb::dbNet_create $block spare_${group}_low]
        set group_cells {}
        foreach {kind name} $::spare_cells {
            set inst [odb::dbInst_create $block [dict get $masters $kind] spare_${group}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[dict get $masters $kind] getWidth]
            lappend group_cells $inst
            lappend spares [list $inst $group]
        }

        foreach inst $group_cells {
            set master_name [[$inst getMaster] getName]
            if {[string match TIE* $master_name]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    $iterm connect $tie_net
                }
            }
            set clock_pin [spare_clock_pin $inst]
            if {$clock_pin eq "NULL"} {
                $inst setDoNotTouch 1
                continue
            }

            # The flip-flop joins the clock net of its nearest register, so
            # that the tree builder takes it as a sink. It stays free of
            # dont_touch, on which the tree builder stops (ODB-0370).
            lassign [spare_centre $inst] spare_x spare_y
            set nearest {}
            foreach register $registers {
                lassign $register other other_x other_y net
                if {$net eq "NULL"} continue
                set distance [expr {abs($other_x - $spare_x) + abs($other_y - $spare_y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $net]
                }
            }
            if {$nearest eq ""} {
                error "spares: no clocked register for [$inst getName]"
            }
            set clock_net [lindex $nearest 1]
            if {[string match undriven/* [spare_clock_root $clock_net]]} {
                error "spares: the clock net [$clock_net getName] near [$inst getName] has no source"
            }
            $clock_pin connect $clock_net
        }

        # The tie net turns dont_touch once it is wired, because a dont_touch
        # net takes no new pins (ODB-0373).
        $tie_net setDoNotTouch 1
    }
    global_connect

    # Distance of every register to the nearest group centre. Registers are
    # not legal yet (global placement puts some on macros), so the spare
    # check after the stage judges the bound.
    set centres {}
    foreach entry $groups {
        lassign $entry group x y
        lappend centres [list $group [expr {$x + $width / 2.0}] [expr {$y + $row_height / 2.0}]]
    }
    set worst {0 "" ""}
    set within 0
    foreach register $registers {
        lassign $register inst register_x register_y
        set nearest {}
        foreach centre $centres {
            lassign $centre group group_x group_y
            set distance [expr {(abs($register_x - $group_x) + abs($register_y - $group_y)) / $dbu}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $group]
            }
        }
        if {[lindex $nearest 0] <= $::spare_bound} {
            incr within
        }
        if {[lindex $nearest 0] > [lindex $worst 0]} {
            set worst [list {*}$nearest [$inst getName]]
        }
    }
    lassign $worst worst_distance worst_group worst_register
    puts [format "spares: %d of %d registers within %.0f um of a group, worst %.2f um (%s to %s)" \
        $within [llength $registers] $::spare_bound $worst_distance $worst_register $worst_group]

    # Reference list for the spare check
    set area 0.0
    set channel [open $list_file w]
    puts $channel "# name master group x_um y_um orient pin=net ... (- for an open output, root of the clock)"
    foreach entry $spares {
        lassign $entry inst group
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lassign [$inst getLocation] x y
        set fields [list [$inst getName] [$master getName] $group \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
            [dict get $::spare_def_orient [$inst getOrient]]]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            lappend fields "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend fields "root=[spare_clock_root $net]"
            }
        }
        puts $channel [join $fields " "]
    }
    close $channel
    puts [format "spares: %d cells, %.2f um2, listed in %s" [llength $spares] $area $list_file]
}
