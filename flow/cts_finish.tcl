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
# Falling-edge synchronizer stages
# ------------------------------------------------------------------------------

# The core's falling-edge stage clears port registers on both die edges in
# half a period. It moves three buffers up the tree from its leaf, about
# 150 ps earlier, which the paths to the ports take and the half period from
# the first stage can spare. The register port's stage has a whole core
# period and stays where the tree put it.
set falling {}
foreach inst [$block getInsts] {
  if {[string match DFFLQN* [[$inst getMaster] getName]]} {
    lappend falling $inst
  }
}
if {[llength $falling] != 2} {
  utl::error FLW 918 "Found [llength $falling] falling-edge flops, not the 2 synchronizer stages."
}
foreach inst $falling {
  if {![string match u_rst_core.* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < 3} {incr level} {
    set driver [kdh_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 920 "The tree above [$net getName] has no buffer at level $level."
    }
    set net [[$driver findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts "Falling-edge stage [$inst getName] on [$net getName]"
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
# SRAM clocks ahead of their input registers
# ------------------------------------------------------------------------------

# The tree hangs each macro on a leaf buffer of its own and balances it with
# the registers, so the macro inputs need hold buffers for their 58 ps of
# hold at FF against about 40 ps of clock-to-output (up to 12 a pin in run
# 008). Each macro's leaf buffer stays beside the macro and takes its input
# from the latest net of the free-running tree that clocks the macro at
# least 25 ps (FF) before the earliest register behind its inputs, looking
# 60 um around the leaf first and 120 um if nothing there is early enough.
# A tree net takes two such leaves at most, and its driver the largest
# buffer of the tree's family, so that the long branches do not slow it.
# Moving the macro pin itself up the tree put 123 ps of wire in front of it.
set sram_lead  25.0
set sram_reach 60.0

proc kdh_fast_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

# Free-running tree: buffers from the clk port down to the first gate
set tree_nets {}
set frontier  [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}

set candidates {}
foreach net $tree_nets {
  set driver [kdh_driver $net]
  if {$driver eq "NULL" || [$driver isDoNotTouch] || [$net isDoNotTouch]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points $x $y
    }
  }
  lappend candidates [list $net [$driver getName] $points]
}
set taken  {}
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
puts "SRAM clock: [llength $candidates] nets of the free-running tree"

set units [$block getDefUnits]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set pin  [$inst findITerm clk]
  set leaf [kdh_driver [$pin getNet]]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
    utl::error FLW 911 "SRAM $name is not on a buffered leaf of the tree."
  }

  # A leaf shared with registers would move them too, so the macro gets a
  # leaf of its own first.
  if {[llength [[$pin getNet] getITerms]] > 2} {
    set leaf [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell BUFx16f_ASAP7_75t_R \
                -buffer_name sram_clock -net_name sram_clock]
    set leaf [$block findInst [get_full_name $leaf]]
    lassign [$pin getAvgXY] found pin_x pin_y
    $leaf setLocation $pin_x $pin_y
    $leaf setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  set leaf_name [$leaf getName]
  set leaf_delay [expr {[kdh_fast_arrival [get_pins $name/clk]] - [kdh_fast_arrival [get_pins $leaf_name/A]]}]
  lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y

  # Earliest register behind the macro's inputs
  set earliest 1e9
  foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[string match */clk [get_full_name $input]]} {
      continue
    }
    foreach start [get_fanin -to $input -startpoints_only -flat] {
      if {[string match */CLK [get_full_name $start]]} {
        set earliest [expr {min($earliest, [kdh_fast_arrival $start])}]
      }
    }
  }
  if {$earliest == 1e9} {
    utl::error FLW 912 "SRAM $name has no register behind its inputs."
  }
  set lead [expr {$earliest - [kdh_fast_arrival [get_pins $name/clk]]}]
  if {$lead >= $sram_lead} {
    puts [format "SRAM clock: %-52s %.1f ps ahead of its registers (FF) from the tree" $name $lead]
    dict incr taken [[$leaf findITerm A] getNet]
    continue
  }

  # Latest tree net within reach of the leaf that is still early enough.
  # The wire to the leaf comes on top of the net's arrival, so a choice that
  # lands late is tried again with an earlier net.
  set input  [$leaf findITerm A]
  set latest [expr {$earliest - $sram_lead - $leaf_delay}]
  set reach  $sram_reach
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    set choice  NULL
    set arrival -1e9
    foreach candidate $candidates {
      lassign $candidate net driver points
      if {[dict exists $taken $net] && [dict get $taken $net] >= 2} {
        continue
      }
      set net_arrival [kdh_fast_arrival [get_pins $driver/Y]]
      if {$net_arrival > $latest || $net_arrival <= $arrival} {
        continue
      }
      set near 1e9
      foreach {x y} $points {
        set near [expr {min($near, (abs($x - $leaf_x) + abs($y - $leaf_y)) / double($units))}]
      }
      if {$near <= $reach} {
        set choice  $net
        set arrival $net_arrival
      }
    }
    if {$choice eq "NULL" && $reach < 2 * $sram_reach} {
      set reach [expr {2 * $sram_reach}]
      continue
    }
    if {$choice eq "NULL"} {
      break
    }
    $input disconnect
    $input connect $choice
    set driver [kdh_driver $choice]
    if {[string match BUF* [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
      $driver swapMaster $strong
    }
    estimate_parasitics -placement
    set lead [expr {$earliest - [kdh_fast_arrival [get_pins $name/clk]]}]
    puts [format "SRAM clock: %-52s try %-24s at %.1f ps, %.1f ps ahead" $name [$choice getName] $arrival $lead]
    if {$lead >= $sram_lead} {
      break
    }
    set latest [expr {$arrival - ($sram_lead - $lead)}]
  }
  dict incr taken [$input getNet]
  puts [format "SRAM clock: %-52s leaf %-20s on %-24s %.1f ps ahead of its registers (FF)" \
    $name $leaf_name [[$input getNet] getName] [expr {$earliest - [kdh_fast_arrival [get_pins $name/clk]]}]]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# lite_clk tree delayed to the core tree
# ------------------------------------------------------------------------------

# The lite_clk tree holds a few hundred registers and comes out far shorter
# than the core tree. Buffers at its root bring its latency at the crossing
# registers to that of the core registers they talk to, so that hold across
# the crossing needs no padding.
source [file join [file dirname [info script]] crossing_pins.tcl]
lassign [kdh_crossing_pins] lite_pins core_pins
puts "lite_clk balance: [llength $lite_pins] lite and [llength $core_pins] core crossing registers"

# Buffers go in a chain after the port. The core tree holds more wire than
# the lite tree, so it slows less from FF to SS than a chain of buffers does:
# with one flavour, trees matched at SS came out 11.5 ps apart at FF in a
# trial for run 009. The chain therefore mixes sizes and threshold flavours,
# whose steps at each corner differ, to bring both corners together.
#
# The clock-balance check reads each corner in a session of its own, on the
# late arrivals at every crossing register. On the routed wires of run 012
# and of three trial layouts its differences (core minus lite) came out 0.0
# to 0.1 ps lower at SS and 2.8 to 6.7 ps higher at FF than this session's
# view (3.4 ps on the two trials that share this flow), so the chain aims at
# the view plus these offsets, and the routed chain is trimmed once more on
# the extracted wires (lite_trim.tcl). Smaller buffers drifted by up to 12 ps
# once routed, so the chain is built from BUFx4 and larger.
set lite_offsets {-0.05 3.4}
set flavours {}
foreach size {BUFx4 BUFx6f BUFx10} {
  foreach flavour {R L SL} {
    lappend flavours ${size}_ASAP7_75t_$flavour
  }
}
proc kdh_gap_pair {core_pins lite_pins offsets} {
  lmap corner {slow fast} offset $offsets {
    expr {[kdh_mean_latency $core_pins $corner] - [kdh_mean_latency $lite_pins $corner] + $offset}
  }
}

proc kdh_lite_buffer {master} {
  set root  [get_nets -of_objects [get_ports lite_clk]]
  set delay [insert_buffer -net $root -buffer_cell $master \
               -buffer_name lite_clk_delay -net_name lite_clk_delay]
  estimate_parasitics -placement
  return [[ord::get_db_block] findInst [get_full_name $delay]]
}

# The first buffer drives the tree. A probe in front of it then measures what
# one more buffer of each flavour adds at each corner, and is taken out.
set padding [list [kdh_lite_buffer BUFx10_ASAP7_75t_R]]
lassign [kdh_gap_pair $core_pins $lite_pins $lite_offsets] base_slow base_fast
set probe [kdh_lite_buffer BUFx4_ASAP7_75t_R]
set steps {}
foreach flavour $flavours {
  $probe swapMaster [[ord::get_db] findMaster $flavour]
  estimate_parasitics -placement
  lassign [kdh_gap_pair $core_pins $lite_pins $lite_offsets] slow fast
  dict set steps $flavour [list [expr {$base_slow - $slow}] [expr {$base_fast - $fast}]]
}
set output [[$probe findITerm Y] getNet]
set input  [[$probe findITerm A] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $probe} {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $probe
odb::dbNet_destroy $output
estimate_parasitics -placement

# The mix of at most two flavours, 40 buffers in all, whose summed steps
# leave the worse corner nearest zero
set least 1e9
set plan  {}
foreach first $flavours {
  foreach second [lrange $flavours [lsearch $flavours $first] end] {
    lassign [dict get $steps $first] first_slow first_fast
    lassign [dict get $steps $second] second_slow second_fast
    for {set count 0} {$count <= 40} {incr count} {
      for {set other 0} {$count + $other <= 40} {incr other} {
        set slow  [expr {$base_slow - $count * $first_slow - $other * $second_slow}]
        set fast  [expr {$base_fast - $count * $first_fast - $other * $second_fast}]
        set worst [expr {max(abs($slow), abs($fast))}]
        if {$worst < $least} {
          set least $worst
          set plan  [concat [lrepeat $count $first] [lrepeat $other $second]]
        }
      }
    }
  }
}
puts [format "lite_clk balance: plan of %d more buffers, worse corner %.1f ps apart expected" \
  [llength $plan] $least]
foreach flavour $plan {
  lappend padding [kdh_lite_buffer $flavour]
}
set delays [llength $padding]
puts [format "lite_clk balance: worse corner %.1f ps apart with the offsets" \
  [kdh_worst_gap $core_pins $lite_pins $lite_offsets]]
foreach cell $padding {
  $cell setDoNotTouch 1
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
# analysis is lifted for this step.
unset_case_analysis [get_ports scan_en]
repair_design_helper

# The scan_en tree then takes larger cells until each of its nets has a slew
# under half the 320 ps limit, and is held as it stands. Later repair saw a
# constant net, moved loads between its buffers and sized them down, and
# the routed tree reached 446 ps at SS in run 008 and 485 ps with the cells
# alone held.
set scan_tree {}
set frontier  [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend scan_tree $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}

# Nets of the tree with many loads over a long span came out with more than
# twice the slew of their estimate once routed (351 ps at 32 loads over
# 94 um in run 009), and a larger driver does not mend a resistive wire. Such
# nets (over 24 loads across more than 60 um, or more than 100 um) are split
# in two by location, three times over at most.
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set splits 0
for {set pass 0} {$pass < 3} {incr pass} {
  set nets [list [[$block findBTerm scan_en] getNet]]
  foreach inst $scan_tree {
    lappend nets [[$inst findITerm Y] getNet]
  }
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    if {[llength $loads] < 2} {
      continue
    }
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {([llength $loads] <= 24 || $width + $height <= 60.0) && $width + $height <= 100.0} {
      continue
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set loads  [lsort -integer -index $axis $loads]
    set middle [expr {[llength $loads] / 2}]
    foreach half [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]] {
      incr splits
      set buffer [odb::dbInst_create $block $split_master "scan_en_split_$splits"]
      set branch [odb::dbNet_create $block "scan_en_branch_$splits"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      set sum_x 0
      set sum_y 0
      foreach load $half {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
      $buffer setPlacementStatus PLACED
      lappend scan_tree $buffer
    }
  }
}
puts "scan_en tree: $splits buffers added where a net was long or had many loads"
estimate_parasitics -placement

set ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVxp33 INVxp67 INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
for {set round 0} {$round < 10} {incr round} {
  set resized 0
  foreach inst $scan_tree {
    set output [get_pins [$inst getName]/Y]
    if {[get_property $output slew_max] <= 160.0} {
      continue
    }
    regexp {^(BUF|INV)(x[0-9a-z]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind size flavour
    set ladder [dict get $ladders $kind]
    set step   [lsearch $ladder $kind$size]
    if {$step < 0} {
      utl::error FLW 913 "scan_en tree cell [$inst getName] is a [[$inst getMaster] getName], not on the size ladder."
    }
    foreach larger [lrange $ladder [expr {$step + 1}] end] {
      set master [[ord::get_db] findMaster ${larger}_ASAP7_75t_$flavour]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr resized
        break
      }
    }
  }
  estimate_parasitics -placement
  puts "scan_en tree: round $round, $resized cells one size up"
  if {$resized == 0} {
    break
  }
}
foreach inst $scan_tree {
  $inst setDoNotTouch 1
  [[$inst findITerm A] getNet] setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
set_case_analysis 0 [get_ports scan_en]
puts "scan_en tree: [llength $scan_tree] buffers and inverters held with their nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# With the designed tree, hold is repaired on the extracted wires alone,
# after its padding is trimmed there. On estimated wires it padded paths that
# the extracted ones did not need (run 025).
source [file join [file dirname [info script]] sram_nets.tcl]
set sram_held [kdh_hold_sram_nets]
if {$::env(KDH_CLOCK_TREE) eq "designed"} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
kdh_release_sram_nets $sram_held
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

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] via_resistance.tcl]
