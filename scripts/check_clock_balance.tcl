# ==============================================================================
# check_clock_balance.tcl    Clock arrivals at clk and lite_clk crossings
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set database  $::env(CHECK_DB)
set sdc       $::env(CHECK_SDC)
set corner    $::env(CHECK_CORNER)
set spef      [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set platform  $::env(FLOW_HOME)/platforms/asap7

foreach path [concat $database $sdc $spef] {
    if {![file readable $path]} {
        puts "error: cannot read $path"
        exit 1
    }
}
if {$corner ni {SS FF}} {
    puts "error: corner $corner is neither SS nor FF"
    exit 1
}

set_thread_count 2

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

# Only the libraries of one corner are read. With both loaded the latencies of
# the two corners mix in the arrival queries.
# The releases that the platform names, not the newer SIMPLE FF file beside them
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach {group release} $releases {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

read_db $database

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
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
puts "corner $corner"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# A port that drives its registers through no buffer has no tree to balance
foreach clock {clk lite_clk} {
    set cells [get_fanout -from [get_ports $clock] -only_cells]
    set buffers 0
    foreach cell $cells {
        if {[get_full_name $cell] eq ""} continue
        if {[string match {*BUF*} [get_property $cell ref_name]] || [string match {INV*} [get_property $cell ref_name]]} {
            incr buffers
        }
    }
    puts "tree $clock $buffers"
}

# ------------------------------------------------------------------------------
# Crossing pairs
# ------------------------------------------------------------------------------

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [get_property [get_property $pin liberty_port] name] in {CLK clk}} {
            return $pin
        }
    }
    return ""
}

proc clock_names {pin} {
    lmap clock [get_property $pin clocks] { get_name $clock }
}

# A clock gate's enable is a crossing too, but its clock pin sits above the
# leaves, so those pairs are listed apart from the register pairs
proc capture_kind {pin} {
    expr {[string match {ICG*} [get_property [get_property $pin instance] ref_name]] ? "gate" : "register"}
}

proc arrival {pin} {
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Scan inputs are held off by scan_en, so only functional data pins count
set scan_pins {SI SE}
set pairs {}

foreach data [all_registers -clock [get_clocks lite_clk] -data_pins] {
    if {[get_property [get_property $data liberty_port] name] in $scan_pins} continue
    set capture [clock_pin [get_property $data instance]]
    foreach start [get_fanin -to $data -startpoints_only] {
        if {![get_property $start is_register_clock]} continue
        if {"clk" ni [clock_names $start]} continue
        dict set pairs "[get_full_name $start] [get_full_name $capture]" [list clk lite_clk $start $capture]
    }
}

foreach output [all_registers -clock [get_clocks lite_clk] -output_pins] {
    set launch [clock_pin [get_property $output instance]]
    foreach end [get_fanout -from $output -endpoints_only] {
        if {[get_property $end is_port]} continue
        if {[get_property [get_property $end liberty_port] name] in $scan_pins} continue
        set capture [clock_pin [get_property $end instance]]
        if {$capture eq "" || "clk" ni [clock_names $capture]} continue
        dict set pairs "[get_full_name $launch] [get_full_name $capture]" [list lite_clk clk $launch $capture]
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

dict for {key pair} $pairs {
    lassign $pair from to launch capture
    puts "pair [capture_kind $capture] $from $to [join [arrival $launch]] [join [arrival $capture]] [get_full_name $launch] [get_full_name $capture]"
}
puts "pairs [dict size $pairs]"
puts "end"
