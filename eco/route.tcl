source [file join [file dirname [info script]] load.tcl]

set out_dir $::env(ECO_DIR)
set step $::env(ECO_STEP)
set drc_report [file join $out_dir reports ${step}_drc.rpt]

proc violation_count { report } {
  if { ![file exists $report] } {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# nets named in the router's DRT-1231 lines, by their own name or by one of their pins. the error that
# the script catches holds the message id alone, so the lines are read back from the step's log as well.
proc access_fault_nets { message } {
  set lines [split $message "\n"]
  if { [file exists $::env(ECO_LOG)] } {
    set file [open $::env(ECO_LOG)]
    lappend lines {*}[split [read $file] "\n"]
    close $file
  }
  set nets [dict create]
  foreach line [lsearch -all -inline $lines *DRT-1231*] {
    foreach word [regexp -all -inline {[^\s,;:()']+} $line] {
      set word [string trimright $word .]
      set iterm [$::block findITerm $word]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        dict set nets [$iterm getNet] 1
      } elseif { [set net [$::block findNet $word]] ne "NULL" } {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# signal nets that lost their wires in the earlier steps
set unwired 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni { POWER GROUND } && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unwired
  }
}
figure ${step}_unwired_nets $unwired

# detailed routing
# an ECO route can stop with DRT-1231 (a pin without access point) on nets that the ECO did not touch.
# their wires are destroyed as well and the route runs again.
file delete $drc_report
set route_args [list -output_drc $drc_report -verbose 1]
set extra_nets 0
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route {*}$route_args } message] } {
    break
  }
  set nets [access_fault_nets $message]
  if { [llength $nets] == 0 || $attempt == 3 } {
    utl::error ECO 7201 "detailed route failed: $message"
  }
  utl::warn ECO 7202 "DRT-1231 on [llength $nets] nets, rerouting them too"
  incr extra_nets [destroy_wires $nets]
}
figure ${step}_attempts $attempt
figure ${step}_extra_nets_rerouted $extra_nets
figure ${step}_violations [violation_count $drc_report]

with_output_to_variable text { check_antennas }
if { [regexp {Found (\d+) net violations} $text -> antenna_nets] } {
  figure ${step}_antenna_nets $antenna_nets
}

write_db [file join $out_dir ${step}.odb]

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# constraints for the stock final stages, with the port budgets from the routed wires
estimate_parasitics -global_routing
read_constraints
timing_figures ${step}_estimate

write_db [file join $out_dir ${step}_fill.odb]
write_sdc [file join $out_dir ${step}_fill.sdc]
write_figures [file join $out_dir reports ${step}.figures]
