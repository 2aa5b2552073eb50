# ==============================================================================
# check_requant_slack.tcl    Setup slack of the last requantizer stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set database  $::env(CHECK_DB)
set sdc       $::env(CHECK_SDC)
set spef      [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set platform  $::env(FLOW_HOME)/platforms/asap7

foreach path [concat $database $sdc $spef] {
    if {![file readable $path]} {
        puts "error: cannot read $path"
        exit 1
    }
}

set_thread_count 2

# ------------------------------------------------------------------------------
# Slow corner
# ------------------------------------------------------------------------------

# The releases that the platform names, not the newer SIMPLE FF file beside them
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach {group release} $releases {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

read_db $database

# The SDC switches to propagated clocks once it sees the flag
set ::clock_tree_built [expr {[info exists ::env(CHECK_CLOCK_TREE)] ? $::env(CHECK_CLOCK_TREE) : 0}]
read_sdc $sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0 || [$net getWire] ne "NULL"} {
        incr routed
    }
}

if {$spef ne ""} {
    read_spef $spef
    puts "parasitics spef $spef"
} elseif {$routed > 0} {
    estimate_parasitics -global_routing
    puts "parasitics global_routing"
} else {
    estimate_parasitics -placement
    puts "parasitics placement"
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

puts "corner SS"
foreach {kind pattern} {rq_shifted *u_lane.rq_shifted* result *u_lane.result*} {
    set cells [get_cells -quiet $pattern]
    puts "cells $kind [llength $cells]"
    foreach cell $cells {
        set name [get_full_name $cell]
        set pin [get_pins -quiet $name/D]
        if {[llength $pin] != 1} {
            puts "error: $name has no D pin"
            continue
        }
        puts "endpoint $kind [get_property $pin slack_max] $name"
    }
}
puts "end"
