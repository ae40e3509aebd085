# ==============================================================================
# pins.tcl
# Pins of the released abstract on the 1.2 floorplan
# ==============================================================================

# The pin placer orders the pins by the netlist that it is given, so the
# netlist of 1.1 moved 126 pins of the abstract. Every signal pin is put back
# where the released DEF has it.

source flow/1_2/session.tcl
read_db $layout_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Pins of the released DEF
# ------------------------------------------------------------------------------

set channel [open $::env(PIN_SOURCE_DEF)]
set text [read $channel]
close $channel

if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins: no PINS section in $::env(PIN_SOURCE_DEF)"
}

set placed 0
foreach entry [split [string map {"\n    - " "\x01"} $section] "\x01"] {
    if {![regexp {^(\S+) \+ NET} [string trim $entry] -> name] || [string match "*+ SPECIAL*" $entry]} {
        continue
    }
    set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    if {![regexp $pattern $entry -> layer x0 y0 x1 y1 status x y]} {
        error "pins: unparsed pin $name in $::env(PIN_SOURCE_DEF)"
    }
    set center_x [expr {double($x + ($x0 + $x1) / 2.0) / $dbu}]
    set center_y [expr {double($y + ($y0 + $y1) / 2.0) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] \
        -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    foreach bpin [[$block findBTerm $name] getBPins] {
        $bpin setPlacementStatus [string map {PLACED PLACED FIXED FIRM} $status]
    }
    incr placed
}
set signal_pins [llength [lsearch -all -not [lmap bterm [$block getBTerms] { $bterm getSigType }] {[PG]*}]]
if {$placed != $signal_pins} {
    error "pins: $placed pins in $::env(PIN_SOURCE_DEF), $signal_pins signal pins in the floorplan"
}
puts "pins: $placed signal pins placed from $::env(PIN_SOURCE_DEF)"

write_db  $layout_dir/1_pins.odb
write_def $layout_dir/1_pins.def
