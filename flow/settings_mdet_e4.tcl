# Layout settings of the full-rate grade

# Floorplan
# The grade is a drop-in for the released block, so it keeps that core.
set CORE_SIZE {2491.36 1245.76}
set FENCE_SIZE {296.70 81.60}

# Pins
set PIN_POSITIONS flow/pins_mdet_e4.tcl
