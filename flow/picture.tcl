# Layout picture

source $::env(KIT_VIEWS)
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $kit_macro_lef
read_def $::env(PICTURE_DEF)

# Show cells, macros, regions and pins
set options {}
foreach {control value} {
    Layers/* false
    Misc/Scale\ bar false
    Instances/Physical/* false
    Misc/Instances/Names false
    Misc/Regions true
} {
    lappend options -display_option [list $control $value]
}
save_image -width 1200 {*}$options $::env(PICTURE_PNG)
