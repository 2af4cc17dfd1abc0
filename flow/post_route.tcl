source [file join [file dirname [info script]] stage_report.tcl]

estimate_parasitics -global_routing
stage_figures 5_1_grt
