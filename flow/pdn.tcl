# Power grid

source [file join [file dirname [info script]] common.tcl]

load_stage scan_replace

# Connect supply pins
add_global_connection -net $POWER_NET -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $GROUND_NET -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $POWER_NET -ground $GROUND_NET

# Build rails and straps
# Straps on met5 are the block's supply pins. Signals keep met1 to met4.
define_pdn_grid -name core -pins $TOP_SUPPLY_LAYER
add_pdn_stripe -grid core -layer met1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer met4 -width $PDN_MET4_WIDTH -pitch $PDN_MET4_PITCH -offset $PDN_MET4_OFFSET
add_pdn_stripe -grid core -layer met5 -width $PDN_MET5_WIDTH -pitch $PDN_MET5_PITCH -offset $PDN_MET5_OFFSET
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join macro supply pins from met5
define_pdn_grid -name macros -macro -cells $MACRO_MASTER -halo $PDN_MACRO_HALO -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

check_supplies 0
save_stage pdn
