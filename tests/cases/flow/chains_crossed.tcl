# ==============================================================================
# chains_crossed.tcl
# Scan inputs of chains 0 and 15 exchanged
# ==============================================================================

# Chain 0 then runs through the clk_ring flip-flops to scan_out[15].
set block  [ord::get_db_block]
set first  [$block findNet "scan_in\[0\]"]
set second [$block findNet "scan_in\[15\]"]
set first_loads  [lmap iterm [$first getITerms]  { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set second_loads [lmap iterm [$second getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach iterm $first_loads {
    $iterm disconnect
    $iterm connect $second
}
foreach iterm $second_loads {
    $iterm disconnect
    $iterm connect $first
}
