# ==============================================================================
# clock_gates.tcl    Leaf copies of the kp_tready clock gate
# ==============================================================================

# The enable of u_emit.u_data_gate comes from kp_tready, whose budget counts
# from the mean clock arrival at the port registers. With a tree below it,
# the gate was clocked 170 ps before those registers and set the worst setup
# endpoint (run 020). Its registers are split by location into groups of at
# most 16 within 40 um, and each group gets a copy of the gate at its centre,
# sized for its load. The tree builder takes the copies as leaves, so each
# is clocked one gate delay before its registers. A copy takes the same
# clock, enable and test enable, so the logic is unchanged.
set kdh_gate_span   40.0
set kdh_gate_sinks  1
set kdh_gate_most   16
set kdh_gate_names  {u_emit.u_data_gate.u_icg}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc kdh_gate_groups {sinks span least most dbu} {
  if {[llength $sinks] < 2 * $least && [llength $sinks] <= $most} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$width + $height <= $span && [llength $sinks] <= $most} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [concat \
    [kdh_gate_groups [lrange $sorted 0 [expr {$middle - 1}]] $span $least $most $dbu] \
    [kdh_gate_groups [lrange $sorted $middle end] $span $least $most $dbu]]
}

# Drive by the sinks of a group, as the leaf buffers of the tree are sized.
# The gates are SLVT, since their enable arrives from kp_tready at the end of
# the port's budget and the SLVT gate's enable setup is about 20 ps shorter
# at SS (36 against 60 ps for ICGx3).
proc kdh_gate_master {group} {
  set count [llength $group]
  foreach {most size} {8 ICGx2 16 ICGx3 24 ICGx4 32 ICGx5} {
    if {$count <= $most} {
      break
    }
  }
  return [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
}

proc kdh_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# ------------------------------------------------------------------------------
# Gates of the design
# ------------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] in $kdh_gate_names} {
    lappend gates $inst
  }
}
puts "Clock gates: [llength $gates] in the netlist"

# ------------------------------------------------------------------------------
# Copies and placement
# ------------------------------------------------------------------------------

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 0} {
    utl::error FLW 930 "Clock gate [$gate getName] drives no sink."
  }

  set groups [kdh_gate_groups $sinks $kdh_gate_span $kdh_gate_sinks $kdh_gate_most $dbu]
  set name   [$gate getName]
  lassign [kdh_centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $gate swapMaster [kdh_gate_master [lindex $groups 0]]

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    incr copies
    set copy [odb::dbInst_create $block [kdh_gate_master $group] "${name}_copy$index"]
    set net  [odb::dbNet_create $block "[$output getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      set input [[$gate findITerm $pin] getNet]
      if {$input eq "NULL"} {
        utl::error FLW 931 "Clock gate $name has no net on $pin."
      }
      [$copy findITerm $pin] connect $input
    }
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [kdh_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  puts [format "Clock gates: %-52s %4d sinks in %2d groups" $name [llength $sinks] [llength $groups]]
}
puts "Clock gates: $copies copies added"

detailed_placement
check_placement
