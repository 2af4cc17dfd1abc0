source [file join [file dirname [info script]] common.tcl]

global_connect
check_supplies
check_endpoints
