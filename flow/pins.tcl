source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set outline [l_outline $block]
dict with outline {}
set pitch 0.192

proc place_row { ports layer edge start step fixed } {
  set position $start
  foreach port $ports {
    if { $edge == "west" } {
      place_pin -pin_name $port -layer $layer -location [list 0 $position] -force_to_die_boundary
    } elseif { $edge == "south" } {
      place_pin -pin_name $port -layer $layer -location [list $position $fixed] -force_to_die_boundary
    } else {
      # the notch edge is inside the die box, where the boundary option would move the pin to the top.
      # A pin that ends on the edge, which the router takes for an obstruction, finds no access, so the
      # pin stands 0.1 um inside it
      place_pin -pin_name $port -layer $layer -location [list $position [expr { $fixed - 0.2 }]] -pin_size {0.024 0.2}
    }
    set position [expr { $position + $step }]
  }
}

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# input bus on the west edge, centred on the engine boundary
set west [port_names in_*]
set west_centre [expr { $y0 + $::env(ENGINE_BOUNDARY_SHARE) * $height }]
set west_start [expr { $west_centre - $pitch * [llength $west] / 2.0 }]
place_row $west M4 west $west_start $pitch 0

# link side on the notch edge, west of the rate buffers
set notch [concat [port_names out_*] link_clk link_rst_n]
set ram [[ord::get_db] findMaster fakeram_256x64]
set ram_width [ord::dbu_to_microns [$ram getWidth]]
set notch_span [expr { $x1 - $xn - 2 * $ram_width - $::env(MACRO_CHANNEL_UM) }]
set notch_start [expr { $xn + ($notch_span - $pitch * [llength $notch]) / 2.0 }]

# on the M5 tracks, which the pin pitch then keeps
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_origin track_count track_step
set track_origin [ord::dbu_to_microns $track_origin]
set track_step [ord::dbu_to_microns $track_step]
set notch_start [expr { $track_origin + ceil(($notch_start - $track_origin) / $track_step) * $track_step }]
place_row $notch M5 notch $notch_start $pitch [expr { $yn + $margin }]

# clocks, resets and test on the south edge, east of the bank row
set south [concat clk rst_n test_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set south_start [expr { $x0 + 0.75 * $width - 0.5 * [llength $south] }]
place_row $south M5 south $south_start 1.0 0
