# Core clock insertion delay and skew

set insertion_limit 3.5
set skew_limit 0.6
set corner ss_100C_1v60

proc fail {message} {
    puts "clock_report: $message"
    puts "clock_report: FAIL"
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
    return $path
}

# Run everything under one catch, so that any stop is a failure
if {[catch {
    set views [existing [setting KIT_VIEWS build/kit/sky130hd.tcl]]
    set def [existing [setting CLOCK_DEF]]
    set sdc [existing [setting CLOCK_SDC constraints/mdet_func.sdc]]
    set clock_name [setting CLOCK_NAME core_clk]

    # Read the slow corner views and the layout
    source $views
    if {![string match "*$corner*" [file tail $kit_lib_slow]]} {
        fail "slow library [file tail $kit_lib_slow] is not $corner"
    }
    puts "clock_report: reading [file tail $kit_lib_slow] and $def"
    read_liberty $kit_lib_slow
    read_liberty $kit_macro_lib
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    read_lef $kit_macro_lef
    read_def $def

    # Read the constraints with propagated clocks
    set ::clock_tree_built 1
    read_sdc $sdc
    set clock [get_clocks -quiet $clock_name]
    if {[llength $clock] != 1} {
        fail "no clock $clock_name in $sdc"
    }
    set_propagated_clock $clock

    # Tell a routed database from a placed one
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }

    # Annotate parasitics
    # A placed database has no wires, so its figures are estimates and are marked as such.
    set estimate 0
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        read_spef [existing $::env(CLOCK_SPEF)]
        set source "parasitics from $::env(CLOCK_SPEF)"
    } elseif {$routed} {
        set rules [existing [setting CLOCK_RC_RULES \
            [file join [setting PDK_ROOT] sky130A libs.tech openlane rules.openrcx.sky130A.max.calibre]]]
        define_process_corner -ext_model_index 0 max
        extract_parasitics -ext_model_file $rules
        set work [setting CLOCK_WORK [file join [file dirname $def] clock_report]]
        file mkdir $work
        set spef [file join $work extracted.spef]
        write_spef $spef
        read_spef $spef
        set source "parasitics extracted with [file tail $rules]"
    } else {
        source [file join [file dirname [info script]] .. flow settings.tcl]
        if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
            source [existing $::env(LEVEL_SETTINGS)]
        }
        set_wire_rc -clock -layers $WIRE_RC_CLOCK_LAYERS
        set_wire_rc -signal -layers $WIRE_RC_SIGNAL_LAYERS
        estimate_parasitics -placement
        set source "parasitics estimated from placement"
        set estimate 1
    }
    puts "clock_report: $clock_name at $corner, propagated, [expr {$routed ? "routed" : "placed"}] database, $source"

    # Collect the flip-flop and macro clock pins that the clock reaches
    # Port 1 of each macro has its clock tied low, so its pin is left out.
    set pins {}
    set unclocked 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
            incr unclocked
        } else {
            lappend pins $pin
        }
    }
    set flops 0
    set macros 0
    foreach pin $pins {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $kit_macro} {
            incr macros
        } else {
            incr flops
        }
    }
    set placed_macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $kit_macro} {
            incr placed_macros
        }
    }
    if {$flops == 0 || $macros != $placed_macros} {
        fail "$clock_name reaches $flops flip-flops and $macros of $placed_macros macros"
    }
    puts "clock_report: $flops flip-flop and $macros macro clock pins, $unclocked clock pins without $clock_name left out"

    # Check that every net into those pins carries parasitics
    if {!$estimate} {
        set drivers [dict create]
        foreach pin $pins {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                dict set drivers [get_full_name $driver] 1
            }
        }
        with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
        set sections 0
        set bare {}
        foreach line [split $annotation \n] {
            if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
                incr sections
            } elseif {[regexp {^\s+(\S+)$} $line -> name] && $sections > 0} {
                if {[dict exists $drivers $name]} {
                    lappend bare $name
                }
            } elseif {[string trim $line] ne ""} {
                fail "unparsed annotation line: $line"
            }
        }
        if {$sections != 2} {
            fail "annotation report has $sections of 2 sections"
        }
        if {[llength $bare] > 0} {
            fail "[llength $bare] clock nets into the pins have no parasitics, first [lindex $bare 0]"
        }
        puts "clock_report: parasitics on all [dict size $drivers] clock nets into the pins"
    }

    # Take the late rising arrival at each pin
    set latest -1e30
    set earliest 1e30
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "no arrival at [get_full_name $pin]"
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
    }
    set skew [expr {$latest - $earliest}]
} message]} {
    fail "stopped: $message"
}

# Report against the limits
set verdict PASS
if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
}
puts [format "clock_report: latest arrival %.3f ns at %s" $latest $latest_pin]
puts [format "clock_report: earliest arrival %.3f ns at %s" $earliest $earliest_pin]
puts [format "clock_report: insertion delay %.3f ns, limit %.1f ns" $latest $insertion_limit]
puts [format "clock_report: skew %.3f ns, limit %.1f ns" $skew $skew_limit]
if {$estimate} {
    puts "clock_report: ESTIMATE from a placed database without routing, not a result for sign-off"
    puts "clock_report: $verdict (estimate)"
} else {
    puts "clock_report: $verdict"
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
