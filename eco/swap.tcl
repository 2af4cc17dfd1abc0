source [file join [file dirname [info script]] load.tcl]

set out_dir $::env(ECO_DIR)
set step $::env(ECO_STEP)
set db [ord::get_db]

# start census
# every cell but the fill, for the comparison at the end
set census [open [file join $out_dir start_cells.txt] w]
set start_places [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] } {
    continue
  }
  puts $census [list [$inst getName] [$master getName] {*}[place_of $inst]]
  dict set start_places $inst [place_of $inst]
}
close $census
cell_figures start

# allowed twins
# an SLVT flop becomes its LVT twin, XOR2 and XNOR2 of drive xp5 become x1, and ICGx1 becomes ICGx2, each
# in its own flavour
proc twin_name { name } {
  if { [regexp {^(XOR2|XNOR2)xp5_(ASAP7_75t_\w+)$} $name -> kind flavour] } {
    return ${kind}x1_$flavour
  }
  if { [regexp {^ICGx1_(ASAP7_75t_\w+)$} $name -> flavour] } {
    return ICGx2_$flavour
  }
  if { [regexp {^((DFF|SDF|ASYNC_DFF)\w+)_ASAP7_75t_SL$} $name -> base] } {
    return ${base}_ASAP7_75t_L
  }
  return ""
}

proc box_of { mterm } {
  set box [$mterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc same_pins { from to } {
  if { [$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight] } {
    return 0
  }
  foreach mterm [$from getMTerms] {
    set other [$to findMTerm [$mterm getName]]
    if { $other eq "NULL" || [box_of $mterm] ne [box_of $other] } {
      return 0
    }
  }
  return 1
}

proc swap_banned { same_pins_only } {
  foreach inst [banned_instances] {
    set master [$inst getMaster]
    set name [$master getName]
    set twin [$::db findMaster [twin_name $name]]
    if { $twin eq "NULL" || [is_banned [$twin getName]] } {
      utl::error ECO 7101 "no allowed twin for [$inst getName] ($name)"
    }
    set keeps_pins [same_pins $master $twin]
    if { $same_pins_only && !$keeps_pins } {
      continue
    }
    if { ![$inst swapMaster $twin] } {
      utl::error ECO 7102 "[$inst getName] does not take [$twin getName]"
    }
    dict incr ::swapped "$name [$twin getName]"
    if { !$keeps_pins } {
      lappend ::reshaped $inst
    }
    if { [$twin getWidth] > [$master getWidth] } {
      dict set ::widened $inst 1
    }
  }
}

set swapped [dict create]
set reshaped {}
set widened [dict create]

# twins with the same pins keep their wires. the routing session would drop the wires of every net on a
# swapped cell, so these swaps come before it.
swap_banned 1

remove_fillers
global_route -start_incremental
swap_banned 0
dict for { pair count } $swapped {
  utl::report "swapped $count $pair"
}
figure ${step}_swapped_cells [tcl::mathop::+ 0 {*}[dict values $swapped]]
figure ${step}_wider_cells [dict size $widened]

# a wider cell mirrored in x (MY, R180) keeps its origin at the swap, so its box has moved already
legalize_around $widened
set moved {}
set others 0
dict for { inst place } $start_places {
  if { [place_of $inst] ne $place } {
    lappend moved $inst
    if { ![dict exists $widened $inst] } {
      incr others
    }
  }
}
figure ${step}_moved_cells [llength $moved]
figure ${step}_moved_unchanged_cells $others

set nets [nets_of [concat $reshaped $moved]]
figure ${step}_nets_changed [llength $nets]
destroy_wires $nets
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
read_constraints
timing_figures ${step}_estimate
cell_figures $step

write_net_names [file join $out_dir ${step}_nets.txt] $nets
write_db [file join $out_dir ${step}.odb]
write_figures [file join $out_dir reports ${step}.figures]
