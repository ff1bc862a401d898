# SRAM timing budgets

set clock_pin_name clk0
set read_group dout0
set input_groups {addr0 din0 wmask0 csb0 web0}

proc fail {message} {
    puts "sram_budget: $message"
    puts "sram_budget: FAIL"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc existing {path} {
    if {![file isfile $path]} {
        fail "missing $path"
    }
    return [file normalize $path]
}

# Check that a figure is a finite time
proc figure {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "unparsed figure for $what: '$value'"
    }
    return $value
}

# Take the path with the least slack of every group that matches
proc worst_end {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Check every net of a path for parasitics
proc check_parasitics {end} {
    foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        if {[dict exists $::bare_drivers $name]} {
            fail "net driven by $name has no parasitics"
        }
    }
}

# Give the arrival of a path at one of its pins
proc arrival_at {end pin_name} {
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [figure [get_property $point arrival] "arrival at $pin_name"]
        }
    }
    fail "path through $pin_name does not list it"
}

# Keep the binding entry of a figure
# An entry is a list of value, pin, transition, present figure, slack and far end.
proc keep {key entry direction} {
    if {![dict exists $::binding $key]} {
        dict set ::binding $key $entry
        return
    }
    set held [lindex [dict get $::binding $key] 0]
    set value [lindex $entry 0]
    if {($direction eq "least" && $value < $held) || ($direction eq "most" && $value > $held)} {
        dict set ::binding $key $entry
    }
}

# Run everything under one catch, so that any stop is a failure
set root [file normalize [file join [file dirname [info script]] ..]]
if {[catch {
    # Remove the report of an earlier run first, so that a failed run leaves none
    set corner [setting SRAM_CORNER]
    set sdc [setting SRAM_SDC constraints/mdet_func.sdc]
    set mode [string map {mdet_ ""} [file rootname [file tail $sdc]]]
    set out [file normalize [setting SRAM_OUT]]
    set report [file join $out ${corner}_$mode.txt]
    file delete $report

    set sdc [existing $sdc]
    set views [existing [setting KIT_VIEWS build/kit/sky130hd.tcl]]
    set def [existing [setting SRAM_DEF]]
    set spef [existing [setting SRAM_SPEF]]

    # Pick the cell library of the corner
    source $views
    set liberty ""
    foreach candidate [list $kit_lib_slow $kit_lib_typical $kit_lib_fast] {
        if {[file rootname [file tail $candidate]] eq "$kit_lib_prefix$corner"} {
            set liberty [existing $candidate]
        }
    }
    if {$liberty eq ""} {
        fail "corner $corner matches no cell library of $views"
    }
    if {[string first $corner [file tail $spef]] < 0} {
        fail "parasitics [file tail $spef] are not named for corner $corner"
    }
    set macro_lib [existing $kit_macro_lib]

    # Read the views and the layout
    puts "sram_budget: $mode mode at $corner, [file tail $liberty] and [file tail $macro_lib]"
    read_liberty $liberty
    read_liberty $macro_lib
    read_lef [existing $kit_tech_lef]
    read_lef [existing $kit_cell_lef]
    read_lef [existing $kit_macro_lef]
    read_def $def
    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        fail "$def has no routed net"
    }

    # Check that the parasitics name the same design
    set channel [open $spef]
    set design ""
    for {set count 0} {$count < 50 && [gets $channel line] >= 0} {incr count} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
            break
        }
    }
    close $channel
    if {$design ne [$block getName]} {
        fail "parasitics [file tail $spef] are of design '$design', not [$block getName]"
    }

    # Read the parasitics and refuse any warning
    # A SPEF of another layout of the same design still loads, with a warning for each pin that it
    # does not find, so every warning counts as a wrong file.
    utl::redirectStringBegin
    set status [catch {read_spef $spef} message]
    set spef_log [utl::redirectStringEnd]
    if {$status} {
        fail "read_spef: $message"
    }
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $spef_log]
    if {[llength $warnings] > 0} {
        fail "[llength $warnings] warnings reading [file tail $spef], first: [lindex $warnings 0]"
    }
    puts "sram_budget: parasitics of [$block getName] from $spef"

    # Read the constraints from the project root with propagated clocks
    set ::clock_tree_built 1
    set here [pwd]
    cd $root
    read_sdc $sdc
    cd $here

    # Check that the timer counts in ns, as the report does
    if {abs([sta::time_sta_ui 1e-9] - 1.0) > 1e-6} {
        fail "the timer's time unit is not 1 ns"
    }

    # List the drivers without parasitics
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set ::bare_drivers [dict create]
    set sections 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
            incr sections
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && $sections > 0} {
            dict set ::bare_drivers $name 1
        } elseif {[string trim $line] ne ""} {
            fail "unparsed annotation line: $line"
        }
    }
    if {$sections != 2} {
        fail "annotation report has $sections of 2 sections"
    }

    # Find the macros and the clock at each
    set macros [lsort [lmap cell [get_cells -filter "ref_name == $kit_macro"] {get_full_name $cell}]]
    set placed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $kit_macro} {
            incr placed
        }
    }
    if {[llength $macros] == 0 || [llength $macros] != $placed} {
        fail "timer finds [llength $macros] of $placed $kit_macro macros"
    }
    set clocked {}
    foreach macro $macros {
        set clocks [get_property [get_pins $macro/$clock_pin_name] clocks]
        if {[llength $clocks] > 1} {
            fail "$macro/$clock_pin_name has [llength $clocks] clocks"
        }
        if {[llength $clocks] == 1} {
            lappend clocked $macro
            set clock_name [get_name $clocks]
        }
    }
    set lines [list \
        "design [$block getName]" \
        "layout $def" \
        "parasitics $spef" \
        "constraints $sdc" \
        "cell_library $liberty" \
        "macro_library $macro_lib" \
        "corner $corner" \
        "mode $mode"]

    # Stop early where the mode does not clock the macros
    if {[llength $clocked] == 0 && $mode ne "func"} {
        lappend lines "$corner $mode all_macros $clock_pin_name not_timed no clock"
        file mkdir $out
        set channel [open $report w]
        puts $channel [join $lines \n]
        close $channel
        puts "sram_budget: no clock reaches $clock_pin_name of the [llength $macros] macros in $mode mode, so they are not timed"
        puts "sram_budget: report in $report"
        exit 0
    }
    if {[llength $clocked] != [llength $macros]} {
        fail "[llength $clocked] of [llength $macros] macros have a clock at $clock_pin_name in $mode mode"
    }
    puts "sram_budget: [llength $macros] macros on $clock_name"
    lappend lines "clock $clock_name"

    set ::binding [dict create]
    set figures 0
    foreach macro $macros {
        # Time each read data pin from the falling edge
        # The macro drives its read data after the falling edge of its clock, so each arc is
        # counted from the clock's fall arrival at the pin, late for setup and early for hold.
        set clock_pin [get_pins $macro/$clock_pin_name]
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
            if {[dict exists $::bare_drivers [get_full_name $driver]]} {
                fail "clock net of $macro/$clock_pin_name has no parasitics"
            }
        }
        set launch_late [figure [get_property $clock_pin arrival_max_fall] "late fall arrival at $macro/$clock_pin_name"]
        set launch_early [figure [get_property $clock_pin arrival_min_fall] "early fall arrival at $macro/$clock_pin_name"]
        set unloaded {}
        set read_paths 0
        foreach pin [get_pins $macro/$read_group*] {
            set name [get_full_name $pin]
            set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
            if {[llength $loads] == 0} {
                lappend unloaded [get_name $pin]
                continue
            }
            foreach transition {rise fall} {
                set end [worst_end -path_delay max -${transition}_through $pin]
                if {$end eq ""} {
                    fail "no setup path from $name on $transition"
                }
                check_parasitics $end
                set arc [expr {[arrival_at $end $name] - $launch_late}]
                set slack [figure [get_property $end slack] "setup slack from $name"]
                set far [get_full_name [get_property $end endpoint]]
                keep "$macro $read_group max_clock_to_output" \
                    [list [expr {$arc + $slack}] $name $transition $arc $slack $far] least

                set end [worst_end -path_delay min -${transition}_through $pin]
                if {$end eq ""} {
                    fail "no hold path from $name on $transition"
                }
                check_parasitics $end
                set arc [expr {[arrival_at $end $name] - $launch_early}]
                set slack [figure [get_property $end slack] "hold slack from $name"]
                set far [get_full_name [get_property $end endpoint]]
                keep "$macro $read_group min_clock_to_output" \
                    [list [expr {$arc - $slack}] $name $transition $arc $slack $far] most
                incr read_paths 2
            }
        }
        if {$read_paths == 0} {
            fail "no loaded $read_group pin on $macro"
        }
        if {[llength $unloaded] > 0} {
            lappend lines "$corner $mode $macro $read_group unloaded [join $unloaded { }]"
        }

        # Time each input pin against the rising edge
        set input_paths 0
        foreach group $input_groups {
            set constant {}
            set timed 0
            foreach pin [get_pins $macro/$group*] {
                set name [get_full_name $pin]
                set value [sta::pin_sim_logic_value $pin]
                if {$value in {0 1}} {
                    lappend constant "[get_name $pin]=$value"
                    continue
                }
                foreach transition {rise fall} {
                    set end [worst_end -path_delay max -${transition}_to $pin]
                    if {$end eq ""} {
                        fail "no setup path to $name on $transition"
                    }
                    check_parasitics $end
                    set check [figure [sta::time_sta_ui [$end margin]] "setup time at $name"]
                    set slack [figure [get_property $end slack] "setup slack at $name"]
                    set far [get_full_name [get_property $end startpoint]]
                    keep "$macro $group max_setup" [list [expr {$check + $slack}] $name $transition $check $slack $far] least

                    set end [worst_end -path_delay min -${transition}_to $pin]
                    if {$end eq ""} {
                        fail "no hold path to $name on $transition"
                    }
                    check_parasitics $end
                    set check [figure [sta::time_sta_ui [$end margin]] "hold time at $name"]
                    set slack [figure [get_property $end slack] "hold slack at $name"]
                    set far [get_full_name [get_property $end startpoint]]
                    keep "$macro $group max_hold" [list [expr {$check + $slack}] $name $transition $check $slack $far] least
                    incr timed
                    incr input_paths 2
                }
            }
            if {[llength $constant] > 0} {
                lappend lines "$corner $mode $macro $group constant [join $constant { }]"
            }
            if {$timed == 0 && [llength $constant] == 0} {
                fail "no $group pin on $macro"
            }
        }
        puts "sram_budget: $macro: $read_paths read paths, $input_paths input paths, [llength $unloaded] unloaded read pins"
    }

    # Take the binding macro of each figure
    # Each budget line is followed by the present figure and the slack at the pin that binds.
    set present_names {
        max_clock_to_output {present_max_clock_to_output setup_slack}
        min_clock_to_output {present_min_clock_to_output hold_slack}
        max_setup {present_setup setup_slack}
        max_hold {present_hold hold_slack}
    }
    set summary {}
    foreach key [dict keys $::binding] {
        lassign $key macro group budget
        set entry [dict get $::binding $key]
        keep "all_macros $group $budget" $entry [expr {$budget eq "min_clock_to_output" ? "most" : "least"}]
    }
    foreach key [dict keys $::binding] {
        lassign $key macro group budget
        lassign [dict get $::binding $key] value pin transition present slack far
        lassign [dict get $present_names $budget] present_name slack_name
        set where [expr {$macro eq "all_macros" ? $pin : [lindex [split $pin /] end]}]
        set entries [list \
            [format "%s %s %s %s %s %.3f ns %s %s" $corner $mode $macro $group $budget $value $where $transition] \
            [format "%s %s %s %s %s %.3f ns %s %s" $corner $mode $macro $group $present_name $present $where $transition] \
            [format "%s %s %s %s %s %.3f ns %s %s %s" $corner $mode $macro $group $slack_name $slack $where $transition $far]]
        if {$macro eq "all_macros"} {
            lappend summary {*}$entries
        } else {
            lappend lines {*}$entries
        }
        incr figures 3
    }
    foreach group $input_groups {
        if {[llength [dict filter $::binding key "all_macros $group *"]] == 0} {
            lappend summary "$corner $mode all_macros $group not_timed every pin constant or unloaded"
        }
    }
    lappend lines {*}$summary
    file mkdir $out
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
} message]} {
    fail "stopped: $message"
}

foreach line $summary {
    puts "sram_budget: $line"
}
puts "sram_budget: $figures figures in $report"
exit 0
