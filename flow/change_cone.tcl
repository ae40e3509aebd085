# ==============================================================================
# change_cone.tcl
# Fan-in cones of the changed registers in the new netlist
# ==============================================================================

# CHANGE_NETLIST is the netlist of the patched RTL, CHANGE_REGISTERS lists the
# registers whose next state changed, and CHANGE_CONES is the file written.

source flow/setup.tcl
read_verilog $::env(CHANGE_NETLIST)
link_design kajaani_txp

set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Synthesis names a bus register with plain brackets, the database escapes
# them.
proc find_register {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "register $name is not in the new netlist"
}

# ------------------------------------------------------------------------------
# Cone walk
# ------------------------------------------------------------------------------

# A cone ends at register and macro outputs and at input ports. Each leaf is
# kept as the instance and pin, or the port, that drives it, since nets of the
# two netlists have no names in common.
set registers {}
set roots     {}
set cells     {}
set leaves    {}

set file [open $::env(CHANGE_REGISTERS)]
set names [split [string trim [read $file]] \n]
close $file
if {![llength $names]} {
    error "no changed register listed in $::env(CHANGE_REGISTERS)"
}

foreach name $names {
    set register [find_register $block $name]
    set data     [[$register findITerm D] getNet]
    lappend registers [$register getName]
    dict set roots [$register getName] [$data getName]

    set stack [list $data]
    set seen  {}
    set count 0
    while {[llength $stack]} {
        set net   [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1

        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT"} {
                error "net [$net getName] in the cone of $name has no driver"
            }
            dict set leaves [$net getName] [list port [[lindex $bterms 0] getName]]
            continue
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set leaves [$net getName] [list macro [$inst getName] [[$driver getMTerm] getName]]
            continue
        }
        if {[$master isSequential]} {
            dict set leaves [$net getName] [list register [$inst getName] [[$driver getMTerm] getName]]
            continue
        }

        set pins {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
            dict set pins [[$iterm getMTerm] getName] [$pin_net getName]
            if {[$iterm isInputSignal]} {
                lappend stack $pin_net
            }
        }
        if {![dict exists $cells [$inst getName]]} {
            dict set cells [$inst getName] [list master [$master getName] pins $pins]
        }
        incr count
    }
    puts "cone of $name: $count cells"
}

# ------------------------------------------------------------------------------
# Cone file
# ------------------------------------------------------------------------------

set out [open $::env(CHANGE_CONES) w]
puts $out "# Written by flow/change_cone.tcl from $::env(CHANGE_NETLIST)"
puts $out [list set cone_registers $registers]
puts $out [list set cone_roots $roots]
puts $out [list set cone_cells $cells]
puts $out [list set cone_leaves $leaves]
close $out

puts "cones: [dict size $cells] cells, [dict size $leaves] leaves, [llength $registers] registers"
