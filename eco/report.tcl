source [file join [file dirname [info script]] load.tcl]

set prefix $::env(ECO_PREFIX)
set spef $::env(ECO_SPEF)

# parasitics
# given rules, the routed wires are extracted with them and the SPEF is written for later sessions
if { $::env(ECO_RCX_RULES) ne "" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef
}
foreach corner { slow fast } {
  read_spef -corner $corner $spef
}
read_constraints

timing_figures $prefix

# the other mode's session reports timing alone
if { !$::env(ECO_TIMING_ONLY) } {
  limit_figures $prefix
  cell_figures $prefix

  # leakage at the slow corner, in mW
  with_output_to_variable text { report_power -corner slow }
  if { ![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total] } {
    utl::error ECO 7301 "no total in the power report"
  }
  figure ${prefix}_leakage_mw [format %.3f [expr { $leakage * 1e3 }]]
}

# changes against the start, fill left out
if { $::env(ECO_START_CELLS) ne "" } {
  set start [dict create]
  set census [open $::env(ECO_START_CELLS)]
  while { [gets $census line] >= 0 } {
    dict set start [lindex $line 0] [lrange $line 1 end]
  }
  close $census
  set counts [dict create swapped 0 resized 0 added 0 removed 0 moved 0]
  set kept [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] } {
      continue
    }
    set name [$inst getName]
    if { ![dict exists $start $name] } {
      dict incr counts added
      continue
    }
    dict set kept $name 1
    set place [lassign [dict get $start $name] start_master]
    if { $start_master ne [$master getName] } {
      dict incr counts [expr { [is_banned $start_master] ? "swapped" : "resized" }]
    }
    if { $place ne [place_of $inst] } {
      dict incr counts moved
    }
  }
  dict set counts removed [expr { [dict size $start] - [dict size $kept] }]
  dict for { kind count } $counts {
    figure ${prefix}_${kind}_cells $count
  }
}

report_checks -corner slow -path_delay max -format end -group_path_count 10 > $::env(ECO_TIMING_REPORT)
report_checks -corner slow -path_delay max -fields { slew cap fanout } >> $::env(ECO_TIMING_REPORT)
report_checks -corner fast -path_delay min -format end -group_path_count 10 >> $::env(ECO_TIMING_REPORT)
report_checks -corner fast -path_delay min >> $::env(ECO_TIMING_REPORT)

write_figures $::env(ECO_FIGURES)
