# ==============================================================================
# synth_1_4.tcl
# Synthesis of release 1.4 at the slow corner
# ==============================================================================

# Called by tools.mk as: gatesyn tools/synth_1_4.tcl OUT_DIR LANES SOURCES...
# The script of 1.0 with the wide index macro and the constraints of 1.4.

lassign $argv out_dir lanes
set sources [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# RVT first, since the first library sets the units. SLVT is left to layout
# repair, which swaps only late cells to it, and the scripts measure the share.
foreach vt {RVT LVT} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L}_1x_220121a.lef]
read_lef [glob $platform/lef/fakeram*_{256x256,256x128,256x64,128x64}.lef]

# DFFHQx4 has no scan twin, and scan flip-flops come in by swap after the
# floorplan. The x1p and xp sizes crowd the pins and are barred as in the
# platform.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top kajaani_txp -parameter LANES=$lanes $sources

# Registers keep their names and are neither merged nor dropped, so that the
# RTL check can pair them. Registers hold their true value, never its
# complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count 8

# Paths between registers are built 5% longer than the constraints' own
# derate, which leaves room for the wires that the estimate misses.
set_layout_estimate -figures {derate 0.05}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] constraints_1_4/flow.sdc

# The core gate's enable is tied high and would otherwise be swept.
set_dont_touch [get_cells u_clkrst.u_core_gate.u_cell]

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_cell_usage      > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/kajaani_txp.v
