# ==============================================================================
# eco_setup.tcl    Session of an ECO step: corners, database, constraints
# ==============================================================================

set_thread_count $::env(ECO_THREADS)
set eco_platform $::env(FLOW_HOME)/platforms/asap7
set eco_flow_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------

define_corners slow fast
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} $releases {
      read_liberty -corner $corner $eco_platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_liberty -corner $corner $eco_platform/lib/NLDM/$macro.lib
  }
}

# ------------------------------------------------------------------------------
# Database and constraints
# ------------------------------------------------------------------------------

read_db $::env(ECO_INPUT)
set eco_block [ord::get_db_block]
set eco_dbu   [$eco_block getDefUnits]

# The start database's own constraints, less the layout margins of the
# requantizer, whose reserves the ECO spends. The port budgets keep the
# reference pins that the start was timed on: resolved again here, before
# any parasitics, they would land on other registers.
read_sdc $::env(ECO_CONSTRAINTS)
set_propagated_clock [all_clocks]

source $eco_platform/setRC.tcl
source $eco_flow_dir/via_resistance.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Fence around the ECO
# ------------------------------------------------------------------------------

# Every cell that the start database does not hold counts as new: the
# copied lane logic, the new registers and whatever repair has added since.
# The patch writes the names of the start cells before it changes anything.
proc eco_new_cells {} {
  set file [open $::env(ECO_START_CELLS)]
  foreach name [split [read $file] \n] {
    set start($name) 1
  }
  close $file
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists start([$inst getName])]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Repair may size, buffer and move only the new cells, the cells that repair
# adds and the nets that they drive. Every other cell and net is held and
# locked for the step, so that no start cell changes, moves or gets another
# driver, and a start net keeps its buffering. What was held before keeps
# its hold afterwards.
proc eco_fence_up {new_cells} {
  set block [ord::get_db_block]
  foreach inst $new_cells {
    set is_new($inst) 1
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set start_driven 0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && ![info exists is_new([$pin getInst])]} {
          set start_driven 1
        }
      }
      if {!$start_driven} {
        set open($net) 1
      }
    }
  }
  set cells {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists is_new($inst)]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend cells $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {![info exists open($net)] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  puts "ECO: [llength $new_cells] cells and [array size open] nets open to repair"
  return [list $cells $locked $nets [array names open]]
}

proc eco_fence_down {fence} {
  lassign $fence cells locked nets
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

proc eco_report_endpoints {label} {
  set endpoints [get_pins -of_objects [get_cells {*u_lane.rq_guard* *u_lane.rq_sticky* *u_lane.result*}] \
                   -filter "name == D"]
  set setup 1e9
  set hold  1e9
  foreach pin $endpoints {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold  [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "ECO: %-16s new endpoints setup %7.1f hold %7.1f, design setup %7.1f (slow) hold %7.1f (fast)" \
    $label $setup $hold [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  return $endpoints
}

# Number of new endpoints under a setup slack
proc eco_setup_below {margin} {
  set count 0
  foreach pin [get_pins -of_objects [get_cells {*u_lane.rq_guard* *u_lane.rq_sticky* *u_lane.result*}] \
                 -filter "name == D"] {
    if {[get_property $pin slack_max] < $margin} {
      incr count
    }
  }
  puts "ECO: $count new endpoints under $margin ps of setup slack"
  return $count
}

