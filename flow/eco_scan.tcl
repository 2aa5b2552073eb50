# ==============================================================================
# eco_scan.tcl    New registers joined to the core scan chains
# ==============================================================================

set core_chains 15

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

# SI pins reached from a net, through the buffers and inverters of the chain
proc eco_scan_loads {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain as a list of {inst x y leaf}, from scan_in to scan_out
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set port [$eco_block findBTerm "scan_in\[$chain\]"]
  set members {}
  set net [$port getNet]
  while {1} {
    set loads [eco_scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      utl::error FLW 961 "ECO: chain $chain forks at [$net getName]."
    }
    set flop [[lindex $loads 0] getInst]
    lassign [eco_centre $flop] x y
    lappend members [list $flop $x $y [[[$flop findITerm CLK] getNet] getName]]
    set net [[$flop findITerm QN] getNet]
    if {[llength $members] > 100000} {
      utl::error FLW 962 "ECO: chain $chain does not end."
    }
  }
  dict set chains $chain $members
}

# ------------------------------------------------------------------------------
# Places in the chains
# ------------------------------------------------------------------------------

# A new register goes between two neighbours of a chain, where it adds the
# least wire. A place behind a register of its own leaf is preferred, since
# the step into the new register then needs no hold margin.
set leaf_penalty [expr {50 * $eco_dbu}]

proc eco_best_place {members x y leaf penalty} {
  set best_cost  1e18
  set best_index -1
  set count [llength $members]
  for {set index 1} {$index < $count} {incr index} {
    lassign [lindex $members [expr {$index - 1}]] - ax ay aleaf
    lassign [lindex $members $index] - bx by
    set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y)
                    - abs($ax - $bx) - abs($ay - $by)}]
    if {$aleaf ne $leaf} {
      set cost [expr {$cost + $penalty}]
    }
    if {$cost < $best_cost} {
      set best_cost  $cost
      set best_index $index
    }
  }
  return [list $best_cost $best_index]
}

set registers {}
dict for {name lane} $new_registers {
  set inst [eco_find_inst $name]
  lassign [eco_centre $inst] x y
  lappend registers [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Each new register joins the chain where it adds the least wire, the
# cheapest pairs first, while that chain stays within the even share of
# all flops plus a slack of 8. Chains that pass no lane then take none, and
# no register reaches across the die to a chain of its own share, which
# would load its output with a long scan wire. The core chains end at most
# 16 flops apart, under 1% of their length.
set balance_slack 8
set total [llength $registers]
dict for {chain members} $chains {
  incr total [llength $members]
}
set limit [expr {($total + $core_chains - 1) / $core_chains + $balance_slack}]

set pairs {}
foreach register $registers {
  lassign $register inst x y leaf
  dict for {chain members} $chains {
    lassign [eco_best_place $members $x $y $leaf $leaf_penalty] cost
    lappend pairs [list $cost [$inst getName] $chain]
  }
}
set length {}
dict for {chain members} $chains {
  dict set length $chain [llength $members]
}
set chosen {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair cost name chain
  if {[dict exists $chosen $name]} {
    continue
  }
  if {[dict get $length $chain] < $limit} {
    dict set chosen $name $chain
    dict incr length $chain
  }
}
if {[dict size $chosen] != [llength $registers]} {
  utl::error FLW 963 "ECO: [expr {[llength $registers] - [dict size $chosen]}] registers found no chain."
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set scan_report {}
foreach register $registers {
  lassign $register inst x y leaf
  set chain   [dict get $chosen [$inst getName]]
  set members [dict get $chains $chain]
  lassign [eco_best_place $members $x $y $leaf $leaf_penalty] cost index
  set after   [lindex $members [expr {$index - 1}] 0]
  set before  [lindex $members $index 0]

  set input [$before findITerm SI]
  set net   [$input getNet]
  eco_touch $net
  $input disconnect
  [$inst findITerm SI] connect $net
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $eco_block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $output
  }
  $input connect $output
  eco_touch $output

  dict set chains $chain [linsert $members $index $register]
  lappend scan_report [format "%-6d %-6d %8.1f  %-64s after %s" $chain $index \
    [expr {double($cost) / $eco_dbu}] [$inst getName] [$after getName]]
}

set file [open $reports/eco_scan.txt w]
puts $file [format "%-6s %-6s %8s  %s" chain bit added_um register]
puts $file [join $scan_report \n]
dict for {chain members} $chains {
  puts $file [format "chain %2d: %5d flops" $chain [llength $members]]
  puts [format "ECO: scan chain %2d, %5d flops" $chain [llength $members]]
}
close $file

foreach inst [$eco_block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq "NULL"} {
    utl::error FLW 964 "ECO: scan flop [$inst getName] is on no chain."
  }
}
