source [file join [file dirname [info script]] common.tcl]

# chain steps between the two clocks in the shift mode, through the lockup latches: setup at the slow
# corner and hold at the fast one, each with its path
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set odb_file [setting FINAL_ODB ""]
set spef_file [setting FINAL_SPEF ""]
set sdc_file [setting SHIFT_SDC [file join [file dirname [info script]] .. constraints shift.sdc]]
set out_dir [setting SHIFT_CROSSING_DIR build/checks/shift_crossing]
file mkdir $out_dir
set faults 0

foreach file [list $odb_file $spef_file $sdc_file] {
  if { $file eq "" || ![file readable $file] } {
    puts "error: missing input '$file'"
    exit 1
  }
}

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
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour { L SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_db $odb_file
foreach corner { slow fast } {
  read_spef -corner $corner $spef_file
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# with test_mode held high the clock gates' test enables are high too, and the timer then passes no edge
# through them, which would leave the gated registers at the chain's ends untimed. the case is lifted for
# this report only: it changes no delay on a clock path.
unset_case_analysis [get_ports test_mode]

set report [open [file join $out_dir shift_crossing.rpt] w]
set latches [get_cells -quiet scan_lockup_*]
if { [llength $latches] == 0 } {
  puts $report "error: no lockup latch"
  incr faults
}
foreach latch $latches {
  set name [get_full_name $latch]
  foreach { side pins } [list into [get_pins $name/D] out_of [get_pins $name/Q]] {
    foreach { check corner } { max slow min fast } {
      if { $side eq "into" } {
        set paths [find_timing_paths -to $pins -path_delay $check -scenes $corner]
      } else {
        set paths [find_timing_paths -through $pins -path_delay $check -scenes $corner]
      }
      set kind [expr { $check eq "max" ? "setup" : "hold" }]
      if { [llength $paths] == 0 } {
        puts $report "error: no $kind path $side $name at the $corner corner"
        incr faults
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set verdict [expr { $slack >= 0 ? "PASS" : "FAIL" }]
      if { $verdict eq "FAIL" } {
        incr faults
      }
      puts $report [format "%s %s %s %s: %.1f ps, %s to %s" $verdict $kind $side $name $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report

with_output_to_variable paths {
  foreach latch $latches {
    report_checks -through [get_pins [get_full_name $latch]/Q] -path_delay min -scenes fast
    report_checks -through [get_pins [get_full_name $latch]/Q] -path_delay max -scenes slow
  }
}
set detail [open [file join $out_dir shift_crossing_paths.rpt] w]
puts $detail $paths
close $detail

if { $faults > 0 } {
  puts "shift crossing: $faults failed or could not be measured"
  exit 1
}
puts "shift crossing: all passed"
exit 0
