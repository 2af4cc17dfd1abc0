source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# flops become scan flops of the same drive and name; their SE joins scan_en until the chains are stitched.
# swapMaster refuses masters with other pins, so each flop is made anew.
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  set twin [scan_twin $db $master]
  if { $twin == "" } {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::report "scan swap: $swapped flops, [llength $kept] sequential cells without a scan twin"
foreach name [lrange $kept 0 19] {
  utl::report "  kept: $name ([[[$block findInst $name] getMaster] getName])"
}
