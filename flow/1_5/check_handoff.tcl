# ==============================================================================
# check_handoff.tcl
# Ports, outline and views of the 1.5 hand-off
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
# Outline
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set outline [lmap point [[$block getDieAreaPolygon] getPoints] { join $point { } }]
if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
}
set corners [list "[$die xMin] [$die yMin]" "[$die xMax] [$die yMin]" \
                  "[$die xMax] [$die yMax]" "[$die xMin] [$die yMax]"]
if {[lsort $outline] ne [lsort $corners]} {
    problem "hand-off DEF die area is {$outline}, not a rectangle"
}
puts "die area: [join $outline {, }]"

proc outside_die {shape} {
    expr {[$shape xMin] < [$::die xMin] || [$shape yMin] < [$::die yMin] ||
          [$shape xMax] > [$::die xMax] || [$shape yMax] > [$::die yMax]}
}

# ------------------------------------------------------------------------------
# Abstract pins and size
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster kajaani_txp]
if {$master eq "NULL"} {
    problem "the abstract has no macro kajaani_txp"
} else {
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        problem [format "abstract size %.3f x %.3f um differs from the die of %.3f x %.3f um" \
                     [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
                     [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    }

    set pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        dict set pins $name [$mterm getIoType]
        if {[llength [$mterm getMPins]] == 0} {
            problem "abstract pin $name has no shape"
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[outside_die $shape]} {
                    problem "abstract pin $name reaches outside the die"
                }
            }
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
    foreach shape [$master getObstructions] {
        if {[outside_die $shape]} {
            problem "abstract obstruction on [[$shape getTechLayer] getName] reaches outside the die"
        }
    }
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
