# Routed layout picture

source $::env(KIT_VIEWS)
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $kit_macro_lef
read_def $::env(PICTURE_DEF)

# Show the signal layers over the cells
# The supply straps on met4 and met5 would cover the signal wires, so
# special nets stay hidden.
set options {}
foreach {control value} {
    Layers/met5 false
    Misc/Scale\ bar false
    Instances/Physical/* false
    Misc/Instances/Names false
    Nets/Power false
    Nets/Ground false
} {
    lappend options -display_option [list $control $value]
}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
