source [file join [file dirname [info script]] common.tcl]

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# floorplan view for the utilization check
write_def [file join $::env(RESULTS_DIR) 2_floorplan.def]
