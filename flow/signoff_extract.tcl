# extraction of a routed DEF as the sign-off reads it: the design's rules, with the via resistances of the
# layer RC file, since the technology LEF gives the cuts none
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set rc_file [open $::env(LAYER_PARASITICS_FILE)]
set vias 0
foreach line [split [read $rc_file] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms] } {
    [$tech findLayer $name] setResistance [expr { $kilohms * 1000.0 }]
    incr vias
  }
}
close $rc_file
if { $vias == 0 } {
  utl::error FLW 7301 "no via resistance in $::env(LAYER_PARASITICS_FILE)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
