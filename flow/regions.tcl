source [file join [file dirname [info script]] common.tcl]

check_macros

set block [ord::get_db_block]
set outline [l_outline $block]
dict with outline {}
set density 0.60

# placement regions are closed to every other cell, so only the color histories get one: compact, at 60 %.
# a single engine spans the whole L, and its history sits in the middle of the lower band, beside the loop
set engines [llength [find_macros_by fakeram_256x64 {\.u_rate_buffer\.u_ram\.u_macro$}]]
if { $engines == 1 } {
  set centres [dict create 0 [list [expr { $x0 + 0.40 * $width }] [expr { $y0 + 0.42 * $height }]]]
} else {
  set centres [dict create \
    0 [list [expr { $x0 + 0.30 * $width }] [expr { $y0 + 0.57 * $height }]] \
    1 [list [expr { $x0 + 0.65 * $width }] [expr { $y0 + 0.20 * $height }]]]
}

proc free_area { block lx ly ux uy } {
  set area [expr { ($ux - $lx) * ($uy - $ly) }]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set ox [expr { min($ux, [ord::dbu_to_microns [$box xMax]]) - max($lx, [ord::dbu_to_microns [$box xMin]]) }]
    set oy [expr { min($uy, [ord::dbu_to_microns [$box yMax]]) - max($ly, [ord::dbu_to_microns [$box yMin]]) }]
    if { $ox > 0 && $oy > 0 } {
      set area [expr { $area - $ox * $oy }]
    }
  }
  return $area
}

foreach engine [dict keys $centres] {
  set members {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if { [regexp "^u_engine\\\\?\\\[$engine\\\\?\\\]\\.u_slice\\.u_ich\\." [$inst getName]] } {
      lappend members $inst
      set cell_area [expr { $cell_area + [master_area [$inst getMaster]] }]
    }
  }
  if { [llength $members] == 0 } {
    utl::warn FLW 7050 "no cells of the color history of engine $engine"
    continue
  }

  lassign [dict get $centres $engine] cx cy
  set scale 1.0
  while { 1 } {
    set half_width [expr { $scale * sqrt(2.0 * $cell_area / $density) / 2.0 }]
    set half_height [expr { $half_width / 2.0 }]
    set lx [expr { max($x0, $cx - $half_width) }]
    set ux [expr { min($x1, $cx + $half_width) }]
    set ly [expr { max($y0, $cy - $half_height) }]
    set uy [expr { min($y1, $cy + $half_height) }]
    set room [free_area $block $lx $ly $ux $uy]
    if { $cell_area <= $density * $room || $scale > 3.0 } {
      break
    }
    set scale [expr { $scale * 1.05 }]
  }

  set region [odb::dbRegion_create $block ich$engine]
  odb::dbBox_create $region [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] \
    [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
  set group [odb::dbGroup_create $region ich$engine]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report [format "region ich%d: %d cells, %.0f um2 in {%.1f %.1f %.1f %.1f}, density %.1f%%" \
    $engine [llength $members] $cell_area $lx $ly $ux $uy [expr { 100.0 * $cell_area / $room }]]
}

# the input side. INPUT_FORMATTER_REGION gives the input formatter a region on the west edge, twice as tall
# as wide and centred on the input pins found by query: "whole" takes the whole formatter, "logic" leaves
# out its PPS store (eight words, written from the input bus and read by the output muxer), "none" gives
# it no region. OUTPUT_CHAIN_REGION = 1 also gives the link FIFO and the output stage a square region
# under the output pins, its north side on the notch edge, east of the history's region. run r14 tried
# them (runs/r14_input_side.rst): each lost setup or hold at the end against no region, so the default is
# none, and the formatter sits east, where its PPS store and the PPS decode pull it.
set formatter_region [expr { [info exists ::env(INPUT_FORMATTER_REGION)] ? $::env(INPUT_FORMATTER_REGION) : "none" }]
set chain_region [expr { [info exists ::env(OUTPUT_CHAIN_REGION)] ? $::env(OUTPUT_CHAIN_REGION) : 0 }]
if { [lsearch -exact {none whole logic} $formatter_region] < 0 } {
  utl::error FLW 7055 "INPUT_FORMATTER_REGION is '$formatter_region': none, whole or logic"
}

# a region sized from its members' cell area: width and height in the ratio given, grown until the free
# area inside it (macros taken out) holds the cells at the density. where is a dict: cx and cy give the
# centre; west 1 puts the west side on the core's west edge instead; top puts the north side at that y;
# min_x keeps the west side at or east of that x
proc make_region { block name members ratio where density x0 y0 x1 y1 } {
  set cell_area 0.0
  foreach inst $members {
    set cell_area [expr { $cell_area + [master_area [$inst getMaster]] }]
  }
  set scale 1.0
  while { 1 } {
    set w [expr { $scale * sqrt($cell_area / $density / $ratio) }]
    set h [expr { $w * $ratio }]
    if { [dict exists $where west] } {
      set lx $x0
    } else {
      set lx [expr { [dict get $where cx] - $w / 2.0 }]
    }
    if { [dict exists $where min_x] } {
      set lx [expr { max($lx, [dict get $where min_x]) }]
    }
    set ux [expr { min($x1, $lx + $w) }]
    set lx [expr { max($x0, $lx) }]
    if { [dict exists $where top] } {
      set uy [dict get $where top]
    } else {
      set uy [expr { [dict get $where cy] + $h / 2.0 }]
    }
    set ly [expr { max($y0, $uy - $h) }]
    set uy [expr { min($y1, $uy) }]
    set room [free_area $block $lx $ly $ux $uy]
    if { $cell_area <= $density * $room || $scale > 3.0 } {
      break
    }
    set scale [expr { $scale * 1.05 }]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] \
    [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report [format "region %s: %d cells, %.0f um2 in {%.1f %.1f %.1f %.1f}, density %.1f%%" \
    $name [llength $members] $cell_area $lx $ly $ux $uy [expr { 100.0 * $cell_area / $room }]]
}

proc unit_members { block pattern { leave_out "" } } {
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp $pattern $name] && ($leave_out eq "" || ![string match $leave_out $name]) } {
      lappend members $inst
    }
  }
  return $members
}

# the mean of the pins' centres along one axis (0 for x, 1 for y)
proc pin_centre { block pattern axis } {
  set values {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      set box [$bterm getBBox]
      if { $axis == 0 } {
        lappend values [expr { ([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0 }]
      } else {
        lappend values [expr { ([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0 }]
      }
    }
  }
  if { [llength $values] == 0 } {
    utl::error FLW 7051 "no pins $pattern"
  }
  set values [lsort -real $values]
  return [expr { ([lindex $values 0] + [lindex $values end]) / 2.0 }]
}

if { $formatter_region ne "none" } {
  set leave_out [expr { $formatter_region eq "logic" ? {u_in_format.pps_words*} : "" }]
  set members [unit_members $block {^u_in_format\.} $leave_out]
  if { [llength $members] == 0 } {
    utl::error FLW 7053 "no cells of the input formatter"
  }
  make_region $block in_format $members 2.0 [dict create west 1 cy [pin_centre $block {in_*} 1]] \
    $density $x0 $y0 $x1 $y1
}

if { $chain_region } {
  set members [concat [unit_members $block {^u_link_fifo\.}] [unit_members $block {^u_link_out\.}]]
  set where [dict create cx [pin_centre $block {out_*} 0] top $yn]
  set ich [$block findRegion ich0]
  if { $engines == 1 && $ich ne "NULL" } {
    dict set where min_x [expr { [ord::dbu_to_microns [[lindex [$ich getBoundaries] 0] xMax]] + 1.0 }]
  }
  make_region $block out_chain $members 1.0 $where $density $x0 $y0 $x1 $y1
}
