# ==============================================================================
# crossing_pins.tcl    Clock pins of the clk and lite_clk crossings
# ==============================================================================

proc kdh_mean_latency {pins corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Worse of the two corners' differences, each with an offset added
proc kdh_worst_gap {core_pins lite_pins {offsets {0.0 0.0}}} {
  set worst 0.0
  foreach corner {slow fast} offset $offsets {
    set gap   [expr {[kdh_mean_latency $core_pins $corner] - [kdh_mean_latency $lite_pins $corner] + $offset}]
    set worst [expr {max($worst, abs($gap))}]
  }
  return $worst
}

# Registers at both ends of every path between the two clocks, as lists of
# lite and core clock pins
proc kdh_crossing_pins {} {
  set lite_pins {}
  set core_pins {}
  foreach {launch capture} {lite_clk clk clk lite_clk} {
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                    -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end   [get_property $path endpoint_clock_pin]
      set cell  [get_cells -quiet -of_objects $start]
      if {[llength $cell] == 0 || [get_full_name $cell] eq "" || [llength $end] == 0} {
        continue
      }
      set from [get_full_name $cell]/CLK
      set to   [get_full_name $end]
      if {$launch eq "clk"} {
        lappend core_pins $from
        lappend lite_pins $to
      } else {
        lappend lite_pins $from
        lappend core_pins $to
      }
    }
  }
  return [list [get_pins [lsort -unique $lite_pins]] [get_pins [lsort -unique $core_pins]]]
}

# Mean clk minus mean lite_clk arrival at SS and FF, from the check
proc kdh_checked_gaps {project database spef} {
  set gaps {}
  foreach corner {SS FF} {
    set report [file rootname $database]_balance_$corner.rpt
    set parasitics [expr {$spef eq "" ? {} : [list CHECK_SPEF=$spef]}]
    catch {
      exec env CHECK_DB=$database CHECK_SDC=$::env(KDH_SDC) {*}$parasitics CHECK_CORNER=$corner \
        [info nameofexecutable] -exit -no_init $project/scripts/check_clock_balance.tcl > $report 2>@1
    }
    # Only the check's figures are used here, not its verdict
    catch {exec python3 $project/scripts/check_clock_balance.py $report} summary
    if {![regexp {mean arrival +clk ([0-9.]+)} $summary -> core] ||
        ![regexp {mean arrival +lite_clk ([0-9.]+)} $summary -> lite]} {
      utl::error FLW 915 "The clock-balance check gave no mean arrivals at $corner: $summary"
    }
    lappend gaps [expr {$core - $lite}]
  }
  return $gaps
}

proc kdh_view_gaps {core_pins lite_pins} {
  lmap corner {slow fast} {
    expr {[kdh_mean_latency $core_pins $corner] - [kdh_mean_latency $lite_pins $corner]}
  }
}

# Sign-off's reading of the clock-balance difference (core minus lite) minus
# the flow's, at SS and FF, on one layout. Sign-off extracts the routed wires
# with another extractor, which gives the clock nets about 10% less
# capacitance than the flow's (clknet_0_lite_clk 15.6 against 17.7 fF on run
# 015); its SPEF is the same at every corner. The core tree, with more wire
# and more levels, then gains more than the lite_clk chain. Measured on run
# 015 (-11.7 against -2.4 ps at SS, -7.6 against -3.2 ps at FF); the ECO
# database of run 016, trimmed with them, read 1.4 and 3.9 ps in sign-off.
proc kdh_extraction_offsets {} {
  return {-9.3 -4.4}
}
