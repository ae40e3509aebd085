# ==============================================================================
# scan_swap.tcl
# Plain flip-flops swapped for scan flip-flops
# ==============================================================================

# Each DFFHQNx flip-flop becomes the SDFHx of its size and threshold, under the
# same name and on the same nets, with SE on scan_en. SI stays open until the
# chains are stitched after global placement. The flip-flops with an
# asynchronous reset have no scan twin and stay plain.

set db          [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped     0

foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flip-flops"
global_connect
