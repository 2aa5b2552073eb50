# ==============================================================================
# report_clock_tree.tcl    Clock tree figures of one mode and corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set database $::env(CHECK_DB)
set sdc      $::env(CHECK_SDC)
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set checks   $::env(CHECK_PATHS)
set count    $::env(CHECK_COUNT)
set output   $::env(CHECK_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
    puts "error: $message"
    exit 1
}

file delete -force $output $output.part
foreach path [concat $database $sdc $spef] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
if {$corner ni {SS FF TT}} {
    fail "corner $corner is not SS, FF or TT"
}
if {$mode ni {func shift}} {
    fail "mode $mode is neither func nor shift"
}
foreach check $checks {
    if {$check ni {setup hold}} {
        fail "path check $check is neither setup nor hold"
    }
}
if {![string is integer -strict $count] || $count < 1} {
    fail "path count $count is not a positive number"
}

set_thread_count 2

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

# Only the libraries of one corner are read. With two corners loaded the
# latencies of both mix in the arrival queries.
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
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Parasitics are read ahead of the SDC. Its port budgets take their reference
# register from the clock arrivals at the moment it is read, and without wires
# that choice differs from sign-off's (kp_tready moved by 14 ps on release 1.0).
source $platform/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
    set parasitics spef
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {clk lite_clk}} {
    fail "expected the clocks clk and lite_clk, found [llength $clocks]: $clocks"
}

set stream [open $output.part w]
proc record {args} {
    puts $::stream [join $args \t]
}

record session mode $mode
record session corner $corner
record session database [file normalize $database]
record session sdc [file normalize $sdc]
record session parasitics $parasitics
record session spef [expr {$spef eq "" ? "-" : [file normalize $spef]}]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc arrival {pin side inverted} {
    set value [get_property $pin arrival_${side}_[expr {$inverted ? "fall" : "rise"}]]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        fail "no $side arrival at [get_full_name $pin]"
    }
    return [format %.3f $value]
}

proc location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed x y
    if {!$placed} {
        fail "[get_full_name $pin] has no placed shape"
    }
    list [format %.3f [expr {double($x) / $::micron}]] [format %.3f [expr {double($y) / $::micron}]]
}

proc driven_nets {cell clock inverted} {
    set nets {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set ::tree [get_full_name $pin] [list $clock $inverted]
            lappend nets $net
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

record columns clock name period port
record columns sink clock pin kind gate depth depth_below late early x y
record columns gate clock instance parent depth clk_late clk_early gclk_late gclk_early x y

# Every clock pin reached, with its clock and whether the clock is inverted there
set tree {}
set gate_depth {}

foreach clock $clocks {
    set port [get_ports $clock]
    set period [get_property [get_clocks $clock] period]
    record clock $clock [format %.3f $period] [get_full_name $port]
    dict set tree [get_full_name $port] [list $clock 0]

    set visited {}
    set stack [list [list [get_nets -of_objects $port] 0 - 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net depth gate inverted
        set stack [lrange $stack 0 end-1]
        set net_name [get_full_name $net]
        if {[dict exists $visited $net_name]} {
            fail "net $net_name is reached twice from $clock"
        }
        dict set visited $net_name 1

        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            set cell [$pin instance]
            set cell_name [get_full_name $cell]
            set ref [get_property $cell ref_name]
            set port_name [get_property [get_property $pin liberty_port] name]
            if {[dict exists $tree $name]} {
                fail "$name is on the trees of both [lindex [dict get $tree $name] 0] and $clock"
            }
            dict set tree $name [list $clock $inverted]

            if {[string match ICG* $ref]} {
                if {$port_name ne "CLK"} {
                    fail "$clock reaches the $port_name pin of clock gate $cell_name"
                }
                set gclk [get_pins $cell_name/GCLK]
                lassign [location $gclk] x y
                record gate $clock $cell_name $gate $depth \
                    [arrival $pin max $inverted] [arrival $pin min $inverted] \
                    [arrival $gclk max $inverted] [arrival $gclk min $inverted] $x $y
                dict set gate_depth $cell_name $depth
                foreach next [driven_nets $cell $clock $inverted] {
                    lappend stack [list $next [expr {$depth + 1}] $cell_name $inverted]
                }
            } elseif {[get_property $pin is_register_clock]} {
                set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "macro" : "register"}]
                set below [expr {$gate eq "-" ? "-" : $depth - [dict get $gate_depth $gate] - 1}]
                lassign [location $pin] x y
                record sink $clock $name $kind $gate $depth $below \
                    [arrival $pin max $inverted] [arrival $pin min $inverted] $x $y
            } elseif {[string match BUF* $ref] || [string match INV* $ref]} {
                set next_inverted [expr {[string match INV* $ref] ? !$inverted : $inverted}]
                foreach next [driven_nets $cell $clock $next_inverted] {
                    lappend stack [list $next [expr {$depth + 1}] $gate $next_inverted]
                }
            } else {
                fail "$clock reaches $name of $ref, which is neither a buffer, a clock gate nor a register"
            }
        }
    }
}

# Totals of the design, against which the trees are judged
record total registers [llength [all_registers -clock_pins]]
record total gates [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]

# ------------------------------------------------------------------------------
# Worst endpoints
# ------------------------------------------------------------------------------

# The JSON form of report_checks names both clock paths, also the one to the
# reference register of a port budget, which the path objects leave out. Its
# arrivals hold four digits only, so they serve as a cross-check.
proc read_checks {text} {
    set found {}
    set check {}
    set list ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^"(\w+)": \[$} $line -> key]} {
            set list $key
            dict set check $key {}
        } elseif {[regexp {^\],?$} $line]} {
            set list ""
        } elseif {[regexp {^"(\w+)": (?:"([^"]*)"|([^",]*)),?$} $line -> key quoted bare]} {
            set value $quoted$bare
            if {$list eq ""} {
                dict set check $key $value
            } elseif {$key in {pin arrival}} {
                dict lappend check $list.$key $value
            }
            if {$list eq "" && $key eq "slack"} {
                lappend found $check
                set check {}
            }
        }
    }
    return $found
}

proc clock_arrival {name side} {
    if {![dict exists $::tree $name]} {
        fail "clock path pin $name is on neither traced tree"
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        fail "clock path pin $name not found"
    }
    arrival $object $side [lindex [dict get $::tree $name] 1]
}

proc end_kind {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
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

record columns path check rank slack startpoint endpoint end_kind launch_clock capture_clock \
    launch_pin capture_pin common_pin launch_delay capture_delay common_gap crpr

foreach check $checks {
    set launch_side  [expr {$check eq "setup" ? "max" : "min"}]
    set capture_side [expr {$check eq "setup" ? "min" : "max"}]
    with_output_to_variable text {
        report_checks -path_delay $launch_side -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack -format json
    }
    set found [read_checks $text]
    if {[llength $found] != [regexp -all {"type": "} $text]} {
        fail "read [llength $found] of [regexp -all {"type": "} $text] $check paths"
    }
    set paths [lrange [lsort -real -index 1 [lmap path $found { list $path [dict get $path slack] }]] 0 $count-1]
    if {![llength $paths]} {
        fail "no $check paths reported"
    }

    set rank 0
    foreach entry $paths {
        set path [lindex $entry 0]
        foreach key {startpoint endpoint slack crpr} {
            if {![dict exists $path $key]} {
                fail "$check path [incr rank] has no $key"
            }
        }
        set launch_clock  [expr {[dict exists $path source_clock] ? [dict get $path source_clock] : "-"}]
        set capture_clock [expr {[dict exists $path target_clock] ? [dict get $path target_clock] : "-"}]
        set launch_pins   [expr {[dict exists $path source_clock_path.pin] ? [dict get $path source_clock_path.pin] : {}}]
        set capture_pins  [expr {[dict exists $path target_clock_path.pin] ? [dict get $path target_clock_path.pin] : {}}]

        # Paths without a clock on either side, such as the reset bound
        if {![llength $launch_pins] || ![llength $capture_pins]} {
            record path $check [incr rank] [format %.3f [expr {[dict get $path slack] * 1e12}]] \
                [dict get $path startpoint] [dict get $path endpoint] [end_kind [dict get $path endpoint]] \
                $launch_clock $capture_clock - - - - - - [format %.3f [expr {abs([dict get $path crpr]) * 1e12}]]
            continue
        }

        set shared 0
        while {$shared < [llength $launch_pins] && $shared < [llength $capture_pins] \
                   && [lindex $launch_pins $shared] eq [lindex $capture_pins $shared]} {
            incr shared
        }
        set launch_pin  [lindex $launch_pins end]
        set capture_pin [lindex $capture_pins end]

        # Between clk and lite_clk nothing is shared, so each delay counts from its port
        if {$shared > 0} {
            set common [lindex $launch_pins $shared-1]
            set launch_from  $common
            set capture_from $common
            set launch_index  [expr {$shared - 1}]
            set capture_index [expr {$shared - 1}]
            set gap [format %.3f [expr {[clock_arrival $common max] - [clock_arrival $common min]}]]
        } else {
            set common -
            set launch_from  [lindex $launch_pins 0]
            set capture_from [lindex $capture_pins 0]
            set launch_index  0
            set capture_index 0
            set gap -
        }
        set launch_delay  [expr {[clock_arrival $launch_pin $launch_side] - [clock_arrival $launch_from $launch_side]}]
        set capture_delay [expr {[clock_arrival $capture_pin $capture_side] - [clock_arrival $capture_from $capture_side]}]

        # The reported arrivals along each path must give the same delays
        foreach {side delay from} [list source $launch_delay $launch_index target $capture_delay $capture_index] {
            set times [expr {[dict exists $path ${side}_clock_path.arrival] ? [dict get $path ${side}_clock_path.arrival] : {}}]
            if {[llength $times] != [llength [dict get $path ${side}_clock_path.pin]]} {
                fail "$check path to [dict get $path endpoint]: $side clock path pins and arrivals differ in number"
            }
            set reported [expr {([lindex $times end] - [lindex $times $from]) * 1e12}]
            if {abs($reported - $delay) > 1.0} {
                fail "$check path to [dict get $path endpoint]: $side clock delay [format %.1f $delay] ps against [format %.1f $reported] ps reported"
            }
        }

        record path $check [incr rank] [format %.3f [expr {[dict get $path slack] * 1e12}]] \
            [dict get $path startpoint] [dict get $path endpoint] [end_kind [dict get $path endpoint]] \
            $launch_clock $capture_clock $launch_pin $capture_pin $common \
            [format %.3f $launch_delay] [format %.3f $capture_delay] $gap \
            [format %.3f [expr {abs([dict get $path crpr]) * 1e12}]]
    }
    record total paths_$check $rank
}

record end
close $stream
file rename -force $output.part $output
puts "wrote $output"
