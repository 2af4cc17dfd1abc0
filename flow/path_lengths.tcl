# slack and length of chosen setup paths of a routed block at the slow corner, in function mode
#
# for each class of path the worst one is reported: its slack, its start and end, its cells, the straight
# distance from start to end and the length along its pins (Manhattan steps from each pin to the next).
# also the routed wire of the block, summed over every signal net. the report fails where a class has no
# path or an input is missing.
source [file join [file dirname [info script]] common.tcl]

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set odb_file $::env(PATH_ODB)
set spef_file $::env(PATH_SPEF)
set sdc_file $::env(PATH_SDC)
set report_file $::env(PATH_REPORT)
set faults 0

foreach file [list $odb_file $spef_file $sdc_file] {
  if { ![file readable $file] } {
    puts "error: missing input '$file'"
    exit 1
  }
}

# LVT first: the first library sets the time unit; the macro's view, in ns, last
foreach flavour { LVT SLVT } {
  read_liberty $libs/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $libs/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour { L SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc pin_xy { pin } {
  if { [get_property $pin is_port] } {
    set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    lassign [$bterm getFirstPinLocation] ok x y
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set lines {}
proc describe { label paths } {
  if { [llength $paths] == 0 } {
    lappend ::lines [format "%-28s no path" $label]
    incr ::faults
    return
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set along 0.0
  set cells 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set xy [pin_xy $pin]
    if { $previous ne "" } {
      set along [expr { $along + abs([lindex $xy 0] - [lindex $previous 0]) + abs([lindex $xy 1] - [lindex $previous 1]) }]
    }
    if { ![get_property $pin is_port] && [get_property $pin direction] eq "output" } {
      incr cells
    }
    set previous $xy
  }
  set first [pin_xy [get_property [lindex $points 0] pin]]
  set straight [expr { abs([lindex $previous 0] - [lindex $first 0]) + abs([lindex $previous 1] - [lindex $first 1]) }]
  set slack [get_property $path slack]
  lappend ::lines [format "%-28s slack %+7.1f ps  straight %6.1f um  along %6.1f um  cells %3d  %s -> %s" \
    $label $slack $straight $along $cells [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc worst { args } {
  return [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
}

proc registers_of { pattern } {
  set found {}
  foreach cell [all_registers -cells] {
    if { [string match $pattern [get_full_name $cell]] } {
      lappend found $cell
    }
  }
  return $found
}

set inputs [all_inputs -no_clocks]
set pps_store [registers_of {u_in_format.pps_words*}]
set formatter [registers_of {u_in_format.*}]
set decode [registers_of {u_pps_decode.*}]
set muxer [registers_of {u_out_mux.*}]

describe "input to register" [worst -from $inputs]
describe "register to register" [worst -from [all_registers] -to [all_registers]]
describe "register to output" [worst -to [all_outputs]]
describe "PPS store to output muxer" [worst -from $pps_store -to $muxer]
describe "input to PPS decode" [worst -from $inputs -to $decode]
describe "PPS decode to any" [worst -from $decode]
describe "input formatter to any" [worst -from $formatter]
describe "any to input formatter" [worst -to $formatter]

set wire 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set dbwire [$net getWire]
  if { $dbwire ne "NULL" } {
    set wire [expr { $wire + [$dbwire getLength] }]
  }
}
lappend lines [format "%-28s %.0f um" "routed signal wire" [ord::dbu_to_microns $wire]]

set out [open $report_file w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
if { $faults > 0 } {
  puts "path lengths: $faults classes without a path"
  exit 1
}
exit 0
