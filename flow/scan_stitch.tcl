# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set core_chains 15
set lite_chain  15

# ------------------------------------------------------------------------------
# Tracing and edits
# ------------------------------------------------------------------------------

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc scan_input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Clock root of a net as {port edge}, through clock gates, buffers and
# inverters. The result is cached by net, since thousands of flops share one.
proc scan_clock_root {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists ::scan_clock_cache($key)]} {
    return $::scan_clock_cache($key)
  }

  set root {}
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set port [[lindex $bterms 0] getName]
    if {$port in {clk lite_clk}} {
      set root [list $port rise]
    }
  } else {
    set driver [scan_driver $net]
    if {$driver ne "NULL"} {
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      switch -glob -- $master {
        ICG*   { set root [scan_clock_root [scan_input_net $inst CLK]] }
        BUF*   -
        HB*    { set root [scan_clock_root [scan_input_net $inst A]] }
        INV*   -
        CKINV* {
          set root [scan_clock_root [scan_input_net $inst A]]
          if {$root ne {}} {
            lset root 1 [expr {[lindex $root 1] eq "rise" ? "fall" : "rise"}]
          }
        }
      }
    }
  }
  set ::scan_clock_cache($key) $root
  return $root
}

# True if D comes from an input port through buffers and inverters alone.
# Such a flop is the first stage of a synchronizer and must not drive a scan
# output.
proc scan_captures_port {inst} {
  set net [scan_input_net $inst D]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [scan_input_net $cell A]
  }
  return 0
}

proc scan_can_end_chain {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  return [expr {![scan_captures_port $inst]}]
}

# Free a net that the port has left, with the tie cells and buffers that
# drove nothing else. A net that still has other loads is left alone.
proc scan_release {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} {
    return
  }
  if {[llength $iterms] == 1} {
    set inst   [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      TIE* {
        odb::dbInst_destroy $inst
      }
      BUF* -
      HB*  -
      INV* {
        set input [scan_input_net $inst A]
        odb::dbInst_destroy $inst
        if {$input ne "NULL"} {
          scan_release $input
        }
      }
      default {
        utl::error FLW 934 "[$net getName] is driven by $master, not by a tie cell."
      }
    }
  }
  odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Flops of one chain as {inst x y}, cut into an even number of columns by x
# and walked down the first, up the next, so that the chain starts and ends
# at the top edge, where the scan ports are.
proc scan_snake {flops} {
  set count [llength $flops]
  if {$count < 2} {
    return $flops
  }
  set by_x   [lsort -real -index 1 $flops]
  set by_y   [lsort -real -index 2 $flops]
  set width  [expr {max(1.0, [lindex $by_x end 1] - [lindex $by_x 0 1])}]
  set height [expr {max(1.0, [lindex $by_y end 2] - [lindex $by_y 0 2])}]

  # Column pitch that balances the walk along a column against the steps
  # across it.
  set pitch   [expr {sqrt(3.0 * $width * $height / $count)}]
  set columns [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]
  set columns [expr {min($columns, $count)}]

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last  [expr {($column + 1) * $count / $columns - 1}]
    set slice [lrange $by_x $first $last]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -real -decreasing -index 2 $slice]
    } else {
      lappend order {*}[lsort -real -increasing -index 2 $slice]
    }
  }
  return $order
}

# Flops of one chain in leaf order. The chains are stitched on the built tree,
# and flops that share a leaf of it have almost no skew between them, so the
# chain walks the leaves in snake order and takes every flop of a leaf in one
# run. Only the steps between leaves then need hold margin.
proc scan_leaf_order {flops} {
  set leaves {}
  foreach flop $flops {
    set leaf [[[[lindex $flop 0] findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $flop
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members]
    lappend centres [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set order {}
  set step 0
  foreach centre [scan_snake $centres] {
    set members [dict get $leaves [lindex $centre 0]]
    if {$step % 2 == 0} {
      lappend order {*}[lsort -real -decreasing -index 2 $members]
    } else {
      lappend order {*}[lsort -real -increasing -index 2 $members]
    }
    incr step
  }
  return $order
}

# Clock latency of a flop at the slow corner, with the tree propagated
proc scan_latency {inst} {
  set name [regsub -all {([\[\]])} [$inst getName] {\\\1}]
  return [get_property [get_pins $name/CLK] arrival_max_rise]
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set core_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 931 "SI of $name is already connected."
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 932 "Scan flop $name is not placed, so chains cannot be ordered by location."
  }

  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {[string match SDFL* [[$inst getMaster] getName]] && $root ne {}} {
    lset root 1 [expr {[lindex $root 1] eq "rise" ? "fall" : "rise"}]
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  switch -- $root {
    {clk rise}      { lappend core_flops [list $inst $x $y] }
    {lite_clk rise} { lappend lite_flops [list $inst $x $y] }
    default {
      utl::error FLW 933 "Scan flop $name has no chain for clock '$root'."
    }
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# The core flops are cut by count into vertical strips, one a chain, from
# left to right, so that lengths differ by at most one.
set core_flops [lsort -real -index 1 $core_flops]
set core_count [llength $core_flops]
set chains     {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last  [expr {($chain + 1) * $core_count / $core_chains - 1}]
  lappend chains [list $chain clk [scan_leaf_order [lrange $core_flops $first $last]]]
}
lappend chains [list $lite_chain lite_clk [scan_leaf_order $lite_flops]]

set report {}
foreach entry $chains {
  lassign $entry chain domain flops
  set length [llength $flops]
  if {$length == 0} {
    utl::error FLW 935 "Scan chain $chain ($domain) has no flops."
  }

  # The first and last flop of a chain are port registers, whose clock must
  # stay near the mean of the port registers. Each end takes the flop of its
  # first or last leaves whose latency is nearest the chain's mean, and the
  # tail takes only a flop that can drive the scan output.
  set latencies {}
  foreach flop $flops {
    lappend latencies [scan_latency [lindex $flop 0]]
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / $length}]
  set reach [expr {min(64, $length / 2)}]
  set best -1
  for {set index 0} {$index < $reach} {incr index} {
    set error [expr {abs([lindex $latencies $index] - $mean)}]
    if {$best < 0 || $error < $best_error} {
      set best $index
      set best_error $error
    }
  }
  set flops [linsert [lreplace $flops $best $best] 0 [lindex $flops $best]]
  set latencies [linsert [lreplace $latencies $best $best] 0 [lindex $latencies $best]]
  set best -1
  for {set index [expr {$length - 1}]} {$index >= $length - $reach} {incr index -1} {
    if {![scan_can_end_chain [lindex $flops $index 0]]} {
      continue
    }
    set error [expr {abs([lindex $latencies $index] - $mean)}]
    if {$best < 0 || $error < $best_error} {
      set best $index
      set best_error $error
    }
  }
  if {$best >= 0} {
    set flops [linsert [lreplace $flops $best $best] end [lindex $flops $best]]
  }
  if {![scan_can_end_chain [lindex $flops end 0]]} {
    utl::error FLW 936 "Scan chain $chain has no flop that can drive scan_out\[$chain\]."
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net     [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set wire 0.0
  set x0 [lindex $flops 0 1]
  set y0 [lindex $flops 0 2]
  set position 0
  foreach flop $flops {
    lassign $flop inst x y
    if {[scan_clock_root [[$inst findITerm CLK] getNet]] ne [list $domain rise]} {
      utl::error FLW 937 "Scan chain $chain would change clock at [$inst getName]."
    }
    [$inst findITerm SI] connect $net
    set wire [expr {$wire + abs($x - $x0) + abs($y - $y0)}]
    set x0 $x
    set y0 $y

    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${chain}_$position"]
      [$inst findITerm QN] connect $net
    }
    lappend report [format "%-6d %-6d %-9s %10.3f %10.3f  %s" \
      $chain $position $domain $x $y [$inst getName]]
    incr position
  }

  # The last QN net takes the port's name, so the netlist needs no assign.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  $scan_out disconnect
  if {$port_net ne "NULL"} {
    scan_release $port_net
  }
  if {[$block findNet "scan_out\[$chain\]"] eq "NULL"} {
    $net rename "scan_out\[$chain\]"
  }
  $scan_out connect $net

  puts [format "Scan chain %2d: %5d flops  %-8s  %8.1f um  first %s  last %s" \
    $chain $length $domain $wire \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}

# ------------------------------------------------------------------------------
# Checks and chain file
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq "NULL"} {
    utl::error FLW 938 "Scan flop [$inst getName] is on no chain."
  }
}
array unset ::scan_clock_cache

if {[info exists ::env(KDH_SCAN_REPORT)] && $::env(KDH_SCAN_REPORT) ne ""} {
  file mkdir $::env(KDH_SCAN_REPORT)
  set file [open [file join $::env(KDH_SCAN_REPORT) chains.txt] w]
  puts $file [format "%-6s %-6s %-9s %10s %10s  %s" \
    chain bit clock x_um y_um instance]
  puts $file [join $report \n]
  close $file
}
