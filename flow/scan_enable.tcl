source [file join [file dirname [info script]] common.tcl]

# the scan_en tree is grouped by the first, rough placement, so after global placement a group of
# 24 loads spans up to 300 um and its slew reaches 760 ps. it is built again here from the final places.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc location_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# loads below the old tree, and its buffers and nets
set loads {}
set old_buffers {}
set old_nets {}
set pending [list $scan_enable]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match scan_en_buf_* [$inst getName]] } {
      lappend old_buffers $inst
      $inst setDoNotTouch 0
      set output [[$inst findITerm Y] getNet]
      $output setDoNotTouch 0
      lappend old_nets $output
      lappend pending $output
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_enable
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# groups in snake order over 10 um strips, level by level: 24 loads on a BUFx4 at the leaves, and 6 on a
# BUFx12f above them, where a group of 24 spanned half the die and its slew reached 640 ps. the root
# stands at the port, which the board drives through a small buffer.
set strip [ord::microns_to_dbu 10]
set level 0
set buffers 0
set tree {}
while { [llength $loads] > 1 } {
  if { $level == 0 } {
    set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
    set fanout 24
  } else {
    set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
    set fanout 6
  }
  set keyed {}
  foreach iterm $loads {
    lassign [location_of [$iterm getInst]] x y
    set band [expr { $y / $strip }]
    lappend keyed [list $band [expr { $band % 2 == 0 ? $x : -$x }] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  set next {}
  for { set start 0 } { $start < [llength $sorted] } { incr start $fanout } {
    set group [lrange $sorted $start [expr { $start + $fanout - 1 }]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_${level}_$buffers"]
    set net [odb::dbNet_create $block "scan_en_${level}_$buffers"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [location_of [$iterm getInst]] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    if { [llength $sorted] <= $fanout } {
      lassign [location_of [$block findBTerm scan_en]] x y
    } else {
      set x [expr { $sum_x / [llength $group] }]
      set y [expr { $sum_y / [llength $group] }]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set loads $next
  incr level
}

# repeaters every 50 um on the branches above the leaves. repair leaves the tree alone because scan_en is
# held constant, and the estimate put a 150 um branch at 460 ps of slew.
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_L]
set step [ord::microns_to_dbu 50]
set repeaters 0
foreach {buffer net} $tree {
  if { [string match scan_en_buf_0_* [$buffer getName]] } {
    continue
  }
  lassign [location_of $buffer] from_x from_y
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    lassign [location_of [$iterm getInst]] to_x to_y
    set count [expr { (abs($to_x - $from_x) + abs($to_y - $from_y)) / $step }]
    if { $count == 0 } {
      continue
    }
    set driven $net
    for { set index 1 } { $index <= $count } { incr index } {
      set share [expr { double($index) / ($count + 1) }]
      set repeater [odb::dbInst_create $block $repeater_master "scan_en_rep_$repeaters"]
      set next_net [odb::dbNet_create $block "scan_en_rep_${repeaters}_Y"]
      [$repeater findITerm A] connect $driven
      [$repeater findITerm Y] connect $next_net
      $repeater setLocation [expr { round($from_x + $share * ($to_x - $from_x)) }] \
        [expr { round($from_y + $share * ($to_y - $from_y)) }]
      $repeater setPlacementStatus PLACED
      lappend tree $repeater $next_net
      set driven $next_net
      incr repeaters
    }
    $iterm disconnect
    $iterm connect $driven
  }
}

# repair would take the tree apart again
foreach object $tree {
  $object setDoNotTouch 1
}
global_connect
detailed_placement
utl::report "scan_en: [llength $old_buffers] buffers replaced by $buffers in $level levels and $repeaters repeaters"
