source [file join [file dirname [info script]] stage_report.tcl]

# hold repair of the routed design on sign-off's extraction. the router's own extraction reads about 8%
# more wire capacitance than sign-off's (r19), so short paths into the macros met here by 4 to 5 ps more
# than at sign-off. the design is extracted by the open extractor with sign-off's settings instead,
# repaired to a margin, and routed again where the repair touched it.
set block [ord::get_db_block]

proc net_members { net } {
  set members [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend members {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $members]
}

set_propagated_clock [all_clocks]
signoff_parasitics 5_2_route_signoff
stage_figures 5_2_route_signoff

set margin $::env(SIGNOFF_HOLD_MARGIN)
if { [worst_slack -min -corner fast] >= $margin } {
  utl::report "hold meets the margin of $margin ps on sign-off's extraction, no repair"
  return
}

# cells and connections before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets_before [$net getName] [net_members $net]
  }
}

# repair within the flow's bars, the kit update's included
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
# a hold buffer can put a slew limit on a net that had none: in r19 a line-buffer write bus to four banks,
# whose only loads were macro pins, read 321.7 ps against 320 at the new buffer's input at sign-off. slew and
# capacitance are repaired after the hold repair, with a margin, and hold once more after that
repair_timing -hold -hold_margin $margin -setup_margin $::env(SIGNOFF_HOLD_SETUP_MARGIN)
repair_design -slew_margin $::env(SIGNOFF_HOLD_DRV_MARGIN) -cap_margin $::env(SIGNOFF_HOLD_DRV_MARGIN)
repair_timing -hold -hold_margin $margin -setup_margin $::env(SIGNOFF_HOLD_SETUP_MARGIN)

# new and resized cells take sites, the rest stay
set moving [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name]
       || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName] } {
    dict set moving $inst 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets with a new, resized or moved cell, or new connections, are routed again
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $moving $inst] || [lrange [dict get $cells_before $name] 1 end]
       ne [list {*}[$inst getLocation] [$inst getOrient]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni { POWER GROUND } } {
        dict set changed $net 1
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_members $net] } {
    dict set changed $net 1
  }
}
foreach net [dict keys $changed] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::report "hold repair on sign-off's extraction: [dict size $moving] cells added or resized,\
 [dict size $changed] nets routed again"
global_route -end_incremental
global_connect
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_hold_drc.rpt] -verbose 1

signoff_parasitics 5_2_route_hold
stage_figures 5_2_route_hold
