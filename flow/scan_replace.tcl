# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

set db [ord::get_db]
set scan_enable [[[block] findBTerm $SCAN_ENABLE_PORT] getNet]
if {$scan_enable eq "NULL"} {
    stage_fail "port $SCAN_ENABLE_PORT has no net"
}

# Find each flop with a scan twin
set plain {}
set kept {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    set twin [string map $SCAN_TWIN_MAP $master]
    if {$twin eq $master || [$db findMaster $twin] eq "NULL"} {
        continue
    }
    if {[name_matches $inst $SCAN_EXCLUDE_CELLS]} {
        lappend kept [$inst getName]
        continue
    }
    lappend plain $inst
}
puts "scan: [llength $plain] flops to replace, [llength $kept] synchronizer flops kept"
foreach name $kept {
    puts "  kept $name"
}

# Hold each flop in shift until the chains are stitched
# Its scan input reads its own output, so no input floats before stitching.
set scan_nets 0
proc hold_in_shift {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [block] scan_q_[incr ::scan_nets]]
    }
    [$flop findITerm SCD] connect [$q getNet]
}

# Swap each flop for its twin under the same name
# The masters differ in their pins, so each flop is rebuilt and rewired.
set swapped [dict create]
foreach inst $plain {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set twin [$db findMaster [string map $SCAN_TWIN_MAP $master]]
    set region [$inst getRegion]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $twin $name]
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    hold_in_shift $scan_flop
    if {$region ne "NULL"} {
        $region addInst $scan_flop
    }
    dict incr swapped "$master -> [$twin getName]"
}
dict for {pair count} $swapped {
    puts "  $count x $pair"
}

# Check the clock gates' test enables
set gates 0
foreach inst [[block] getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    if {[driving_port [[$inst findITerm SCE] getNet]] ne $SCAN_ENABLE_PORT} {
        stage_fail "clock gate [$inst getName] test enable is not on $SCAN_ENABLE_PORT"
    }
    incr gates
}
puts "scan: $gates clock gates enabled by $SCAN_ENABLE_PORT"

save_stage scan_replace
