source [file join [file dirname [info script]] common.tcl]

global_connect
check_supplies
check_macros

proc placed_summary { label } {
  sta::redirect_string_begin
  report_wns -digits 1
  report_tns -digits 1
  set summary [sta::redirect_string_end]
  utl::report "placed timing, $label: [string map {"\n" " "} [string trim $summary]]"
}

# setup repair at placement: the flops come from the scan swap at the weakest drive, and the loop
# paths need their drivers sized before the clock tree is built
estimate_parasitics -placement
placed_summary "setup before repair"
# the stock detailed placement step loads no bars, so the repair here would use barred cells (the xp5
# XOR2 and XNOR2 in the released block, which the kit-update ECO swaps). HOOK_DONT_USE sets them. they
# hold the scan flops too, which this repair is meant to size, so their LVT sizes are let through
if { $::env(HOOK_DONT_USE) } {
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use {SDFH*_ASAP7_75t_L SDFL*_ASAP7_75t_L}
}
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 {*}$::env(PLACE_REPAIR_ARGS)
detailed_placement
check_placement

# placed timing at the slow corner, function mode
estimate_parasitics -placement
set report [file join $::env(REPORTS_DIR) 3_place_slow.rpt]
sta::redirect_file_begin $report
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 10 -format end
sta::redirect_file_end

# setup binds at the slow corner, so the worst of both corners is the slow one
placed_summary "setup after repair"

write_def [file join $::env(RESULTS_DIR) 3_place.def]
