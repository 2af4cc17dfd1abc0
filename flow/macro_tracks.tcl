source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_origin track_count track_step

# SRAM pins lie on M4 tracks only where the macro's y is a multiple of 2.16 um (8 rows), and the router
# finds no access to pins off the tracks. macros off them move up to the next track, less than 0.048 um,
# away from the rows below (down where the core edge is too near), and the power grid is laid again.
set core_top [[$block getCoreArea] yMax]
set moved 0
foreach inst [find_macros_by fakeram_256x64 {.}] {
  set pin_box [[$inst findITerm clk] getBBox]
  set centre_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set offset [expr { ($centre_y - $track_origin) % $track_step }]
  if { $offset == 0 } {
    continue
  }
  set shift [expr { $track_step - $offset }]
  if { [[$inst getBBox] yMax] + $shift > $core_top } {
    set shift [expr { -$offset }]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr { $y + $shift }]
  $inst setPlacementStatus FIRM
  utl::report [format "macro tracks: %s moved %.3f um" [$inst getName] [ord::dbu_to_microns $shift]]
  incr moved
}

if { $moved > 0 } {
  source [file join [file dirname [info script]] pdn.tcl]
  pdngen -ripup
  pdngen
  check_supplies
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
