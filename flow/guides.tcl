# Routing guides

source [file join [file dirname [info script]] common.tcl]

load_stage global_route
write_guides [file join $RESULTS_DIR global_route.guide]
