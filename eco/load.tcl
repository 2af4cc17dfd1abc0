# libraries of both corners
define_corners slow fast
foreach corner { slow fast } {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# the constraints as the flow reads them once the tree stands. port budgets follow the clock arrival, so
# they are read once the parasitics are in place.
proc read_constraints { } {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

# banned masters
# the kit's list may hold names or patterns. the flow's own bars stay in force beside it.
set banned_patterns {}
set list_file [open $::env(ECO_DONT_USE_FILE)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if { $line ne "" && ![string match #* $line] } {
    lappend banned_patterns $line
  }
}
close $list_file
if { [llength $banned_patterns] == 0 } {
  utl::error ECO 7001 "no banned masters in $::env(ECO_DONT_USE_FILE)"
}
set_dont_use [concat $::env(FLOW_DONT_USE) $banned_patterns]

proc is_banned { name } {
  foreach pattern $::banned_patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc banned_instances { } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [is_banned [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc is_logic { master } {
  set type [$master getType]
  return [expr { [string match CORE* $type] && $type ni { CORE_SPACER CORE_WELLTAP }
    && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] }]
}

# figures, one "name value" line each
set figure_lines {}

proc figure { name value } {
  lappend ::figure_lines [list $name $value]
  utl::report "figure $name $value"
}

proc write_figures { file_name } {
  file mkdir [file dirname $file_name]
  set out [open $file_name w]
  foreach line $::figure_lines {
    puts $out [join $line " "]
  }
  close $out
}

proc timing_figures { prefix } {
  figure ${prefix}_setup_wns_ps [format %.1f [worst_slack -max -corner slow]]
  figure ${prefix}_setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]
  figure ${prefix}_hold_wns_ps [format %.1f [worst_slack -min -corner fast]]
  figure ${prefix}_hold_tns_ps [format %.1f [total_negative_slack -min -corner fast]]
}

proc limit_figures { prefix } {
  foreach check { slew capacitance fanout } {
    figure ${prefix}_max_${check}_violations [sta::max_${check}_violation_count]
  }
}

proc cell_figures { prefix } {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { ![is_logic $master] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  figure ${prefix}_cells $cells
  figure ${prefix}_slvt_pct [format %.2f [expr { 100.0 * $slvt / $cells }]]
  figure ${prefix}_banned [llength [banned_instances]]
}

# placement lock
# unchanged cells are locked while the legalizer runs, so that only the given cells take new sites
proc legalize_around { moving } {
  set locked {}
  foreach inst [$::block getInsts] {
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
}

proc place_of { inst } {
  return [list {*}[$inst getLocation] [$inst getOrient]]
}

# nets of the given cells, without supplies
proc nets_of { insts } {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni { POWER GROUND } } {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# each net with a changed or moved pin loses its wire, and the router draws it anew
proc destroy_wires { nets } {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc write_net_names { file_name nets } {
  set out [open $file_name w]
  foreach net $nets {
    puts $out [$net getName]
  }
  close $out
}
