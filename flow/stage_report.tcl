source [file join [file dirname [info script]] common.tcl]

proc slack_of { corner min_max } {
  return [format "%.1f" [worst_slack -$min_max -corner $corner]]
}

proc tns_of { corner min_max } {
  return [format "%.1f" [total_negative_slack -$min_max -corner $corner]]
}

# buffers and inverters by origin: tree, hold, repair and the rest
proc buffer_counts { } {
  set counts [dict create tree 0 hold 0 repair 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      continue
    }
    set name [$inst getName]
    if { [regexp {^(clkbuf|clkinv|clkload|cts)} $name] } {
      dict incr counts tree
    } elseif { [regexp {^hold} $name] } {
      dict incr counts hold
    } elseif { [regexp {^(rebuffer|split|buffer|input|output|place|wire|max_)} $name] } {
      dict incr counts repair
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc cell_area { } {
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] != "CORE" } {
      continue
    }
    set area [expr { $area + [master_area $master] }]
    incr cells
  }
  return [list $cells $area]
}

proc slvt_share { } {
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE" } {
      continue
    }
    incr total
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [expr { $total > 0 ? 100.0 * $slvt / $total : 0.0 }]
}

# one line of figures a stage, and the worst paths beside it
proc stage_figures { stage } {
  lassign [cell_area] cells area
  set buffers [buffer_counts]
  set line [format "%s: setup slow WNS %s TNS %s ps (%d ends), hold fast WNS %s TNS %s ps (%d ends),\
 %d cells, %.1f um2, SLVT %.1f%%, buffers: tree %d hold %d repair %d other %d" \
    $stage [slack_of slow max] [tns_of slow max] [sta::endpoint_violation_count max] \
    [slack_of fast min] [tns_of fast min] [sta::endpoint_violation_count min] $cells $area [slvt_share] \
    [dict get $buffers tree] [dict get $buffers hold] [dict get $buffers repair] [dict get $buffers other]]
  utl::report $line

  set report [file join $::env(REPORTS_DIR) ${stage}_timing.rpt]
  sta::redirect_file_begin $report
  puts $line
  report_clock_skew -setup -corner slow
  report_clock_skew -hold -corner fast
  report_checks -corner slow -path_delay max -group_path_count 10 -format end
  report_checks -corner slow -path_delay max -fields {slew cap fanout}
  report_checks -corner fast -path_delay min -group_path_count 10 -format end
  report_checks -corner fast -path_delay min -fields {slew cap fanout}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
}

# the routed design extracted as sign-off extracts it, by the open extractor (flow/signoff_extract.tcl), and
# read for both corners
set ::stage_report_dir [file dirname [info script]]

proc signoff_parasitics { name } {
  set def [file join $::env(RESULTS_DIR) $name.def]
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  set log [file join $::env(LOG_DIR) $name.log]
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_RULES=$::env(SIGNOFF_RCX_RULES) \
    $::env(EXTRACT_EXE) -exit -no_init -threads $::env(NUM_CORES) [file join $::stage_report_dir signoff_extract.tcl] \
    > $log 2>@1
  foreach corner { slow fast } {
    read_spef -corner $corner $spef
  }
  file delete $def
}
