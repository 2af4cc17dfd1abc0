source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] macro_tracks.tcl]

set block [ord::get_db_block]

# the platform estimates clock wires at the lower layers' resistance, about 2.7 times that of M5
set_wire_rc -clock -layer M5

# the color history's region has served placement. tree and repair buffers join no group, so the region
# would keep them outside it, 50 um from the registers that they drive.
foreach group [$block getGroups] {
  utl::report "clock tree: region [$group getName] released, [llength [$group getInsts]] cells stay in place"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
source [file join [file dirname [info script]] scan_enable.tcl]

# the tree builder gives the SRAMs a macro tree of their own, clocked far ahead of the registers.
# their clock pins come off here and join the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [find_macros_by fakeram_256x64 {.}] {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 7101 "[$inst getName] has no clock net"
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::report "clock tree: [llength $::macro_clock_pins] SRAM clock pins held off the tree"
