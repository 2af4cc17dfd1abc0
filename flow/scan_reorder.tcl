source [file join [file dirname [info script]] common.tcl]

# chains were stitched by location before the tree existed, so most neighbours hang on different branches
# and their clocks part several stages up, where the derate leaves little reconvergence credit. hold repair
# then padded about 8,400 scan links (r05). here each chain's core-clock run is put in the order of its
# flops' clock paths, so that neighbours share a leaf net wherever they can.

set block [ord::get_db_block]

proc output_iterm { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# drivers of a clock net up to the root, nearest first
proc clock_path { net } {
  set key [$net getName]
  if { [info exists ::clock_paths($key)] } {
    return $::clock_paths($key)
  }
  set path {}
  set current $net
  for { set depth 0 } { $depth < 32 && $current != "NULL" } { incr depth } {
    set driver [output_iterm $current]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    lappend path [$inst getName]
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input == "NULL" } {
      break
    }
    set current [$input getNet]
  }
  set ::clock_paths($key) $path
  return $path
}

proc flop_clock { inst } {
  return [clock_path [[$inst findITerm CLK] getNet]]
}

proc is_scan_flop { inst } {
  return [string match SDF* [[$inst getMaster] getName]]
}

# the scan flop whose output reaches this scan input through buffers and inverter pairs, and the names of
# the cells between them
proc scan_source { net } {
  set between {}
  set inverted 0
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [output_iterm $net]
    if { $driver == "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] } {
      if { [[$driver getMTerm] getName] ne "QN" || $inverted } {
        return {}
      }
      return [list $inst $between]
    }
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst findITerm A] == "NULL" } {
      return {}
    }
    lappend between [$inst getName]
    set inverted [expr { $inverted ^ [string match INV* [[$inst getMaster] getName]] }]
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# where two flops' clock paths part: 0 on one net, 1 one stage up, and so on
proc stages_apart { a b } {
  set path_a [flop_clock $a]
  set path_b [flop_clock $b]
  set depth 0
  foreach driver $path_a {
    set other [lsearch -exact $path_b $driver]
    if { $other >= 0 } {
      return [expr { min($depth, $other) }]
    }
    incr depth
  }
  return [llength $path_a]
}

proc link_figures { runs } {
  set apart [dict create 0 0 1 0 2 0 3 0]
  set length 0
  foreach run $runs {
    for { set i 1 } { $i < [llength $run] } { incr i } {
      set a [lindex $run $i-1]
      set b [lindex $run $i]
      dict incr apart [expr { min(3, [stages_apart $a $b]) }]
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      incr length [expr { abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin]) }]
    }
  }
  return [format "links on one clock net %d, parted 1 stage up %d, 2 stages %d, 3 or more %d, %.0f um of scan wire" \
    [dict get $apart 0] [dict get $apart 1] [dict get $apart 2] [dict get $apart 3] [ord::dbu_to_microns $length]]
}

# direct links, flop to flop
set next_of [dict create]
set has_previous [dict create]
set flops {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  lappend flops $inst
  set source [scan_source [[$inst findITerm SI] getNet]]
  if { [llength $source] == 0 } {
    continue
  }
  dict set next_of [[lindex $source 0] getName] $inst
  dict set has_previous [$inst getName] 1
}

# runs of linked flops on the core clock's tree. a run ends where the chain leaves that tree, at a lockup
# latch, a port or a link-clock flop
set ::scan_clock_net [[$block findBTerm clk] getNet]
proc from_clock_port { inst } {
  set path [flop_clock $inst]
  if { [llength $path] == 0 } {
    return 0
  }
  set top [[ord::get_db_block] findInst [lindex $path end]]
  set input [$top findITerm A]
  if { $input == "NULL" } {
    set input [$top findITerm CLK]
  }
  return [expr { $input != "NULL" && [$input getNet] == $::scan_clock_net }]
}

set runs {}
foreach inst $flops {
  if { [dict exists $has_previous [$inst getName]] } {
    continue
  }
  set chain [list $inst]
  while { [dict exists $next_of [[lindex $chain end] getName]] } {
    lappend chain [dict get $next_of [[lindex $chain end] getName]]
  }
  set run {}
  foreach member $chain {
    if { [from_clock_port $member] } {
      lappend run $member
    } else {
      if { [llength $run] > 0 } {
        lappend runs $run
      }
      set run {}
    }
  }
  if { [llength $run] > 0 } {
    lappend runs $run
  }
}
set in_runs 0
foreach run $runs {
  incr in_runs [llength $run]
}
utl::report "scan order: [llength $flops] scan flops, [llength $runs] core-clock runs holding $in_runs"
utl::report "scan order as stitched: [link_figures $runs]"

# each flop is keyed by the ranks of its clock drivers from the root down, a driver ranked where it first
# turns up in the run, so that flops on one net follow each other, then nets that part one stage up, and
# so on. the first and last flop of a run keep their places and their neighbours outside the run.
proc clock_order { run } {
  if { [llength $run] < 4 } {
    return $run
  }
  set inner [lrange $run 1 end-1]
  set rank [dict create]
  set index 0
  foreach inst $inner {
    foreach driver [flop_clock $inst] {
      if { ![dict exists $rank $driver] } {
        dict set rank $driver $index
      }
    }
    incr index
  }
  set keyed {}
  set index 0
  foreach inst $inner {
    set key [join [lmap driver [lreverse [flop_clock $inst]] { format %06d [dict get $rank $driver] }] .]
    lappend keyed [list $key [format %06d $index] $inst]
    incr index
  }
  set keyed [lsort -index 0 [lsort -index 1 $keyed]]
  return [list [lindex $run 0] {*}[lmap item $keyed { lindex $item 2 }] [lindex $run end]]
}

# relink: each scan input straight to the new previous flop's output. buffers and inverter pairs of the
# old links are left without a load and are removed with their nets.
set orphans {}
set reordered {}
foreach run $runs {
  set new [clock_order $run]
  for { set i 1 } { $i < [llength $new] } { incr i } {
    set inst [lindex $new $i]
    set si [$inst findITerm SI]
    set source [scan_source [$si getNet]]
    lappend orphans {*}[lindex $source 1]
    $si disconnect
    $si connect [[[lindex $new $i-1] findITerm QN] getNet]
  }
  lappend reordered $new
}

set removed 0
set pending $orphans
while { [llength $pending] > 0 } {
  set pending [lassign $pending name]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  set loads 0
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  if { $loads > 0 } {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if { $net != "NULL" } {
    odb::dbNet_destroy $net
  }
  incr removed
  # the cell in front may now have lost its last load too
  set driver [output_iterm $input_net]
  if { $driver != "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]] } {
    lappend pending [[$driver getInst] getName]
  }
  if { $input_net != "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0 } {
    odb::dbNet_destroy $input_net
  }
}
array unset ::clock_paths
utl::report "scan order by clock path: [link_figures $reordered], $removed old link buffers removed"
