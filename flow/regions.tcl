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
