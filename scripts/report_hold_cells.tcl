# ==============================================================================
# report_hold_cells.tcl    Hold buffers, their paths and clock gates
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set database $::env(CHECK_DB)
set sdc      $::env(CHECK_SDC)
set spef     $::env(CHECK_SPEF)
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set output   $::env(CHECK_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
    puts "error: $message"
    exit 1
}

file delete -force $output $output.part
foreach path [list $database $sdc $spef] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "cannot read $path"
    }
}
if {$corner ni {SS FF}} {
    fail "corner $corner is neither SS nor FF"
}
if {$mode ni {func shift}} {
    fail "mode $mode is neither func nor shift"
}

set_thread_count 2

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
    foreach {group release} $releases {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $database

# Parasitics ahead of the SDC, as in the clock tree report, so that the port
# budgets take the same reference registers as sign-off
source $platform/setRC.tcl
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {clk lite_clk}} {
    fail "expected the clocks clk and lite_clk, found $clocks"
}

# ------------------------------------------------------------------------------
# Clock tree above a pin
# ------------------------------------------------------------------------------

# For the net on a clock pin: the nearest clock gate above it (or ungated)
# and the driver pins up to the clock port, nearest first
set above {}

proc input_pin {cell port} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property [get_property $pin liberty_port] name] eq $port} {
            return $pin
        }
    }
    fail "[get_full_name $cell] has no $port pin"
}

proc climb {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        fail "clock pin [get_full_name $pin] has no net"
    }
    set key [get_full_name $net]
    if {[dict exists $::above $key]} {
        return [dict get $::above $key]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] != 1 || [get_full_name $ports] ni $::clocks} {
            fail "clock net $key has neither a driver nor a clock port"
        }
        set result [list ungated {}]
    } elseif {[llength $drivers] > 1} {
        fail "clock net $key has [llength $drivers] drivers"
    } else {
        set cell [$drivers instance]
        set ref [get_property $cell ref_name]
        if {[string match ICG* $ref]} {
            set upper [climb [input_pin $cell CLK]]
            set result [list [get_full_name $cell] [concat [list $drivers] [lindex $upper 1]]]
        } elseif {[string match BUF* $ref]} {
            set upper [climb [input_pin $cell A]]
            set result [list [lindex $upper 0] [concat [list $drivers] [lindex $upper 1]]]
        } else {
            fail "clock net $key is driven by $ref, which is neither a buffer nor a clock gate"
        }
    }
    dict set ::above $key $result
    return $result
}

proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        fail "no $side arrival at [get_full_name $pin]"
    }
    return $value
}

# The last driver pin shared by both clock paths, and the pessimism that the
# timer takes back there
proc common {launch capture} {
    set first  [lreverse [lindex [climb $launch] 1]]
    set second [lreverse [lindex [climb $capture] 1]]
    set shared ""
    foreach a $first b $second {
        if {$a eq "" || $b eq "" || $a ne $b} {
            break
        }
        set shared $a
    }
    if {$shared eq ""} {
        return [list - 0.0]
    }
    list [get_full_name $shared] [expr {[arrival $shared max] - [arrival $shared min]}]
}

# ------------------------------------------------------------------------------
# Path figures
# ------------------------------------------------------------------------------

proc is_hold_cell {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    regexp {^hold\d+$} [get_full_name [$pin instance]]
}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [$pin instance]
    if {[string match ICG* [get_property $cell ref_name]]} {
        return gate
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        return macro
    }
    return register
}

# Slack, clock arrivals and the delay of the run of hold cells around the
# buffer's output on one path
proc measure {end buffer_out} {
    set points [get_property $end points]
    set start [get_property $end startpoint]
    set index -1
    set pins {}
    set times {}
    foreach point $points {
        set pin [get_property $point pin]
        if {$pin eq $buffer_out} {
            set index [llength $pins]
        }
        lappend pins $pin
        lappend times [get_property $point arrival]
    }
    if {$index < 0} {
        fail "path to [get_full_name [get_property $end endpoint]] misses [get_full_name $buffer_out]"
    }
    set first $index
    while {$first > 0 && [is_hold_cell [lindex $pins $first-1]]} {
        incr first -1
    }
    set last $index
    while {$last < [llength $pins] - 1 && [is_hold_cell [lindex $pins $last+1]]} {
        incr last
    }
    set cells [llength [lsort -unique [lmap pin [lrange $pins $first $last] { get_full_name [$pin instance] }]]]
    set chain [expr {[lindex $times $last] - [lindex $times $first]}]

    set capture_pin [get_property $end endpoint_clock_pin]
    if {[$start is_top_level_port]} {
        set launch -
        set launch_early -
    } else {
        set launch [launch_pin $start]
        set launch_early [format %.3f [arrival $launch min]]
    }
    if {$capture_pin eq ""} {
        set capture_late -
    } else {
        set capture_late [format %.3f [arrival $capture_pin max]]
    }
    if {$launch ne "-" && $capture_pin ne ""} {
        lassign [common $launch $capture_pin] common_pin crpr
    } else {
        lassign {- 0.0} common_pin crpr
    }
    list [format %.3f [get_property $end slack]] $launch_early $capture_late $common_pin [format %.3f $crpr] \
        $cells [format %.3f $chain]
}

# The launch clock pin of a path that starts at a register or macro output
proc launch_pin {start} {
    foreach pin [get_pins -of_objects [$start instance] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    fail "no clock pin on the instance of start point [get_full_name $start]"
}

proc clock_name {end side} {
    set clock [get_property $end $side]
    expr {$clock eq "" ? "-" : [get_name $clock]}
}

proc gate_of {pin} {
    if {$pin eq ""} {
        return -
    }
    lindex [climb $pin] 0
}

# ------------------------------------------------------------------------------
# Hold buffers and their endpoints
# ------------------------------------------------------------------------------

set buffers {}
foreach cell [get_cells -quiet hold*] {
    if {[regexp {^hold\d+$} [get_full_name $cell]]} {
        lappend buffers [get_full_name $cell]
    }
}
set buffers [lsort -dictionary $buffers]
if {![llength $buffers]} {
    fail "no hold buffers (hold<N>) in $database"
}

# Derated pass: the worst hold path through each buffer to each endpoint
set paths {}
set unreached {}
foreach name $buffers {
    set cell [get_cells $name]
    set out [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $out] != 1} {
        fail "hold buffer $name has [llength $out] outputs"
    }
    set ends {}
    foreach end_pin [get_fanout -from $out -endpoints_only] {
        if {[$end_pin is_top_level_port] || ![get_property $end_pin is_register_clock]} {
            lappend ends $end_pin
        }
    }
    if {![llength $ends]} {
        lappend unreached $name
        continue
    }
    foreach end_pin $ends {
        set found [find_timing_paths -path_delay min -through $out -to $end_pin -group_path_count 1]
        if {![llength $found]} {
            lappend paths [list $name $out $end_pin {} {}]
            continue
        }
        set end [lindex $found 0]
        set start [get_property $end startpoint]
        set capture_pin [get_property $end endpoint_clock_pin]
        set labels [list [clock_name $end startpoint_clock] [clock_name $end endpoint_clock] \
                        [expr {[$start is_top_level_port] ? "port" : [gate_of [launch_pin $start]]}] \
                        [expr {$capture_pin eq "" ? "port" : [gate_of $capture_pin]}]]
        lappend paths [list $name $out $end_pin $start [concat $labels [measure $end $out]]]
    }
}
if {![llength $paths]} {
    fail "no endpoint reached from any hold buffer"
}

# Nominal pass: the same start, buffer and endpoint with every derate at 1.0.
# The SDC's SRAM derates are set on the library cells and outlive a design
# derate, so they are reset on their own.
foreach side {-early -late} {
    set_timing_derate $side 1.0 -cell_delay
    set_timing_derate $side 1.0 -net_delay
    set_timing_derate $side 1.0 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
}

set nominal {}
foreach entry $paths {
    lassign $entry name out end_pin start figures
    if {$start eq ""} {
        lappend nominal {}
        continue
    }
    set found [find_timing_paths -path_delay min -from $start -through $out -to $end_pin -group_path_count 1]
    if {![llength $found]} {
        fail "no nominal path from [get_full_name $start] through $name to [get_full_name $end_pin]"
    }
    lappend nominal [measure [lindex $found 0] $out]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set stream [open $output.part w]
proc record {args} {
    puts $::stream [join $args \t]
}

record session mode $mode
record session corner $corner
record session database [file normalize $database]
record session sdc [file normalize $sdc]
record session spef [file normalize $spef]
record columns unreached buffer
record columns path buffer master endpoint end_kind startpoint start_kind launch_clock capture_clock \
    launch_gate capture_gate slack launch_early capture_late common_pin crpr chain_cells chain_delay \
    nominal_slack nominal_launch nominal_capture nominal_crpr nominal_chain

foreach name $unreached {
    record unreached $name
}

set untimed 0
foreach entry $paths figures_nominal $nominal {
    lassign $entry name out end_pin start figures
    set master [get_property [get_cells $name] ref_name]
    set end_name [get_full_name $end_pin]
    if {$start eq ""} {
        incr untimed
        record path $name $master $end_name [pin_kind $end_pin] - - - - - - - - - - - - - - - - - -
        continue
    }
    lassign $figures launch_clock capture_clock launch_gate capture_gate slack launch_early capture_late \
        common_pin crpr cells chain
    lassign $figures_nominal nominal_slack nominal_launch nominal_capture - nominal_crpr - nominal_chain
    record path $name $master $end_name [pin_kind $end_pin] [get_full_name $start] [pin_kind $start] \
        $launch_clock $capture_clock $launch_gate $capture_gate $slack $launch_early $capture_late \
        $common_pin $crpr $cells $chain $nominal_slack $nominal_launch $nominal_capture $nominal_crpr $nominal_chain
}

record total buffers [llength $buffers]
record total unreached [llength $unreached]
record total paths [llength $paths]
record total untimed $untimed
record end
close $stream
file rename -force $output.part $output
puts "wrote $output: [llength $buffers] hold buffers, [llength $paths] buffer endpoints, $untimed untimed"
