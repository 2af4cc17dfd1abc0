source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]

proc is_register { master } {
  return [expr { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] }]
}

# leaf nets of a clock: the tree's nets that reach registers through buffers and an even count of
# inverters. nets behind clock gates are left out.
proc register_leaves { root } {
  set leaves {}
  set pending [list [list $root 0]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item net inverted
    set registers {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [is_register $master] } {
        lappend registers $inst
        continue
      }
      set polarity [expr { [string match INV* [$master getName]] ? 1 : 0 }]
      if { ![regexp {^(BUF|INV)} [$master getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          lappend pending [list [$output getNet] [expr { $inverted ^ $polarity }]]
        }
      }
    }
    if { [llength $registers] > 0 && !$inverted } {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc leaf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# each SRAM gets a leaf buffer of its own in front of its clock pin, driven from the net that feeds the
# nearest leaf buffer, so it is clocked at the level of the registers around it
set leaves_of [dict create]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  if { ![dict exists $leaves_of $net_name] } {
    dict set leaves_of $net_name [register_leaves [$block findNet $net_name]]
  }
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm clk]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best "NULL"
  set best_distance 1e30
  foreach leaf [dict get $leaves_of $net_name] {
    set driver [leaf_driver [lindex $leaf 0]]
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    lassign [centre [$driver getBBox]] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 7102 "no leaf buffer of $net_name for $inst_name"
  }
  set parent [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$macro getBBox]
  set width [[$best getMaster] getWidth]
  if { $pin_x < ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr { [$box xMin] - $width - [ord::microns_to_dbu 1] }]
  } else {
    set x [expr { [$box xMax] + [ord::microns_to_dbu 1] }]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "clock tree: %s/clk from %s beside %s, %.1f um away" \
    $inst_name [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
source [file join [file dirname [info script]] scan_reorder.tcl]
hold_port_buffers $::env(PORT_BUFFER_CELL) $::env(PORT_BUFFER_SKIP)
global_connect
detailed_placement

# port budgets count from the mean clock arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_figures 4_cts_before_repair

# setup repair also resizes, unbuffers and rebuilds logic on paths that meet (12,000 cells at +54 ps in a
# trial), so it runs only where setup misses the margin and the netlist otherwise stays as synthesized
if { [worst_slack -max] < $::env(REPAIR_SETUP_MARGIN) } {
  set vt_args [expr { $::env(REPAIR_SKIP_VT_SWAP) ? "-skip_vt_swap" : "" }]
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 {*}$vt_args
}
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
stage_figures 4_cts
