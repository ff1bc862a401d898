# Pin placement

# Find macro rows and channels
set core [[block] getCoreArea]
set core_center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north_row {}
set south_row {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box yMin] > $core_center_y} {
        lappend north_row [list [$box xMin] [$box xMax] [$box yMin]]
    } else {
        lappend south_row [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set north_row [lsort -integer -index 0 $north_row]
set south_row [lsort -integer -index 0 $south_row]
set middle [expr {[llength $north_row] / 2}]

proc channel_span {row index} {
    set x1 [lindex $row [expr {$index - 1}] 1]
    set x2 [lindex $row $index 0]
    return [list [microns $x1] [microns $x2]]
}
set band_bottom [microns [lindex [lsort -integer -index 2 $south_row] end 2]]
set band_top [microns [lindex [lsort -integer -index 2 $north_row] 0 2]]
set band_center [expr {($band_bottom + $band_top) / 2}]
set west_x1 [microns [$core xMin]]
set west_x2 [microns [lindex $south_row 0 0]]
set regs [[block] findRegion regs]
if {$regs ne "NULL"} {
    set west_x2 [microns [[lindex [$regs getBoundaries] 0] xMax]]
}

# Sort ports by name and bit
proc port_key {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name -1]
}
proc compare_ports {a b} {
    lassign [port_key $a] base_a bit_a
    lassign [port_key $b] base_b bit_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    return [expr {$bit_a - $bit_b}]
}
proc interface_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            stage_fail "no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique -command compare_ports $names]
}

# Constrain each interface to its edge
set placed {}
proc constrain_pins {patterns region} {
    set names [interface_ports $patterns]
    set_io_pin_constraint -pin_names $names -region $region
    set_io_pin_constraint -pin_names $names -group -order
    lappend ::placed {*}$names
    puts "pins: [llength $names] on $region"
}
proc centred_span {center count pitch} {
    set half [expr {$count * $pitch / 2.0}]
    return [format "%.2f-%.2f" [expr {$center - $half}] [expr {$center + $half}]]
}

set pitch_h [expr {2 * [microns [[[[ord::get_db] getTech] findLayer $IO_PLACER_H] getPitch]]}]
set pitch_v [expr {2 * [microns [[[[ord::get_db] getTech] findLayer $IO_PLACER_V] getPitch]]}]

# Samples west, LLRs east, both on the band
set count [llength [interface_ports $PINS_WEST]]
constrain_pins $PINS_WEST left:[centred_span $band_center $count [expr {2 * $pitch_h}]]
set count [llength [interface_ports $PINS_EAST]]
constrain_pins $PINS_EAST right:[centred_span $band_center $count [expr {2 * $pitch_h}]]

# Registers south under the west region
constrain_pins $PINS_SOUTH_WEST [format "bottom:%.2f-%.2f" $west_x1 $west_x2]

# Core clock north, test south, in the middle channels
lassign [channel_span $north_row $middle] x1 x2
if {$CLOCK_PIN_X ne ""} {
    set x1 [expr {$CLOCK_PIN_X - 10.0}]
    set x2 [expr {$CLOCK_PIN_X + 10.0}]
}
constrain_pins $PINS_NORTH_CHANNEL [format "top:%.2f-%.2f" $x1 $x2]
lassign [channel_span $south_row $middle] x1 x2
constrain_pins $PINS_SOUTH_CHANNEL [format "bottom:%.2f-%.2f" $x1 $x2]

# Leave no port to chance
set all_ports [interface_ports *]
set loose {}
foreach name $all_ports {
    if {$name ni $placed} {
        lappend loose $name
    }
}
if {[llength $loose] > 0} {
    stage_fail "ports without an interface: $loose"
}

# Place the pins, or keep a release's positions
# A kept pin gets its released shape exactly, in database units, since
# place_pin centres a pin on a rounded size and moved shapes past the die.
proc keep_pin {name layer x1 y1 x2 y2} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        stage_fail "no port $name for a kept pin"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
}
if {$PIN_POSITIONS ne ""} {
    source $PIN_POSITIONS
    foreach name $all_ports {
        set bterm [[block] findBTerm $name]
        if {[llength [$bterm getBPins]] == 0} {
            stage_fail "pin $name has no position in $PIN_POSITIONS"
        }
    }
    puts "pins: [llength $all_ports] kept from $PIN_POSITIONS"
} else {
    place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance $PIN_MIN_DISTANCE -min_distance_in_tracks
}
