source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set outline [l_outline $block]
dict with outline {}
set channel $::env(MACRO_CHANNEL_UM)
set ram [[ord::get_db] findMaster fakeram_256x64]
set ram_width [ord::dbu_to_microns [$ram getWidth]]
set ram_height [ord::dbu_to_microns [$ram getHeight]]

# pins on the west edge in R0 and on the east edge in MY, so MY then R0 face each other
proc place_ram { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc place_bank_row { banks x_start y } {
  global ram_width channel
  set x $x_start
  set index 0
  foreach inst $banks {
    if { $index % 2 == 0 } {
      place_ram $inst $x $y MY
      set x [expr { $x + $ram_width + $channel }]
    } else {
      place_ram $inst $x $y R0
      set x [expr { $x + $ram_width }]
    }
    incr index
  }
}

set top_y [expr { $y0 + [snap [expr { $height - $ram_height }] $row_height] }]

# line-buffer banks in two rows along the north and the south edge: with two engines each engine
# takes a row, with one engine its ten banks fill both
set banks [find_macros_by fakeram_256x64 {\.u_line_buffer\.u_bank\\?\[\d+\\?\]\.u_sram\.u_macro$}]
set row_length [expr { ([llength $banks] + 1) / 2 }]
place_bank_row [lrange $banks 0 [expr { $row_length - 1 }]] $x0 $top_y
place_bank_row [lrange $banks $row_length end] $x0 $y0

# rate buffers under the notch edge, against the east edge, pins facing the output logic
set rate_y [expr { $y0 + [snap [expr { $yn - $y0 - $ram_height }] $row_height] }]
set rates [find_macros_by fakeram_256x64 {\.u_rate_buffer\.u_ram\.u_macro$}]
if { [llength $rates] == 2 && $::env(RATE_BUFFER_NORTH) } {
  # engine 0's rate buffer on the north edge against the notch's west wall, beside its entropy coder,
  # pins facing west to the coder's logic
  place_ram [lindex $rates 0] [expr { $xn - $ram_width }] $top_y R0
} elseif { [llength $rates] == 2 } {
  place_ram [lindex $rates 0] [expr { $x1 - 2 * $ram_width - $channel }] $rate_y MY
}
place_ram [lindex $rates end] [expr { $x1 - $ram_width }] $rate_y R0

# the pins lie on M4 tracks only where a macro's y puts them there (a multiple of 2.16 um from the
# track origin): the router finds no access to pins between tracks, so each macro moves up to its next
# track, less than 0.048 um, or down where the core's top edge is too near
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set core_top [[$block getCoreArea] yMax]
foreach inst [concat $banks $rates] {
  set pin_box [[$inst findITerm clk] getBBox]
  set offset [expr { (([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % $track_step }]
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
}

set placed [concat $banks $rates]
set all_rams [find_macros_by fakeram_256x64 {.}]
if { [llength $placed] != [llength $all_rams] || [llength $banks] % 5 != 0 || [llength $rates] < 1 } {
  utl::error FLW 7040 "fakeram_256x64 by name: [llength $banks] banks and [llength $rates] rate buffers of [llength $all_rams]"
}

# keep the pin channels sparse for the hold buffers and the routes into the pins
foreach inst $placed {
  set box [$inst getBBox]
  set lx [ord::dbu_to_microns [$box xMin]]
  set ly [ord::dbu_to_microns [$box yMin]]
  set ux [ord::dbu_to_microns [$box xMax]]
  set uy [ord::dbu_to_microns [$box yMax]]
  if { [$inst getOrient] == "R0" } {
    set region [list [expr { max($x0, $lx - $::env(MACRO_KEEPOUT_UM)) }] $ly $lx $uy]
  } else {
    set region [list $ux $ly [expr { min($x1, $ux + $::env(MACRO_KEEPOUT_UM)) }] $uy]
  }
  create_blockage -region $region -soft
}

check_macros
