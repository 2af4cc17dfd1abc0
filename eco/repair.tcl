source [file join [file dirname [info script]] load.tcl]

set out_dir $::env(ECO_DIR)
set step $::env(ECO_STEP)

proc net_members { net } {
  set members [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend members {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $members]
}

# snapshot of cells and connections, to find what the repair touched
proc snapshot { } {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[place_of $inst]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if { ![$net isSpecial] } {
      dict set nets [$net getName] [net_members $net]
    }
  }
  return [list $cells $nets]
}

# parasitics: the extraction of a routed ECO, or estimates from the routes
if { $::env(ECO_SPEF) ne "" } {
  foreach corner { slow fast } {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
} else {
  estimate_parasitics -global_routing
}
read_constraints
timing_figures ${step}_start
limit_figures ${step}_start

remove_fillers
lassign [snapshot] cells_before nets_before
global_route -start_incremental

# repairs, as the flow's after the clock tree, with the kit's bars in force and no threshold swaps.
# setup repair only sizes cells up, buffers, clones and swaps like pins, so the logic stays as frozen and no
# cell shrinks on a path that meets (on estimates, downsizing took the resized cells from 4,600 to 10,900).
# slew and capacitance are repaired with a margin, because a new buffer's net is judged on an estimate: in
# r13 the buffer that this step put on the net of match_copy[35] and [155] drove 31 fF of routed wire, and
# its slew read 351 ps extracted against the limit of 320
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
if { [worst_slack -max -corner slow] < $::env(ECO_SETUP_MARGIN) } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_vt_swap \
    -sequence unbuffer,sizeup,swap,buffer,clone,split
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# cells added or resized
set added 0
set resized 0
set moving [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    incr added
    dict set moving $inst 1
  } elseif { [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName] } {
    incr resized
    dict set moving $inst 1
  }
}
set removed 0
dict for { name place } $cells_before {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
figure ${step}_added_cells $added
figure ${step}_resized_cells $resized
figure ${step}_removed_cells $removed

legalize_around $moving

# cells that moved since the snapshot, by the repair or the legalizer
set moved {}
set others 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 end] ne [place_of $inst] } {
    lappend moved $inst
    if { ![dict exists $moving $inst] } {
      incr others
    }
  }
}
figure ${step}_moved_cells [llength $moved]
figure ${step}_moved_unchanged_cells $others

# nets with a new, resized or moved cell on them, and nets whose connections changed
set changed [dict create]
foreach net [nets_of [concat [dict keys $moving] $moved]] {
  dict set changed $net 1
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
set nets [dict keys $changed]
figure ${step}_nets_changed [llength $nets]
destroy_wires $nets
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
timing_figures ${step}_estimate
limit_figures ${step}_estimate
cell_figures $step

write_net_names [file join $out_dir ${step}_nets.txt] $nets
write_db [file join $out_dir ${step}.odb]
write_figures [file join $out_dir reports ${step}.figures]
