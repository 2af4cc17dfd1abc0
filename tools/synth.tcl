lassign $argv out_dir threads
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)

# libraries, in the order of the make include
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# the platform bars its weakest cells too. DFFHQx4 has no scan twin, scan flops come with scan insertion,
# and RVT is read only for the board's driver
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* *_ASAP7_75t_R}
unset_dont_use ICGx2_ASAP7_75t_L
# a level built on the kit update adds the update's bans, one master a line (SYNTH_DONT_USE_FILE)
if {[info exists ::env(SYNTH_DONT_USE_FILE)] && $::env(SYNTH_DONT_USE_FILE) ne ""} {
    set banned [open $::env(SYNTH_DONT_USE_FILE)]
    set masters [split [string trim [read $banned]] \n]
    close $banned
    if {[llength $masters] == 0} {
        error "no masters in $::env(SYNTH_DONT_USE_FILE)"
    }
    set_dont_use $masters
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $threads

# SLVT leaks far more than LVT, and at the stock price of 0.04 a slice engine that misses its clock took a
# quarter of its cells in SLVT. 0.3 keeps the share under a tenth without losing slack.
set_layout_estimate -figures {leak_price 0.3}

# design
# the level's configuration: its defines (SYNTH_DEFINES, NAME=VALUE words), such as the engine count
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top leech_dsc {*}$defines $rtl_files
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/equiv/in/stages
write_netlist -flat -paths $out_dir/leech_dsc.v
write_register_record -flat $out_dir/registers.tsv
write_reference -findings $out_dir/equiv/in/reference.findings $out_dir/equiv/in/reference.v

# reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt

# one line a path
set paths [open $out_dir/paths.txt]
set summary [open $out_dir/worst_paths.txt w]
puts $summary [format "%10s  %-60s %s" slack startpoint endpoint]
foreach line [split [read $paths] \n] {
    if {[regexp {^Endpoint (\S+), slack (\S+)} $line -> endpoint slack]} continue
    if {[regexp {^Startpoint (\S+),} $line -> startpoint]} {
        puts $summary [format "%10.1f  %-60s %s" $slack $startpoint $endpoint]
    }
}
close $paths
close $summary
report_check_types > $out_dir/design_rules.txt
report_cell_usage -flat > $out_dir/cell_usage.txt

# cells by unit, engines apart, and the share of SLVT cells
set units {}
set total 0
set slvt 0
foreach cell [get_cells *] {
    set parts [split [string map {/ .} [get_full_name $cell]] .]
    if {[llength $parts] == 1} {
        set unit leech_dsc
    } elseif {[string match u_engine* [lindex $parts 0]]} {
        set unit [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .]
    } else {
        set unit [lindex $parts 0]
    }
    dict incr units $unit
    incr total
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-44s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-44s %8d" $unit [dict get $units $unit]]
}
puts $report [format "%-44s %8d" total $total]
set share [expr {100.0 * $slvt / $total}]
puts $report [format "%-44s %8d %5.1f%%" slvt $slvt $share]
close $report
if {$share > 15} {
    flow_warning [format "SLVT cells are %.1f%% of the instances, over the 15%% allowed" $share]
}
