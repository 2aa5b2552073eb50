# ==============================================================================
# cts_finish.tcl    SRAM clocks, lite_clk balance and repair
# ==============================================================================

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc kdh_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# The SDC turns propagated clocks on once the tree exists. Its port budgets
# count from the tree's mean latency, so it is sourced again here.
set ::clock_tree_built 1
source $::env(KDH_SDC)
source $::env(KDH_MARGINS)

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# The flow buffers the ports at the floorplan, before the chains exist and
# past the resets, so the scan outputs and the reset inputs get their buffer
# here. A buffer stands between the port and everything behind it.
proc kdh_port_buffer {bterm} {
  set block [ord::get_db_block]
  set port  [$bterm getName]
  set name  [regsub -all {[\[\]]} $port _]
  set inner [$bterm getNet]

  # The net at the port keeps the port's name, as the netlist writer needs,
  # and the net behind the buffer takes a name of its own.
  $inner rename "${name}_internal"
  set outer [odb::dbNet_create $block $port]
  set cell  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "port_buffer_${name}"]
  $bterm disconnect
  $bterm connect $outer
  if {[$bterm getIoType] eq "INPUT"} {
    [$cell findITerm A] connect $outer
    [$cell findITerm Y] connect $inner
  } else {
    [$cell findITerm A] connect $inner
    [$cell findITerm Y] connect $outer
  }
  set box [$bterm getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  return $cell
}

foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_out\[\d+\]|rst_n|lite_rst_n)$} [$bterm getName]]} {
    set buffered 1
    foreach iterm [[$bterm getNet] getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {!$buffered} {
      kdh_port_buffer $bterm
      puts "Port buffer on [$bterm getName]"
    }
  }
}

# In shift mode the resets are inputs timed against the test clock, with no
# synchronizer in the way, and reach the synchronizers' first stage with
# about 75 ps too little hold at SS. The functional constraints give them no
# hold check, so the repair below never sees it: a chain of buffers in front
# of each first stage gives the delay.
foreach name {u_rst_core.stage1 u_rst_lite.stage1} {
  set pin [get_pins -of_objects [get_cells ${name}*] -filter "name == D"]
  for {set step 0} {$step < 6} {incr step} {
    set delay [insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
                 -buffer_name reset_hold -net_name reset_hold]
    set_dont_touch $delay
  }
}

# ------------------------------------------------------------------------------
# SRAM clock pins one stage up
# ------------------------------------------------------------------------------

# The tree hangs each macro on a leaf like a register. Moving the macro's
# clock pin to the input net of its leaf buffer clocks it one stage before
# the registers around it, which is the hold margin that the macro inputs
# need beyond their clock-to-output.
set root_net [[$block findBTerm clk] getNet]
set lifted   {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin  [$inst findITerm clk]
  set leaf [kdh_driver [$pin getNet]]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
    utl::error FLW 911 "SRAM [$inst getName] is not on a buffered leaf of the tree."
  }
  set parent [[$leaf findITerm A] getNet]

  # A parent whose driver stands far from the macro would carry a long
  # branch with a slow edge (370 ps at two leaves in run 006); such a macro
  # stays on its leaf.
  set driver [kdh_driver $parent]
  if {$driver ne "NULL"} {
    set from [$driver getBBox]
    set to   [$pin getBBox]
    set reach [expr {(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / double([$block getDefUnits])}]
    if {$reach > 60.0} {
      puts [format "SRAM clock: %-52s stays on its leaf, parent driver %.0f um away" [$inst getName] $reach]
      continue
    }
  }
  $pin disconnect
  $pin connect $parent
  lappend lifted $parent
  puts [format "SRAM clock: %-52s from %-28s to %s" [$inst getName] [[[$leaf findITerm Y] getNet] getName] [$parent getName]]
}

# The parent nets now run to the macros' clock pins as well, and some came
# out over the slew limit (430 ps against 320 in run 004). Their drivers take
# the largest buffer of the tree's family.
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
foreach net $lifted {
  set driver [kdh_driver $net]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    $driver swapMaster $strong
  }
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# lite_clk tree delayed to the core tree
# ------------------------------------------------------------------------------

# The lite_clk tree holds a few hundred registers and comes out far shorter
# than the core tree. Buffers at its root bring its latency at the crossing
# registers to that of the core registers they talk to, so that hold across
# the crossing needs no padding.
proc kdh_mean_latency {pins corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc kdh_clock_pin {pin} {
  return [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
}

set lite_pins {}
set core_pins {}
foreach {launch capture} {lite_clk clk clk lite_clk} {
  foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                  -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint_clock_pin]
    if {[llength [get_cells -quiet -of_objects $start]] == 0 || [llength $end] == 0} {
      continue
    }
    set from [get_full_name [kdh_clock_pin $start]]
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
set lite_pins [get_pins [lsort -unique $lite_pins]]
set core_pins [get_pins [lsort -unique $core_pins]]
puts "lite_clk balance: [llength $lite_pins] lite and [llength $core_pins] core crossing registers"

# One buffer at a time after the port, until the slow-corner difference is
# under half a buffer delay and the lite tree is no earlier at the fast
# corner. The routed core tree came out 7 ps (SS) and 15 ps (FF) later than
# these estimates in run 005, with the lite tree almost unchanged, so the
# lite tree is built to the core tree's estimated latency at FF.
set lite_root [get_nets -of_objects [get_ports lite_clk]]
set delays    0
set gap       [expr {[kdh_mean_latency $core_pins slow] - [kdh_mean_latency $lite_pins slow]}]
set fast_gap  [expr {[kdh_mean_latency $core_pins fast] - [kdh_mean_latency $lite_pins fast]}]
set step      20.0
while {($gap > $step / 2 || $fast_gap > 0) && $delays < 40} {
  set delay [insert_buffer -net $lite_root -buffer_cell BUFx10_ASAP7_75t_R \
               -buffer_name lite_clk_delay -net_name lite_clk_delay]
  set_dont_touch $delay
  incr delays
  estimate_parasitics -placement
  set new_gap [expr {[kdh_mean_latency $core_pins slow] - [kdh_mean_latency $lite_pins slow]}]
  set step     [expr {$gap - $new_gap}]
  set gap      $new_gap
  set fast_gap [expr {[kdh_mean_latency $core_pins fast] - [kdh_mean_latency $lite_pins fast]}]
}
foreach corner {slow fast} {
  puts [format "lite_clk balance: %d buffers, %s: core %.1f ps, lite %.1f ps" $delays $corner \
    [kdh_mean_latency $core_pins $corner] [kdh_mean_latency $lite_pins $corner]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The scan_en tree and the new port and chain nets are buffered for slew
# and load before timing repair, with the flow's margins. Repair passes over
# a net held constant, and the functional SDC holds scan_en at 0, so the case
# analysis is lifted for this step alone: the scan_en tree came out at 434 ps
# against the 320 ps limit in run 007.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set macros [get_cells -filter "ref_name =~ fakeram*"]
set summary [open $reports/cts_summary.rpt w]
puts $summary [format "%-32s %10.1f" "Setup WNS, slow (ps)" [worst_slack -max -corner slow]]
puts $summary [format "%-32s %10.1f" "Setup TNS, slow (ps)" [total_negative_slack -max -corner slow]]
puts $summary [format "%-32s %10.1f" "Hold WNS, slow (ps)" [worst_slack -min -corner slow]]
puts $summary [format "%-32s %10.1f" "Hold WNS, fast (ps)" [worst_slack -min -corner fast]]
puts $summary [format "%-32s %10.1f" "Hold TNS, fast (ps)" [total_negative_slack -min -corner fast]]
foreach corner {slow fast} {
  puts $summary [format "%-32s %10.1f" "Crossing latency gap, $corner" \
    [expr {[kdh_mean_latency $core_pins $corner] - [kdh_mean_latency $lite_pins $corner]}]]
}
close $summary

report_clock_skew -digits 1 >> $reports/cts_summary.rpt
report_checks -corner fast -path_delay min -to $macros -digits 1 > $reports/cts_macro_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 8 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 8 -endpoint_path_count 1 \
  -digits 1 > $reports/cts_hold_paths.rpt
