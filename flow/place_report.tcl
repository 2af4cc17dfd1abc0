source [file join [file dirname [info script]] common.tcl]

global_connect
check_supplies
check_macros

# placed timing at the slow corner, function mode
estimate_parasitics -placement
set report [file join $::env(REPORTS_DIR) 3_place_slow.rpt]
sta::redirect_file_begin $report
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 10 -format end
sta::redirect_file_end

# setup binds at the slow corner, so the worst of both corners is the slow one
sta::redirect_string_begin
report_wns -digits 1
report_tns -digits 1
set summary [sta::redirect_string_end]
utl::report "placed timing, setup: [string map {"\n" " "} [string trim $summary]]"

write_def [file join $::env(RESULTS_DIR) 3_place.def]
