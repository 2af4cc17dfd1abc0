lassign $argv reports_dir logs_dir route_steps repair_steps timed_steps slvt_max_pct out_file

set figures [dict create]
foreach file [glob -directory $reports_dir *.figures] {
  set in [open $file]
  while { [gets $in line] >= 0 } {
    if { [llength $line] == 2 } {
      dict set figures {*}$line
    }
  }
  close $in
}

proc value { name } {
  if { [dict exists $::figures $name] } {
    return [dict get $::figures $name]
  }
  return -
}

proc sum { names } {
  set total 0
  foreach name $names {
    if { [value $name] eq "-" } {
      return -
    }
    set total [expr { $total + [value $name] }]
  }
  return $total
}

set lines {}
proc line { args } {
  lappend ::lines [format "%-48s %14s %14s" {*}$args]
}

# before and after
lappend lines "Kit-update ECO of leech_dsc, setup at the slow corner and hold at the fast one (ps),"
lappend lines "with the kit's scaled extraction on the frozen start (before) and on the ECO (after)."
lappend lines ""
line figure before after
foreach { label name } {
  "banned cells" banned
  "func setup WNS" setup_wns_ps
  "func setup TNS" setup_tns_ps
  "func hold WNS" hold_wns_ps
  "func hold TNS" hold_tns_ps
  "shift setup WNS" shift_setup_wns_ps
  "shift hold WNS" shift_hold_wns_ps
  "max slew violations" max_slew_violations
  "max capacitance violations" max_capacitance_violations
  "max fanout violations" max_fanout_violations
  "standard cells" cells
  "SLVT share (%)" slvt_pct
  "leakage at SS (mW)" leakage_mw
} {
  if { [string match shift_* $name] } {
    set before [value before_shift_[string range $name 6 end]]
    set after [value after_shift_[string range $name 6 end]]
  } else {
    set before [value before_$name]
    set after [value after_$name]
  }
  line $label $before $after
}

# changes
lappend lines ""
lappend lines [format "%-48s %14s" change count]
foreach kind { swapped resized added removed moved } {
  lappend lines [format "%-48s %14s" "cells $kind" [value after_${kind}_cells]]
}
lappend lines [format "%-48s %14s" "nets rerouted" \
  [sum [concat [lmap step $route_steps { list ${step}_unwired_nets }] \
    [lmap step $route_steps { list ${step}_extra_nets_rerouted }]]]]
foreach step $route_steps {
  lappend lines [format "%-48s %14s" "$step: nets rerouted" [value ${step}_unwired_nets]]
  lappend lines [format "%-48s %14s" "$step: router violations" [value ${step}_violations]]
  lappend lines [format "%-48s %14s" "$step: antenna nets" [value ${step}_antenna_nets]]
  lappend lines [format "%-48s %14s" "$step: DRT-1231 reroutes" [value ${step}_extra_nets_rerouted]]
}
foreach step $repair_steps {
  foreach kind { added resized removed } {
    lappend lines [format "%-48s %14s" "$step: cells $kind" [value ${step}_${kind}_cells]]
  }
}
foreach step [concat 1_swap $repair_steps] {
  lappend lines [format "%-48s %14s" "$step: setup WNS at its end, estimated" [value ${step}_estimate_setup_wns_ps]]
  lappend lines [format "%-48s %14s" "$step: hold WNS at its end, estimated" [value ${step}_estimate_hold_wns_ps]]
}
foreach step [lrange $route_steps 0 end-1] {
  lappend lines [format "%-48s %14s" "$step: setup WNS, extracted" [value ${step}_real_setup_wns_ps]]
  lappend lines [format "%-48s %14s" "$step: hold WNS, extracted" [value ${step}_real_hold_wns_ps]]
  lappend lines [format "%-48s %14s" "$step: setup TNS, extracted" [value ${step}_real_setup_tns_ps]]
}

# run time and memory of each step
lappend lines ""
lappend lines [format "%-48s %14s %14s" step "wall (s)" "peak (MB)"]
set total 0.0
foreach step $timed_steps {
  set file [file join $logs_dir $step.time]
  if { ![file exists $file] } {
    lappend lines [format "%-48s %14s %14s" $step - -]
    continue
  }
  set in [open $file]
  set fields [lindex [split [string trim [read $in]] "\n"] end]
  close $in
  lassign $fields seconds kilobytes
  set total [expr { $total + $seconds }]
  lappend lines [format "%-48s %14.0f %14.0f" $step $seconds [expr { $kilobytes / 1024.0 }]]
}
lappend lines [format "%-48s %14.0f" total $total]

# checks
proc check { label pass } {
  lappend ::lines [format "%-48s %14s" $label [expr { $pass ? "PASS" : "FAIL" }]]
}

proc at_least { name limit } {
  set found [value $name]
  return [expr { $found ne "-" && $found >= $limit }]
}

proc at_most { name limit } {
  set found [value $name]
  return [expr { $found ne "-" && $found <= $limit }]
}

lappend lines ""
lappend lines [format "%-48s %14s" check result]
check "no banned cell" [at_most after_banned 0]
foreach step $route_steps {
  check "$step: no router violation" [at_most ${step}_violations 0]
}
check "func setup met" [at_least after_setup_wns_ps 0]
check "func hold met" [at_least after_hold_wns_ps 0]
check "shift setup met" [at_least after_shift_setup_wns_ps 0]
check "shift hold met" [at_least after_shift_hold_wns_ps 0]
foreach kind { slew capacitance fanout } {
  check "no max $kind violation" [at_most after_max_${kind}_violations 0]
}
check "SLVT share at most $slvt_max_pct%" [at_most after_slvt_pct $slvt_max_pct]
check "outline, rows, pins, grid and macros as frozen" [at_most frozen_differing_lines 0]
check "no signal wire on M8 or M9" [at_most frozen_upper_layer_wires 0]

set out [open $out_file w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
