# Kit set-up

# Usage: tclsh flow/kit.tcl VIEWS FOLDER, with VIEWS sky130hd, sky130hd_sram512 or ihp-sg13g2. Writes the views list as Tcl
# (KIT.tcl) and make (KIT.mk), the don't-use lists, the routing layers and tracks, and run-time copies
# of the SRAM views, all taken from the installed kit.

proc fail {text} {
    puts stderr "kit: $text"
    exit 1
}

proc existing {path} {
    if {![file isfile $path]} { fail "missing view $path" }
    return $path
}

proc read_file {path} {
    set channel [open [existing $path]]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "kit: wrote $path"
}

lassign $argv views folder
if {$folder eq ""} { fail "usage: tclsh flow/kit.tcl VIEWS FOLDER" }
foreach name {PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)]} { fail "$name is not set" }
}
file mkdir $folder
set platforms $env(FLOW_HOME)/platforms

# Locate the views
# The sky130 views come with either SRAM: sky130hd names the 256-word macro, sky130hd_sram512
# the 512-word one.
set kit [lindex [split $views _] 0]
switch -- $views {
    sky130hd - sky130hd_sram512 {
        set cells $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
        set macros $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
        if {$views eq "sky130hd_sram512"} {
            set macro sky130_sram_2kbyte_1rw1r_32x512_8
        } else {
            set macro sky130_sram_1kbyte_1rw1r_32x256_8
        }
        # Take the technology and cell LEF that sign-off reads, so routing rules agree.
        set view(tech_lef) $platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
        set view(cell_lef) $platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
        set view(cell_gds) $platforms/sky130hd/gds/sky130_fd_sc_hd.gds
        set view(lib_slow) $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
        set view(lib_typical) $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
        set view(lib_fast) $cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
        set view(cell_verilog) $cells/verilog/sky130_fd_sc_hd.v
        set view(cell_primitives) $cells/verilog/primitives.v
        set view(macro) $macro
        set view(macro_lef_kit) $macros/lef/$macro.lef
        set view(macro_lib_kit) $macros/lib/${macro}_TT_1p8V_25C.lib
        set view(macro_gds) $macros/gds/$macro.gds
        set view(macro_verilog) $macros/verilog/$macro.v
        set view(site) unithd
        set view(tie) {sky130_fd_sc_hd__conb_1 HI sky130_fd_sc_hd__conb_1 LO}
        set view(clock_gate) sky130_fd_sc_hd__sdlclkp_*
        set view(tap) sky130_fd_sc_hd__tapvpwrvgnd_1
        set view(fill) {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
        set view(supply) {VPWR VGND}
        set view(macro_supply) {vccd1 vssd1}
        set view(lib_prefix) sky130_fd_sc_hd__
        set barred {probe_p_* probec_p_* lpflow_*}
        # Keep out of synthesis what layout inserts or only a wrapper may instantiate: scan and
        # enable flops, latches, clock gates, delay cells, three-state drivers and spare cells.
        set synthesis_only {sdf* sedf* edf* dlx* dlr* dlclkp_* sdlclkp_* dlygate* dlymetal* clkdlybuf* einv* ebuf* macro_sparecell diode_* decap_*}
    }
    ihp-sg13g2 {
        set root $env(PDK_ROOT)/ihp-sg13g2/libs.ref
        set macro RM_IHPSG13_1P_256x32_c2_bm_bist
        set view(tech_lef) $root/sg13g2_stdcell/lef/sg13g2_tech.lef
        set view(cell_lef) $root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
        set view(cell_gds) $root/sg13g2_stdcell/gds/sg13g2_stdcell.gds
        set view(lib_slow) $root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        set view(lib_typical) $root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        set view(lib_fast) $root/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        set view(cell_verilog) $root/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        set view(macro) $macro
        set view(macro_lef_kit) $root/sg13g2_sram/lef/$macro.lef
        set view(macro_lib_kit) $root/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
        set view(macro_gds) $root/sg13g2_sram/gds/$macro.gds
        set view(macro_verilog) $root/sg13g2_sram/verilog/$macro.v
        set view(site) CoreSite
        set view(tie) {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
        set view(clock_gate) sg13g2_slgcp_*
        set view(supply) {VDD VSS}
        set view(lib_prefix) sg13g2_
        set barred {sighold dfrbp_2}
        set synthesis_only {sdf* dlh* dll* lgcp_* slgcp_* dlygate* ebufn_* einvn_* antennanp fill_* decap_*}
    }
    default { fail "unknown views '$views'" }
}
foreach key [array names view] {
    if {[string match /* $view($key)]} { existing $view($key) }
}

# Check the library's cell names
set library [read_file $view(lib_slow)]
set names [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $library]
set known {}
foreach {whole name} $names { lappend known $name }
if {![llength $known]} { fail "no cells found in $view(lib_slow)" }

# Expand the don't-use patterns
proc expand {patterns prefix known} {
    set found {}
    foreach pattern $patterns {
        set hits [lsearch -all -inline -glob $known $prefix$pattern]
        if {![llength $hits]} { fail "don't-use pattern $prefix$pattern matches no cell" }
        lappend found {*}$hits
    }
    return [lsort -unique $found]
}
set view(dont_use) [expand $barred $view(lib_prefix) $known]
set view(synthesis_dont_use) [lsort -unique [concat $view(dont_use) [expand $synthesis_only $view(lib_prefix) $known]]]
write_file $folder/$views.dont_use "[join $view(dont_use) \n]\n"
write_file $folder/$views.synthesis_dont_use "[join $view(synthesis_dont_use) \n]\n"

# Read the routing layers
set bodies {}
set name ""
foreach line [split [read_file $view(tech_lef)] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        dict set bodies $name ""
    } elseif {$name ne "" && [regexp "^END\\s+[string map {. \\.} $name]\\s*$" $line]} {
        set name ""
    } elseif {$name ne ""} {
        dict append bodies $name "[string trim $line]\n"
    }
}
set layers {}
set tracks ""
dict for {name body} $bodies {
    if {![regexp -line {^TYPE\s+ROUTING\s*;} $body]} continue
    if {![regexp -line {^DIRECTION\s+(\S+)\s*;} $body -> direction]} { fail "layer $name has no direction" }
    if {![regexp -line {^PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;} $body -> x_pitch y_pitch]} { fail "layer $name has no pitch" }
    if {$y_pitch eq ""} { set y_pitch $x_pitch }
    set x_offset [expr {$x_pitch / 2.0}]
    set y_offset [expr {$y_pitch / 2.0}]
    if {[regexp -line {^OFFSET\s+([\d.]+)(?:\s+([\d.]+))?\s*;} $body -> x_offset y_offset] && $y_offset eq ""} {
        set y_offset $x_offset
    }
    lappend layers [list $name [string tolower $direction] $x_pitch $y_pitch]
    append tracks "make_tracks $name -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch\n"
}
if {[llength $layers] < 4} { fail "found only [llength $layers] routing layers in $view(tech_lef)" }
set view(layers) $layers
write_file $folder/$views.tracks.tcl $tracks

# Copy the SRAM views for run time
if {$kit eq "sky130hd"} {
    # Drop the 0.04 ns slew limit on the address and mask pins, which no cell meets at the slow
    # corner and which stops repair; the constraints set the limit that layout must meet.
    set text [read_file $view(macro_lib_kit)]
    set dropped [regsub -all {\n[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;[^\n]*} $text "" text]
    if {$dropped == 0} { fail "no 0.04 ns slew limit found in $view(macro_lib_kit)" }
    set view(macro_lib) $folder/[file tail $view(macro_lib_kit)]
    write_file $view(macro_lib) $text
    puts "kit: dropped $dropped slew limits from the SRAM Liberty"

    # Give every input pin a gate area, so that antenna repair sees the nets into the macro.
    set text [read_file $view(macro_lef_kit)]
    set added [regsub -all {(\n([ \t]*)DIRECTION[ \t]+INPUT[ \t]*;)} $text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" text]
    if {$added == 0} { fail "no input pins found in $view(macro_lef_kit)" }
    set view(macro_lef) $folder/[file tail $view(macro_lef_kit)]
    write_file $view(macro_lef) $text
    puts "kit: gave $added SRAM input pins a gate area"
} else {
    set view(macro_lib) $view(macro_lib_kit)
    set view(macro_lef) $view(macro_lef_kit)
}

# Write the views list
set tcl "set kit_name $kit\n"
set make "KIT_NAME := $kit\n"
foreach key [lsort [array names view]] {
    append tcl [list set kit_$key $view($key)] \n
    if {$key ne "layers"} {
        append make "KIT_[string toupper $key] := [join $view($key) { }]\n"
    }
}
append tcl [list set kit_tracks $folder/$views.tracks.tcl] \n
append make "KIT_TRACKS := $folder/$views.tracks.tcl\n"
write_file $folder/$views.tcl $tcl
write_file $folder/$views.mk $make
