# ==============================================================================
# clock_trim.tcl    Clock branch padding trimmed on the routed wires
# ==============================================================================

# The branches were padded on wires estimated from placement, and once
# routed their mean arrivals spread by about 7 ps at SS (one sigma). Each
# padding cell keeps its size and takes the threshold flavour that brings
# its branch nearest to the common arrival on the extracted wires. A flavour
# shares its footprint and pins, so no wire moves.
source [file join [file dirname [info script]] clock_balance.tcl]

set spef [file join $::env(RESULTS_DIR) clock_trim.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set branches [kdh_branches $branch_offsets]
puts [format "Clock trim: branch means from %.1f to %.1f ps at SS, %.1f to %.1f ps at FF before" \
  {*}[kdh_spread $branches]]

# What a flavour change adds, measured once on one padding cell for each
# size, at both corners
proc kdh_flavour {master flavour} {
  regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> stem
  return ${stem}$flavour
}
set flavour_steps {}
foreach branch $branches {
  lassign $branch cell pins offset column pads
  foreach pad $pads {
    set master [[$pad getMaster] getName]
    if {[dict exists $flavour_steps $master]} {
      continue
    }
    set slow [kdh_mean_arrival $pins arrival_max_rise]
    set fast [kdh_mean_arrival $pins arrival_min_rise]
    foreach flavour {R SL} {
      $pad setDoNotTouch 0
      $pad swapMaster [kdh_master [kdh_flavour $master $flavour]]
      dict set flavour_steps $master $flavour [list [expr {[kdh_mean_arrival $pins arrival_max_rise] - $slow}] \
                                                    [expr {[kdh_mean_arrival $pins arrival_min_rise] - $fast}]]
      $pad swapMaster [kdh_master $master]
      $pad setDoNotTouch 1
    }
  }
}
dict for {master flavours} $flavour_steps {
  puts [format "Clock trim: %-20s to RVT %+.1f / %+.1f ps, to SLVT %+.1f / %+.1f ps at SS / FF" $master \
    {*}[dict get $flavours R] {*}[dict get $flavours SL]]
}

# Each branch's padding cells, one at a time, take the flavour that leaves
# the worse corner nearest its target.
set targets [kdh_targets $branches]
set swapped 0
foreach branch $branches {
  lassign $branch cell pins offset column pads
  lassign [kdh_need $branch $targets] need_slow need_fast
  foreach pad $pads {
    set master [[$pad getMaster] getName]
    if {![dict exists $flavour_steps $master]} {
      continue
    }
    set best   L
    set miss   [expr {max(abs($need_slow), abs($need_fast))}]
    set change {0.0 0.0}
    foreach flavour {R SL} {
      lassign [dict get $flavour_steps $master $flavour] step_slow step_fast
      set trial [expr {max(abs($need_slow - $step_slow), abs($need_fast - $step_fast))}]
      if {$trial < $miss - 0.5} {
        set best   $flavour
        set miss   $trial
        set change [list $step_slow $step_fast]
      }
    }
    if {$best ne "L"} {
      $pad setDoNotTouch 0
      $pad swapMaster [kdh_master [kdh_flavour $master $best]]
      $pad setDoNotTouch 1
      set need_slow [expr {$need_slow - [lindex $change 0]}]
      set need_fast [expr {$need_fast - [lindex $change 1]}]
      incr swapped
    }
  }
}
puts [format "Clock trim: %d padding cells of another flavour; branch means from %.1f to %.1f ps at SS, %.1f to %.1f ps at FF after" \
  $swapped {*}[kdh_spread [kdh_branches $branch_offsets]]]
