source [file join [file dirname [info script]] common.tcl]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set results [setting HOLD_RESULTS_DIR build/flow/results/asap7/leech_dsc/base]
set cts_odb [setting HOLD_CTS_ODB $results/4_cts.odb]
set final_odb [setting HOLD_FINAL_ODB $results/6_final.odb]
set spef_file [setting HOLD_FINAL_SPEF [file rootname $final_odb].spef]
set sdc_file [setting HOLD_SDC [file join [file dirname [info script]] .. constraints func.sdc]]
set out_dir [setting HOLD_REPORT_DIR build/checks/hold]
file mkdir $out_dir

foreach file [list $cts_odb $final_odb $spef_file $sdc_file] {
  if { ![file readable $file] } {
    utl::error FLW 7301 "hold report: missing input $file"
  }
}

proc is_hold_name { name } {
  return [regexp {^hold\d+$} $name]
}

# buffers of the repair after the tree
read_db $cts_odb
set cts_holds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [is_hold_name [$inst getName]] } {
    dict set cts_holds [$inst getName] 1
  }
}
ord::clear

# libraries of both corners, as the flow reads them
define_corners slow fast
foreach { corner tag } { slow SS fast FF } {
  foreach flavour { LVT SLVT } {
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $libs/fakeram_256x64.lib
}

read_db $final_odb
foreach corner { slow fast } {
  read_spef -corner $corner $spef_file
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# leakage at the typical corner
# the cells give leakage by input state only, so each cell counts at the mean of its states, as with
# equal probabilities
proc typical_leakage { master } {
  if { [info exists ::leakage_of($master)] } {
    return $::leakage_of($master)
  }
  set flavour [expr { [string match *_SL $master] ? "SLVT" : "LVT" }]
  foreach file [glob -nocomplain $::libs/asap7sc7p5t_*_${flavour}_TT_nldm_*.lib*] {
    if { [string match *.gz $file] } {
      set channel [open $file rb]
      set text [zlib gunzip [read $channel]]
    } else {
      set channel [open $file r]
      set text [read $channel]
    }
    close $channel
    set start [string first "cell ($master)" $text]
    if { $start < 0 } {
      continue
    }
    if { ![regexp -start $start -indices {\n\s*pin \(} $text stop] } {
      set stop [list [string length $text]]
    }
    set stop [lindex $stop 0]
    set values {}
    foreach { -> value pg } [regexp -all -inline \
      {leakage_power \(\) \{\s*value : ([0-9.eE+-]+);[^\}]*?related_pg_pin : (\w+);} \
      [string range $text $start $stop]] {
      if { $pg eq "VDD" } {
        lappend values $value
      }
    }
    set mean [expr { [llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0 }]
    set ::leakage_of($master) $mean
    return $mean
  }
  utl::warn FLW 7302 "hold report: no typical Liberty cell $master"
  set ::leakage_of($master) 0.0
  return 0.0
}

# hold buffer chains
# a chain is a tree of hold buffers, each fed by the one before it
proc driver_of { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

set holds {}
foreach inst [$block getInsts] {
  if { [is_hold_name [$inst getName]] } {
    lappend holds $inst
  }
}
set parent [dict create]
foreach inst $holds {
  set driver [driver_of [[$inst findITerm A] getNet]]
  if { $driver != "NULL" && [is_hold_name [[$driver getInst] getName]] } {
    dict set parent [$inst getName] [[$driver getInst] getName]
  }
}
set chain_of [dict create]
set chain_size [dict create]
foreach inst $holds {
  set head [$inst getName]
  while { [dict exists $parent $head] } {
    set head [dict get $parent $head]
  }
  dict set chain_of [$inst getName] $head
  dict incr chain_size $head
}

# kinds of pins and cells
proc end_kind { pin } {
  if { [get_property $pin is_port] } {
    return "output port"
  }
  set cell [get_property $pin instance]
  set master [get_property [get_property $cell liberty_cell] name]
  set name [get_property $pin lib_pin_name]
  if { [get_property $cell is_macro] || [get_property $cell is_memory] } {
    return "macro input"
  }
  if { [string match ICG* $master] } {
    return "clock-gate enable"
  }
  if { [regexp {^(SDF|DFF|ASYNC_DFF)} $master] } {
    if { $name eq "SI" } {
      return "scan input"
    }
    if { $name eq "D" } {
      return "flop data"
    }
    return "flop $name"
  }
  if { [regexp {^(DLL|DHL)} $master] } {
    return "latch data"
  }
  return "other"
}

proc start_kind { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  set cell [get_property $pin instance]
  set master [get_property [get_property $cell liberty_cell] name]
  if { [get_property $cell is_macro] || [get_property $cell is_memory] } {
    return macro
  }
  if { [regexp {^(DLL|DHL)} $master] } {
    return latch
  }
  return register
}

# repair buffers scan wiring with inverter pairs as well as buffers, so neither counts as logic
proc is_repeater { cell } {
  set key [get_full_name $cell]
  if { ![info exists ::repeater_cache($key)] } {
    set ::repeater_cache($key) [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
  }
  return $::repeater_cache($key)
}

# launch clock at a register's clock pin, early, on its active edge
proc launch_arrival { pin } {
  if { [get_property $pin is_port] } {
    return ""
  }
  set cell [get_property $pin instance]
  set master [get_property [get_property $cell liberty_cell] name]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if { $clock_pin eq "" } {
    set clock_pin [get_pins -quiet [get_full_name $cell]/clk]
  }
  if { $clock_pin eq "" } {
    return ""
  }
  set edge [expr { [regexp {^(SDFL|DFFL|DHL)} $master] ? "fall" : "rise" }]
  set arrival [get_property $clock_pin arrival_min_$edge]
  return [expr { [string is double -strict $arrival] ? $arrival : "" }]
}

proc clock_pair { path } {
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch [expr { $launch eq "" ? "none" : [get_name $launch] }]
  set capture [expr { $capture eq "" ? "none" : [get_name $capture] }]
  if { $launch eq $capture } {
    return "$launch->$capture"
  }
  return "cross $launch->$capture"
}

# facts of one hold path. skew is the capture clock less the launch clock and the reconvergence credit,
# and data is the arrival counted from the launch clock without the hold buffers on the path.
proc path_facts { path } {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_cell ""
  if { ![get_property $start is_port] } {
    set start_cell [get_full_name [get_property $start instance]]
  }
  set end_cell ""
  if { ![get_property $end is_port] } {
    set end_cell [get_full_name [get_property $end instance]]
  }

  set hold_delay 0.0
  set hold_count 0
  set logic 0
  set run_start ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { ![get_property $pin is_port] } {
      set cell [get_property $pin instance]
      set cell_name [get_full_name $cell]
      if { [is_hold_name $cell_name] } {
        if { [get_property $pin direction] eq "input" } {
          if { $run_start eq "" } {
            set run_start $arrival
          }
        } else {
          incr hold_count
          set previous $arrival
        }
      } else {
        if { $run_start ne "" } {
          set hold_delay [expr { $hold_delay + $previous - $run_start }]
          set run_start ""
        }
        if { $cell_name ne $start_cell && $cell_name ne $end_cell && ![is_repeater $cell] } {
          set logic 1
        }
      }
    }
  }
  if { $run_start ne "" } {
    set hold_delay [expr { $hold_delay + $previous - $run_start }]
  }

  set end_kind [end_kind $end]
  set start_kind [start_kind $start]
  if { $end_kind eq "scan input" && $start_kind eq "port" } {
    set path_kind "scan port"
  } elseif { $end_kind eq "scan input" && !$logic } {
    set path_kind shift
  } elseif { $start_kind eq "port" } {
    set path_kind "from port"
  } else {
    set path_kind functional
  }

  set slack [get_property $path slack]
  set capture [expr { [$path target_clk_arrival] * 1e12 }]
  set launch [launch_arrival $start]
  set crpr [expr { -[$path check_crpr] * 1e12 }]
  set skew [expr { $launch eq "" || [get_property $end is_port] ? "" : $capture - $launch - $crpr }]
  return [dict create class "$end_kind / $path_kind / [clock_pair $path]" \
    start [get_full_name $start] end [get_full_name $end] start_cell $start_cell end_cell $end_cell \
    slack $slack without [expr { $slack - $hold_delay }] hold_delay $hold_delay hold_count $hold_count \
    skew $skew crpr $crpr hold_time [expr { [$path margin] * 1e12 }] \
    data_delay [expr { [get_property $path arrival] - ($launch eq "" ? 0.0 : $launch) - $hold_delay }]]
}

# worst hold path through each buffer, at the fast corner
set facts_of [dict create]
set unconstrained 0
foreach inst $holds {
  set name [$inst getName]
  set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes fast \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if { $path eq "" } {
    incr unconstrained
    dict set facts_of $name [dict create class "unconstrained" start "" end "" start_cell "" end_cell "" \
      slack "" without "" hold_delay "" hold_count 0 skew "" crpr "" hold_time "" data_delay ""]
    continue
  }
  dict set facts_of $name [path_facts $path]
}

# classes
proc value_of { entry key default } {
  return [expr { [dict exists $entry $key] ? [dict get $entry $key] : $default }]
}

proc mean { values } {
  return [expr { [llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : "" }]
}

proc number { value { digits 1 } } {
  return [expr { $value eq "" ? "-" : [format %.${digits}f $value] }]
}

set table [open $out_dir/hold_buffers.csv w]
puts $table [join {buffer stage master area_um2 leakage_pw chain chain_size class start end slack_ps
  slack_without_ps hold_delay_ps skew_ps crpr_ps hold_time_ps data_delay_ps} ,]
set classes [dict create]
set total_area 0.0
set total_leakage 0.0
foreach inst $holds {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set area [master_area [$inst getMaster]]
  set leakage [typical_leakage $master]
  set stage [expr { [dict exists $cts_holds $name] ? "cts" : "grt" }]
  set facts [dict get $facts_of $name]
  set class [dict get $facts class]
  set chain [dict get $chain_of $name]
  dict with facts {}
  puts $table [join [list $name $stage $master [format %.4f $area] [format %.1f $leakage] $chain \
    [dict get $chain_size $chain] "\"$class\"" $start $end [number $slack 2] [number $without 2] \
    [number $hold_delay 2] [number $skew 2] [number $crpr 2] [number $hold_time 2] [number $data_delay 2]] ,]

  dict update classes $class entry {
    dict incr entry buffers
    dict incr entry $stage
    dict set entry area [expr { [value_of $entry area 0.0] + $area }]
    dict set entry leakage [expr { [value_of $entry leakage 0.0] + $leakage }]
    if { $end ne "" } {
      dict set entry ends $end 1
      dict set entry end_skew $end $skew
      dict set entry end_data $end $data_delay
      dict set entry end_hold $end $hold_time
    }
    if { $slack ne "" } {
      dict set entry slack [expr { min([value_of $entry slack 1e9], $slack) }]
      dict set entry without [expr { min([value_of $entry without 1e9], $without) }]
    }
  }
  set total_area [expr { $total_area + $area }]
  set total_leakage [expr { $total_leakage + $leakage }]
}
close $table

proc class_row { class entry } {
  set ends [value_of $entry ends {}]
  set skews [lsearch -all -inline -not [dict values [value_of $entry end_skew {}]] ""]
  set data [lsearch -all -inline -not [dict values [value_of $entry end_data {}]] ""]
  set hold [lsearch -all -inline -not [dict values [value_of $entry end_hold {}]] ""]
  return [list $class [value_of $entry buffers 0] [value_of $entry cts 0] [value_of $entry grt 0] \
    [dict size $ends] [format %.1f [value_of $entry area 0.0]] \
    [format %.1f [expr { [value_of $entry leakage 0.0] / 1000.0 }]] \
    [number [value_of $entry slack ""]] [number [value_of $entry without ""]] \
    [number [mean $skews]] [number [mean $data]] [number [mean $hold]]]
}

set rows {}
dict for { class entry } $classes {
  lappend rows [class_row $class $entry]
}
set rows [lsort -integer -decreasing -index 1 $rows]

set cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    incr cells
  }
}

set header {class buffers cts grt endpoints area_um2 leakage_nw worst_slack_ps worst_without_ps mean_skew_ps
  mean_data_ps mean_hold_time_ps}
set csv [open $out_dir/hold_classes.csv w]
puts $csv [join $header ,]
foreach row $rows {
  puts $csv "\"[lindex $row 0]\",[join [lrange $row 1 end] ,]"
}
close $csv

# chain shapes
set sizes [dict create]
dict for { head size } $chain_size {
  dict incr sizes [expr { min($size, 6) }]
}

# scan links
# each scan input is paired with the cell that its worst hold path starts from, and the pair is told by
# how far up the clock tree their clock paths part
proc clock_drivers { net } {
  set key [$net getName]
  if { [info exists ::drivers_cache($key)] } {
    return $::drivers_cache($key)
  }
  set found {}
  set current $net
  for { set depth 0 } { $depth < 32 && $current != "NULL" } { incr depth } {
    set driver [driver_of $current]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    lappend found [$inst getName]
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input == "NULL" } {
      break
    }
    set current [$input getNet]
  }
  set ::drivers_cache($key) $found
  return $found
}

# clock stages from the nearer register up to where the two clock paths part
proc stages_apart { launch_net capture_net } {
  set launch [clock_drivers $launch_net]
  set capture [clock_drivers $capture_net]
  set depth 0
  foreach driver $launch {
    if { [lsearch -exact $capture $driver] >= 0 } {
      return [expr { min($depth, [lsearch -exact $capture $driver]) }]
    }
    incr depth
  }
  return [llength $launch]
}

proc clock_net_of { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm == "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

set links [open $out_dir/scan_links.csv w]
puts $links [join {capture launch relation hold_buffers slack_ps slack_without_ps skew_ps crpr_ps hold_time_ps
  data_delay_ps} ,]
set relations [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si == "NULL" || [$si getNet] == "NULL" || ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set pin_name "[$inst getName]/SI"
  set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay min -scenes fast \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if { $path eq "" } {
    continue
  }
  set facts [path_facts $path]
  dict with facts {}
  set source [expr { $start_cell eq "" ? "NULL" : [$block findInst $start_cell] }]
  if { $source == "NULL" || [clock_net_of $source] == "NULL" } {
    set relation "from scan port"
  } elseif { ![string match SDF* [[$source getMaster] getName]] } {
    set relation "from lockup latch"
  } else {
    set apart [stages_apart [clock_net_of $source] [clock_net_of $inst]]
    if { $apart == 0 } {
      set relation "same clock net"
    } elseif { $apart == 1 } {
      set relation "parted 1 stage up"
    } elseif { $apart == 2 } {
      set relation "parted 2 stages up"
    } else {
      set relation "parted 3 or more stages up"
    }
  }
  if { [lindex [split $class /] 1] eq " functional " } {
    set relation "$relation, through logic"
  }
  set launch_name [expr { $start_cell eq "" ? $start : $start_cell }]
  puts $links [join [list $pin_name $launch_name "\"$relation\"" $hold_count [number $slack 2] \
    [number $without 2] [number $skew 2] [number $crpr 2] [number $hold_time 2] [number $data_delay 2]] ,]
  dict update relations $relation entry {
    dict incr entry links
    dict incr entry buffers $hold_count
    if { $hold_count > 0 } {
      dict incr entry buffered
    }
    if { $skew ne "" } {
      dict lappend entry skews $skew
    }
    if { $data_delay ne "" } {
      dict lappend entry data $data_delay
      dict lappend entry without $without
    }
  }
}
close $links

proc percentile { values share } {
  if { [llength $values] == 0 } {
    return ""
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { min([llength $sorted] - 1, int($share * [llength $sorted])) }]]
}

# report
set report [open $out_dir/hold_report.rpt w]
set buffer_count [llength $holds]
set surviving 0
foreach inst $holds {
  if { [dict exists $cts_holds [$inst getName]] } {
    incr surviving
  }
}
puts $report [format "hold buffers: %d (%d from the repair after the tree, %d from global route),\
 %.1f%% of %d core cells, %.1f um2, %.1f nW at the typical corner" $buffer_count $surviving \
  [expr { $buffer_count - $surviving }] [expr { 100.0 * $buffer_count / $cells }] $cells $total_area \
  [expr { $total_leakage / 1000.0 }]]
puts $report "buffers of the repair after the tree that routing kept: $surviving of [dict size $cts_holds]"
puts $report "buffers on no constrained hold path: $unconstrained"
set shapes [lmap { size count } [lsort -stride 2 -integer -index 0 $sizes] {
  expr { $size == 6 ? "6+ $count" : "$size $count" }
}]
puts $report "chains: [dict size $chain_size], buffers per chain: [join $shapes {, }]"
puts $report ""
puts $report "classes (endpoint kind / path kind / launch->capture clock) of each buffer's worst hold path at\
 the fast corner"
puts $report "without: worst slack less the hold buffers' delay; skew, data and hold: means in ps"
puts $report [format "%-58s %7s %5s %5s %6s %8s %8s %7s %8s %6s %6s %6s" \
  class buffers cts grt ends um2 nW slack without skew data hold]
foreach row $rows {
  puts $report [format "%-58s %7s %5s %5s %6s %8s %8s %7s %8s %6s %6s %6s" {*}$row]
}
puts $report ""
puts $report "scan links by where the clock paths of the two flops part, at the fast corner"
puts $report [format "%-36s %6s %9s %8s %10s %9s %9s %11s" \
  relation links buffered buffers mean_skew p90_skew mean_data worst_without]
foreach relation [lsort [dict keys $relations]] {
  set entry [dict get $relations $relation]
  set skews [value_of $entry skews {}]
  set without [value_of $entry without {}]
  puts $report [format "%-36s %6d %9d %8d %10s %9s %9s %11s" $relation [value_of $entry links 0] \
    [value_of $entry buffered 0] [value_of $entry buffers 0] [number [mean $skews]] \
    [number [percentile $skews 0.9]] [number [mean [value_of $entry data {}]]] \
    [number [expr { [llength $without] ? [tcl::mathfunc::min {*}$without] : "" }]]]
}
close $report

set channel [open $out_dir/hold_report.rpt r]
puts [read $channel]
close $channel
