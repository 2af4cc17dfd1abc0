set platform $::env(PLATFORM_DIR)
set views $::env(TOP_VIEWS)
set work $::env(TOP_WORK)
set corner $::env(TOP_CORNER)
set design leech_dsc

# kit and abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $views/$design.lef

if { $corner eq "route" } {
  read_verilog $work/top.v
  link_design ${design}_top

  # the block sits on a whole number of every layer's pitch and of the site, so its pins stay on the top's tracks
  set step 8.64
  set margin [expr { 5 * $step }]
  set master [[ord::get_db] findMaster $design]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set die_x [format %.3f [expr { $width + 2 * $margin }]]
  set die_y [format %.3f [expr { $height + 2 * $margin }]]
  initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y] -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl

  set block [ord::get_db_block]
  set inst [$block findInst u_block]
  $inst setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
  $inst setPlacementStatus FIRM

  # each top pin faces its block pin on the die edge beyond it. pins on the notch edge, and any that stand
  # off the outline, go to the north edge
  set pins 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "SIGNAL" } continue
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { abs($x - $margin) < 0.1 } {
      set location [list 0 $y]
    } elseif { abs($x - $margin - $width) < 0.1 } {
      set location [list $die_x $y]
    } elseif { abs($y - $margin) < 0.1 } {
      set location [list $x 0]
    } else {
      set location [list $x $die_y]
    }
    place_pin -pin_name [[$iterm getNet] getName] -layer [$layer getName] -location $location -force_to_die_boundary
    incr pins
  }
  puts "top: die $die_x x $die_y um, block at ($margin, $margin), $pins top pins"

  # a global route that ends with overflow goes on, so that the detailed route and its check name the nets
  set_routing_layers -signal M2-M7
  global_route -guide_file $work/route.guide -allow_congestion
  detailed_route -output_drc $work/route_drc.rpt
  drt::check_drc -output_file $work/drc.rpt
  write_db $work/top.odb
  write_def $work/top.def

  # a net is joined when its metal, pieces that touch on one layer or meet at a via, runs from the top pin
  # to the block pin
  proc joined { net } {
    set wire [$net getWire]
    set bterm [lindex [$net getBTerms] 0]
    set iterm [lindex [$net getITerms] 0]
    if { $wire eq "NULL" || $bterm eq "" || $iterm eq "" } { return 0 }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set rects [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lappend rects [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        lappend rects [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }

    # grow from the top pin through metal that touches on a shared layer; a via has two
    set reached [lrange $rects 0 0]
    set waiting [lrange $rects 1 end]
    set grown 1
    while { $grown } {
      set grown 0
      set left {}
      foreach rect $waiting {
        lassign $rect layers x0 y0 x1 y1
        set hit 0
        foreach other $reached {
          lassign $other other_layers u0 v0 u1 v1
          set shared [lmap layer $layers { expr { $layer in $other_layers ? $layer : [continue] } }]
          if { [llength $shared] && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1 } {
            set hit 1
            break
          }
        }
        if { $hit } {
          lappend reached $rect
          set grown 1
        } else {
          lappend left $rect
        }
      }
      set waiting $left
    }
    return [expr { [lindex $rects 1] in $reached }]
  }

  set joined 0
  set open {}
  foreach net [$block getNets] {
    if { [joined $net] } { incr joined } else { lappend open [$net getName] }
  }
  set report [open $work/route.rpt w]
  puts $report "die $die_x $die_y"
  puts $report "block $margin $margin $width $height"
  puts $report "pins $pins"
  puts $report "nets [llength [$block getNets]] joined $joined"
  puts $report "open [lrange $open 0 9]"
  close $report
  exit
}

# timing at one corner, with that corner's model alone
read_liberty $views/${design}_$corner.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_220122.lib.gz
read_db $work/top.odb
source $work/budgets.tcl

foreach clock $top_clocks {
  lassign $clock name period setup hold
  create_clock -name $name -period $period [get_ports $name]
  set_clock_uncertainty -setup $setup [get_clocks $name]
  set_clock_uncertainty -hold $hold [get_clocks $name]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $top_clocks { list -group [lindex $clock 0] }]]
set_driving_cell -lib_cell $top_driver -pin Y [all_inputs]
set_load $top_load_ff [all_outputs]

# the top's wires and the driver take the constraints' derate. the model's arcs take none, because a derate
# on a check arc does not stand for one on the block's paths behind it
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$design]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$design]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $work/top_$corner.spef
read_spef $work/top_$corner.spef

# the budgets count from the clock's arrival at the block's registers, which the model gives as the range of
# its clock tree delays. the midpoint of that range, the top's wire included, stands for the mean
set report [open $work/timing_$corner.rpt w]
foreach clock $top_clocks {
  set name [lindex $clock 0]
  with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $name]
  if { ![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late] } {
    error "no clock latency of $name at $corner"
  }
  set arrival($name) [expr { ($early + $late) / 2.0 }]
  puts $report "clock $name $early $late $arrival($name)"
}

# port delays against the ideal clock at the top's port
foreach row $top_budgets {
  lassign $row port group direction clock late early
  set base $arrival($clock)
  if { $direction eq "input" } {
    set_input_delay -add_delay -clock $clock -max [expr { $base + $late }] [get_ports $port]
    set_input_delay -add_delay -clock $clock -min [expr { $base + $early }] [get_ports $port]
    dict lappend ports "$group input" $port
  } else {
    set_output_delay -add_delay -clock $clock -max [expr { $late - $base }] [get_ports $port]
    set_output_delay -add_delay -clock $clock -min [expr { $early - $base }] [get_ports $port]
    dict lappend ports "$group output" $port
  }
}

set check [expr { $corner eq "ff" ? "hold" : "setup" }]
set delay [expr { $corner eq "ff" ? "min" : "max" }]
set paths [open $work/paths_$corner.rpt w]
dict for {key names} $ports {
  set names [lsort -unique $names]
  set side [expr { [lindex $key 1] eq "input" ? "-from" : "-to" }]
  with_output_to_variable text [list report_checks -path_delay $delay $side [get_ports $names] \
    -group_path_count 1 -format full_clock_expanded -digits 2]
  puts $paths "=== $key\n$text"
  set slack none
  regexp {\n\s*([-0-9.]+)\s+slack \(} $text -> slack
  puts $report "group $key $check [llength $names] $slack"
}
close $paths
close $report
