source [file join [file dirname [info script]] stage_report.tcl]

# the stock report reads the parasitics for one corner only, which leaves fast-corner hold a few ps off
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}
stage_figures 6_final

# the derivative's figures on sign-off's extraction as well, which its hold repair after routing uses
if { [info exists ::env(SIGNOFF_RCX_RULES)] && $::env(SIGNOFF_RCX_RULES) ne "" } {
  signoff_parasitics 6_final_signoff
  stage_figures 6_final_signoff
}
