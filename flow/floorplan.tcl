source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

check_sdc_matches $::env(FUNC_SDC_FILE)

# the stock floorplan step repairs setup, threshold swaps included, without loading the bars, so flops
# could become SLVT. HOOK_DONT_USE sets them here, before that repair
if { $::env(HOOK_DONT_USE) } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# cell area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set scan_master [scan_twin $db $master]
  if { $scan_master != "" } {
    set master $scan_master
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

# L outline from the target utilization
set site [find_site $::env(PLACE_SITE)]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set aspect $::env(FLOORPLAN_ASPECT)
set notch_width_share $::env(NOTCH_WIDTH_SHARE)
set notch_height_share $::env(NOTCH_HEIGHT_SHARE)
set l_share [expr { 1.0 - $notch_width_share * $notch_height_share }]
set core_target [expr { ($cell_area + $macro_area) / $utilization }]
set height [expr { sqrt($core_target / ($l_share * $aspect)) }]

set height [snap $height $row_height]
set width [snap [expr { $aspect * $height }] $site_width]

# the outline is fixed from RTL freeze on. a netlist that would size it otherwise is reported, and the
# fixed outline stands.
if { [info exists ::env(CORE_HEIGHT_UM)] && $::env(CORE_HEIGHT_UM) ne "" } {
  if { abs($height - $::env(CORE_HEIGHT_UM)) > 1e-3 || abs($width - $::env(CORE_WIDTH_UM)) > 1e-3 } {
    utl::warn FLW 7002 [format "the netlist sizes the core at %.3f x %.3f um; the fixed %.3f x %.3f um stands" \
      $width $height $::env(CORE_WIDTH_UM) $::env(CORE_HEIGHT_UM)]
  }
  set height $::env(CORE_HEIGHT_UM)
  set width $::env(CORE_WIDTH_UM)
}
set notch_x [snap [expr { (1.0 - $notch_width_share) * $width }] $site_width]
set notch_y [snap [expr { (1.0 - $notch_height_share) * $height }] $row_height]
set margin $::env(CORE_MARGIN_UM)

set core_l [expr { $width * $height - ($width - $notch_x) * ($height - $notch_y) }]
utl::report [format "floorplan: cells after scan %.1f um2, macros %.1f um2" $cell_area $macro_area]
utl::report [format "floorplan: core %.3f x %.3f um, notch from x %.3f y %.3f, L core %.1f um2, utilization %.1f%%" \
  $width $height $notch_x $notch_y $core_l [expr { 100.0 * ($cell_area + $macro_area) / $core_l }]]

set x0 $margin
set y0 $margin
set x1 [expr { $margin + $width }]
set y1 [expr { $margin + $height }]
set xn [expr { $margin + $notch_x }]
set yn [expr { $margin + $notch_y }]
set ::env(CORE_AREA) [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]

set die_x1 [expr { $x1 + $margin }]
set die_y1 [expr { $y1 + $margin }]
set die_xn [expr { $xn + $margin }]
set die_yn [expr { $yn + $margin }]
set ::env(DIE_AREA) [list 0 0 $die_x1 0 $die_x1 $die_yn $die_xn $die_yn $die_xn $die_y1 0 $die_y1]
