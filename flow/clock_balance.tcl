# ==============================================================================
# clock_balance.tcl    Padding of clock roots and branches to one arrival
# ==============================================================================

# Only LVT cells pad, as the tree is LVT, so their steps scale from FF to SS
# about as the tree does.
set pad_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Offsets of a branch's mean arrival from the common one, at SS and FF. The
# quad sums of the head reduction come 12 ps later at SS, because their
# adder has less time than the slice sums behind them. The SRAM pins aim at
# their own registers below, and their offset only keeps them out of the
# common arrival and of the spread that is reported.
set branch_offsets {quad {12.0 7.0} sram {-70.0 -40.0} none {0.0 0.0}}

# An SRAM clock pin aims this far ahead of the earliest register behind the
# macro's inputs at FF, 25 ps for the hold of its inputs (plan section 8) and
# 5 ps for the spread of the padding. Its padding is planned at FF alone,
# with SS following at the padding cells' own ratio.
set ::kdh_sram_lead 30.0

proc kdh_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "No cell $name in the libraries."
  }
  return $master
}

proc kdh_xy {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc kdh_mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc kdh_remove_buffer {cell} {
  set output [[$cell findITerm Y] getNet]
  set input  [[$cell findITerm A] getNet]
  $cell setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# Delay that one padding cell of each kind adds at both corners, measured
# with a probe in front of the given input pin
proc kdh_pad_steps {input pins masters} {
  set before_slow [kdh_mean_arrival $pins arrival_max_rise]
  set before_fast [kdh_mean_arrival $pins arrival_min_rise]
  set probe [insert_buffer -load_pins $input -buffer_cell [lindex $masters 0] \
               -buffer_name clock_probe -net_name clock_probe_net]
  set probe [[ord::get_db_block] findInst [get_full_name $probe]]
  set steps {}
  foreach master $masters {
    $probe swapMaster [kdh_master $master]
    estimate_parasitics -placement
    dict set steps $master [list [expr {[kdh_mean_arrival $pins arrival_max_rise] - $before_slow}] \
                                 [expr {[kdh_mean_arrival $pins arrival_min_rise] - $before_fast}]]
  }
  kdh_remove_buffer $probe
  estimate_parasitics -placement
  return $steps
}

# Counts of at most two kinds, twelve cells in all, whose summed steps leave
# the worse corner nearest to the padding needed
proc kdh_pad_plan {need_slow need_fast steps} {
  set best  [list [expr {max(abs($need_slow), abs($need_fast))}] {}]
  set kinds [dict keys $steps]
  foreach first $kinds {
    lassign [dict get $steps $first] first_slow first_fast
    foreach second [lrange $kinds [lsearch $kinds $first] end] {
      lassign [dict get $steps $second] second_slow second_fast
      for {set count 0} {$count <= 12} {incr count} {
        for {set other 0} {$count + $other <= 12} {incr other} {
          set miss [expr {max(abs($need_slow - $count * $first_slow - $other * $second_slow), \
                              abs($need_fast - $count * $first_fast - $other * $second_fast))}]
          if {$miss < [lindex $best 0]} {
            set best [list $miss [concat [lrepeat $count $first] [lrepeat $other $second]]]
          }
        }
      }
    }
  }
  return [lindex $best 1]
}

proc kdh_pad {input plan place} {
  set pads {}
  foreach master $plan {
    set pad [insert_buffer -load_pins $input -buffer_cell $master -location $place \
               -buffer_name clock_pad -net_name clock_pad_net]
    set pad [[ord::get_db_block] findInst [get_full_name $pad]]
    $pad setDoNotTouch 1
    lappend pads $pad
  }
  return $pads
}

# Register clock pins below a net, through buffers and leaf gates
proc kdh_registers {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set kind [[$inst getMaster] getName]
        if {[string match BUF* $kind]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $kind]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } else {
          lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

proc kdh_input_pin {cell} {
  set pin [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
  return [get_pins [$cell getName]/$pin]
}

# Branches of the tree: each cell that a column root drives through its
# padding, with its padding, its register pins and its offsets
proc kdh_branches {offsets} {
  set branches {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clock_root_(\d+)_out$} [$net getName] -> column]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set pads {}
      while {[string match clock_pad* [$cell getName]]} {
        lappend pads $cell
        foreach load [[[$cell findITerm Y] getNet] getITerms] {
          if {[$load isInputSignal]} {
            set cell [$load getInst]
          }
        }
      }
      set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
      set pins [kdh_registers [[$cell findITerm $output] getNet]]
      if {[llength $pins] == 0} {
        continue
      }
      set kind none
      set sources {}
      if {[string match *u_gate_quad* [$cell getName]]} {
        set kind quad
      } elseif {[string match clock_sram_* [$cell getName]]} {
        set kind sram
        set sources [kdh_sram_sources [lindex $pins 0]]
      }
      lappend branches [list $cell $pins [dict get $offsets $kind] $column $pads $sources]
    }
  }
  return $branches
}

# Clock pins of the registers behind an SRAM's inputs
proc kdh_sram_sources {clock_pin} {
  set macro [file dirname $clock_pin]
  set sources {}
  foreach input [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if {[get_full_name $input] eq $clock_pin} {
      continue
    }
    foreach start [get_fanin -to $input -startpoints_only -flat] {
      if {[string match */CLK [get_full_name $start]]} {
        lappend sources [get_full_name $start]
      }
    }
  }
  if {[llength $sources] == 0} {
    utl::error FLW 945 "SRAM $macro has no register behind its inputs."
  }
  return [lsort -unique $sources]
}

# Padding a branch needs at SS and FF: to the common arrival and its offset,
# or for an SRAM pin to its lead on the earliest register behind the inputs
proc kdh_need {branch targets} {
  lassign $branch cell pins offset column pads sources
  set fast [kdh_mean_arrival $pins arrival_min_rise]
  if {[llength $sources] > 0} {
    set earliest 1e9
    foreach pin $sources {
      set earliest [expr {min($earliest, [get_property [get_pins $pin] arrival_min_rise])}]
    }
    set need_fast [expr {$earliest - $::kdh_sram_lead - $fast}]
    return [list [expr {2.0 * $need_fast}] $need_fast]
  }
  return [list [expr {[lindex $targets 0] + [lindex $offset 0] - [kdh_mean_arrival $pins arrival_max_rise]}] \
               [expr {[lindex $targets 1] + [lindex $offset 1] - $fast}]]
}

# Column roots as branches of the trunk, each with the padding in front of
# it and its output pin
proc kdh_root_branches {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_root_(\d+)$} [$inst getName] -> column]} {
      continue
    }
    set pads {}
    set driver [kdh_driver [[$inst findITerm A] getNet]]
    while {$driver ne "NULL" && [string match clock_pad* [$driver getName]]} {
      lappend pads $driver
      set driver [kdh_driver [[$driver findITerm A] getNet]]
    }
    lappend roots [list $inst [list [$inst getName]/Y] {0.0 0.0} $column $pads]
  }
  return $roots
}

proc kdh_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The common arrival at SS and FF: the latest of the branches that carry no
# padding and have no negative offset, which cannot come earlier
proc kdh_targets {branches} {
  set targets {}
  foreach property {arrival_max_rise arrival_min_rise} index {0 1} {
    set floor  -1e9
    set latest -1e9
    foreach branch $branches {
      lassign $branch cell pins offset column pads
      if {[lindex $offset $index] < 0.0} {
        continue
      }
      set mean [expr {[kdh_mean_arrival $pins $property] - [lindex $offset $index]}]
      set latest [expr {max($latest, $mean)}]
      if {[llength $pads] == 0} {
        set floor [expr {max($floor, $mean)}]
      }
    }
    lappend targets [expr {$floor > -1e9 ? $floor : $latest}]
  }
  return $targets
}

# Pads each branch towards the targets: cells are added where a branch is
# early, and taken out of its padding, step by step, where it is late.
proc kdh_balance {branches targets steps share} {
  set added 0
  set removed 0
  foreach branch $branches {
    lassign $branch cell pins offset column pads
    lassign [kdh_need $branch $targets] need_slow need_fast
    set need_slow [expr {$share * $need_slow}]
    set need_fast [expr {$share * $need_fast}]
    if {$need_slow >= 0.0 || $need_fast >= 0.0} {
      incr added [llength [kdh_pad [kdh_input_pin $cell] [kdh_pad_plan $need_slow $need_fast $steps] [kdh_xy $cell]]]
      continue
    }
    foreach pad $pads {
      $pad setDoNotTouch 0
    }
    set gone {}
    foreach pad $pads {
      lassign [dict get $steps [[$pad getMaster] getName]] step_slow step_fast
      if {-$need_slow < $step_slow / 2.0 || -$need_fast < $step_fast / 2.0} {
        break
      }
      lappend gone $pad
      kdh_remove_buffer $pad
      set need_slow [expr {$need_slow + $step_slow}]
      set need_fast [expr {$need_fast + $step_fast}]
      incr removed
    }
    foreach pad $pads {
      if {$pad ni $gone} {
        $pad setDoNotTouch 1
      }
    }
  }
  return [list $added $removed]
}

proc kdh_spread {branches} {
  set result {}
  foreach property {arrival_max_rise arrival_min_rise} index {0 1} {
    set low  1e9
    set high -1e9
    foreach branch $branches {
      lassign $branch cell pins offset column pads sources
      if {[llength $sources] > 0} {
        continue
      }
      set mean [expr {[kdh_mean_arrival $pins $property] - [lindex $offset $index]}]
      set low  [expr {min($low, $mean)}]
      set high [expr {max($high, $mean)}]
    }
    lappend result $low $high
  }
  return $result
}
