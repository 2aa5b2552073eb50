# ==============================================================================
# clock_tree.tcl    Clock trunk, gates at column roots, balance
# ==============================================================================

source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]

proc kdh_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc kdh_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

# Each lane slice owns a column of line-buffer macros, and the east part holds
# the descriptor and score macros. Column borders lie halfway across the
# channels between slices, and the east column starts at slice 3's east macro
# edge.
set spans {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [kdh_um [$box xMin]] [kdh_um [$box yMin]] [kdh_um [$box xMax]] [kdh_um [$box yMax]]]
  if {[regexp {^u_linebuf\.g_slice\\?\[(\d)\\?\]} [$inst getName] -> slice]} {
    if {![dict exists $spans $slice]} {
      dict set spans $slice [list 1e9 -1e9]
    }
    lassign [dict get $spans $slice] low high
    dict set spans $slice [list [expr {min($low, [kdh_um [$box xMin]])}] [expr {max($high, [kdh_um [$box xMax]])}]]
  }
}
if {[lsort [dict keys $spans]] ne {0 1 2 3}} {
  utl::error FLW 941 "Line-buffer macros found for slices [dict keys $spans], not 0 to 3."
}
set borders {}
for {set slice 0} {$slice < 3} {incr slice} {
  lappend borders [expr {([lindex [dict get $spans $slice] 1] + [lindex [dict get $spans [expr {$slice + 1}]] 0]) / 2.0}]
}
lappend borders [lindex [dict get $spans 3] 1]
set columns [expr {[llength $borders] + 1}]
puts "Clock tree: column borders at [join [lmap border $borders {format %.1f $border}] {, }] um"

proc kdh_column {x borders} {
  set column 0
  foreach border $borders {
    if {$x < $border} {
      return $column
    }
    incr column
  }
  return $column
}

# The band between the macro rows
set row_top    0
set row_bottom 1e9
foreach box $macros {
  lassign $box x0 y0 x1 y1
  if {$y0 < 1.0} {
    set row_top [expr {max($row_top, $y1)}]
  }
  if {$y1 > [kdh_um [[$block getDieArea] yMax]] - 1.0} {
    set row_bottom [expr {min($row_bottom, $y0)}]
  }
}
set band_y [expr {($row_top + $row_bottom) / 2.0}]
puts [format "Clock tree: band from %.1f to %.1f um" $row_top $row_bottom]

# The nearest spot to a point, along x or y, that lies off the macros and
# their halo
proc kdh_spot {x y macros} {
  for {set step 0} {$step < 200} {incr step} {
    foreach {dx dy} [list 0 $step 0 -$step $step 0 -$step 0] {
      set trial_x [expr {$x + $dx}]
      set trial_y [expr {$y + $dy}]
      set free 1
      foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$trial_x > $x0 - 3 && $trial_x < $x1 + 3 && $trial_y > $y0 - 3 && $trial_y < $y1 + 3} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $trial_x $trial_y]
      }
    }
  }
  utl::error FLW 942 "No free spot near ($x, $y)."
}

proc kdh_place {inst x y macros} {
  lassign [kdh_spot $x $y $macros] x y
  $inst setLocation [kdh_dbu $x] [kdh_dbu $y]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Sinks of the core clock
# ------------------------------------------------------------------------------

# The kp_ data gate's copies stay leaves, as clock_gates.tcl made them, and
# count as ungated sinks here. Every other gate is taken apart by column.
set clock_net [[$block findBTerm clk] getNet]
set leaf_gates [lmap cell [get_cells u_emit.u_data_gate.u_icg*] {get_full_name $cell}]

proc kdh_sink_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [kdh_um $x] [kdh_um $y]]
}

set gates {}
set free_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $leaf_gates} {
    lappend gates $inst
  } else {
    lappend free_sinks $iterm
  }
}
puts "Clock tree: [llength $gates] clock gates, [llength $free_sinks] ungated sinks"

# ------------------------------------------------------------------------------
# Gates by column
# ------------------------------------------------------------------------------

# A gate gets a copy in each column where it clocks at least 16 registers,
# placed at that column's root. Fewer registers join the copy of the
# nearest column that has one.
set copy_least  16
set gate_master ICGx2_ASAP7_75t_R
set heads {}
set copies 0
foreach gate $gates {
  set name   [$gate getName]
  set output [[$gate findITerm GCLK] getNet]
  set by_column {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [kdh_sink_xy $iterm] x y
      dict lappend by_column [kdh_column $x $borders] $iterm
    }
  }
  if {[dict size $by_column] == 0} {
    utl::error FLW 943 "Clock gate $name drives no sink."
  }
  set kept {}
  dict for {column sinks} $by_column {
    if {[llength $sinks] >= $copy_least} {
      lappend kept $column
    }
  }
  if {[llength $kept] == 0} {
    set kept [lindex [lsort -integer -decreasing -stride 2 -index 1 \
                [concat {*}[lmap {column sinks} $by_column {list $column [llength $sinks]}]]] 0]
    set kept [list $kept]
  }
  set groups {}
  dict for {column sinks} $by_column {
    set nearest [lindex $kept 0]
    foreach other $kept {
      if {abs($other - $column) < abs($nearest - $column)} {
        set nearest $other
      }
    }
    dict lappend groups $nearest {*}$sinks
  }

  # The column with most registers keeps the gate itself. Each gate drives
  # the root buffer of its tree alone, which an ICGx2 does within the slew
  # aim.
  $gate swapMaster [kdh_master $gate_master]
  set order [lsort -integer -decreasing -stride 2 -index 1 \
               [concat {*}[lmap {column sinks} $groups {list $column [llength $sinks]}]]]
  set first 1
  foreach {column count} $order {
    if {$first} {
      set cell $gate
      set net  $output
      set first 0
    } else {
      set cell [odb::dbInst_create $block [kdh_master $gate_master] "${name}_column$column"]
      set net  [odb::dbNet_create $block "[$output getName]_column$column"]
      foreach pin {CLK ENA SE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$cell findITerm GCLK] connect $net
      foreach iterm [dict get $groups $column] {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    dict lappend heads $column [list $cell $net]
  }
}
puts "Clock tree: $copies gate copies"

# Every new net is named apart from its driver, since sign-off's timing did
# not annotate the extracted wires of a net that shares its instance's name.
#
# Ungated registers of a column hang on a buffer at its root, and the leaf
# copies of the kp_ data gate on another, since their registers lie one gate
# further down. Each SRAM clock pin gets a buffer of its own, so that its
# padding can clock it ahead of the registers behind its inputs.
set free_master [kdh_master BUFx12f_ASAP7_75t_L]
set free_by_column {}
foreach iterm $free_sinks {
  lassign [kdh_sink_xy $iterm] x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[$inst getName] in $leaf_gates} {
    set kind port
  } else {
    set kind free
  }
  dict lappend free_by_column [list [kdh_column $x $borders] $kind] $iterm
}
set sram_index 0
dict for {key sinks} $free_by_column {
  lassign $key column kind
  if {$kind eq "sram"} {
    foreach iterm $sinks {
      set cell [odb::dbInst_create $block $free_master "clock_sram_$sram_index"]
      set net  [odb::dbNet_create $block "clock_sram_${sram_index}_out"]
      [$cell findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      dict lappend heads $column [list $cell $net]
      incr sram_index
    }
    continue
  }
  set cell [odb::dbInst_create $block $free_master "clock_${kind}_$column"]
  set net  [odb::dbNet_create $block "clock_${kind}_${column}_out"]
  [$cell findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  dict lappend heads $column [list $cell $net]
}

# ------------------------------------------------------------------------------
# Column roots
# ------------------------------------------------------------------------------

# Each root stands in the band at the mean x of its column's registers.
set tap_master [kdh_master BUFx24_ASAP7_75t_L]
set taps {}
for {set column 0} {$column < $columns} {incr column} {
  if {![dict exists $heads $column]} {
    utl::error FLW 944 "Column $column has no clock sink."
  }
  set sum 0.0
  set count 0
  foreach head [dict get $heads $column] {
    foreach iterm [[lindex $head 1] getITerms] {
      if {[$iterm isInputSignal]} {
        set sum [expr {$sum + [lindex [kdh_sink_xy $iterm] 0]}]
        incr count
      }
    }
  }
  set x [expr {$sum / $count}]
  set tap [odb::dbInst_create $block $tap_master "clock_root_$column"]
  set net [odb::dbNet_create $block "clock_root_${column}_out"]
  [$tap findITerm Y] connect $net
  kdh_place $tap $x $band_y $macros
  foreach head [dict get $heads $column] {
    set cell [lindex $head 0]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$cell findITerm $input]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    kdh_place $cell $x $band_y $macros
  }
  lappend taps $tap
  puts [format "Clock tree: root %d at x %.1f um, %d registers, %d branches" $column $x $count \
    [llength [dict get $heads $column]]]
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The pin sits on the south edge. A buffer beside it drives the way up to
# the band, where a buffer halfway between the outer pair buffers feeds one
# buffer for each pair of slices and one for the east part, which drive the
# column roots. Wires longer than the repeater step get repeaters at even
# spacing.
set trunk_step   130.0
set trunk_master BUFx24_ASAP7_75t_L
set trunk_cells  {}
set trunk_nets   {}

proc kdh_trunk_buffer {name master x y macros} {
  set cell [odb::dbInst_create [ord::get_db_block] [kdh_master $master] $name]
  set net  [odb::dbNet_create [ord::get_db_block] ${name}_out]
  [$cell findITerm Y] connect $net
  kdh_place $cell $x $y $macros
  return [list $cell $net]
}

# Repeaters from a driver's net towards a point, vertical leg first; returns
# the net that reaches the point and the cells and nets made
proc kdh_trunk_wire {name net from to step master macros} {
  lassign $from x0 y0
  lassign $to x1 y1
  set vertical   [expr {abs($y1 - $y0)}]
  set horizontal [expr {abs($x1 - $x0)}]
  set length     [expr {$vertical + $horizontal}]
  set segments   [expr {max(1, int(ceil($length / $step)))}]
  set cells {}
  set nets  {}
  for {set index 1} {$index < $segments} {incr index} {
    set way [expr {$length * $index / $segments}]
    if {$way <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $way : -$way)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($way - $vertical)}]
      set y $y1
    }
    lassign [kdh_trunk_buffer ${name}_$index $master $x $y $macros] cell next
    [$cell findITerm A] connect $net
    lappend cells $cell
    lappend nets $next
    set net $next
  }
  return [list $net $cells $nets]
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x   [kdh_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set groups  [list [list 0 1] [list 2 3] [list 4]]
set group_x {}
foreach group $groups {
  set xs [lmap column $group {lindex [kdh_xy [lindex $taps $column]] 0}]
  lappend group_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}
set centre_x [expr {([lindex $group_x 0] + [lindex $group_x end]) / 2.0}]

lassign [kdh_trunk_buffer clock_trunk_pin $trunk_master $pin_x 1.0 $macros] pin_cell pin_net
lassign [kdh_trunk_buffer clock_trunk_centre $trunk_master $centre_x $band_y $macros] centre_cell centre_net
lappend trunk_cells $pin_cell $centre_cell
lappend trunk_nets $pin_net $centre_net
lassign [kdh_trunk_wire clock_trunk_rise $pin_net [kdh_xy $pin_cell] [kdh_xy $centre_cell] \
           $trunk_step $trunk_master $macros] net cells nets
[$centre_cell findITerm A] connect $net
lappend trunk_cells {*}$cells
lappend trunk_nets {*}$nets

foreach group $groups x $group_x index {0 1 2} {
  lassign [kdh_trunk_buffer clock_trunk_$index $trunk_master $x $band_y $macros] cell group_net
  lassign [kdh_trunk_wire clock_trunk_${index}_way $centre_net [kdh_xy $centre_cell] [kdh_xy $cell] \
             $trunk_step $trunk_master $macros] net cells nets
  [$cell findITerm A] connect $net
  lappend trunk_cells $cell {*}$cells
  lappend trunk_nets $group_net {*}$nets
  foreach column $group {
    set tap [lindex $taps $column]
    lassign [kdh_trunk_wire clock_root_${column}_way $group_net [kdh_xy $cell] [kdh_xy $tap] \
               $trunk_step $trunk_master $macros] net cells nets
    [$tap findITerm A] connect $net
    lappend trunk_cells {*}$cells
    lappend trunk_nets {*}$nets
  }
}

# Only the pin buffer stays on the port's net
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
[$pin_cell findITerm A] connect $clock_net
lappend trunk_nets $clock_net
foreach tap $taps {
  lappend trunk_nets [[$tap findITerm Y] getNet]
  lappend trunk_cells $tap
}
puts "Clock tree: trunk of [llength $trunk_cells] cells"

# The trunk runs on the upper layers, where a wire has the least resistance
# for its length.
set_net_routing -layers M5-M7 [get_nets [lmap net $trunk_nets {$net getName}]]

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The column roots are padded at their inputs to the latest root's output
# arrival, so that padding below them covers only the trees of the branches.
set roots [kdh_root_branches]
set root_steps [kdh_pad_steps [kdh_input_pin [lindex $roots 0 0]] [lindex $roots 0 1] $pad_masters]
kdh_balance $roots [kdh_targets $roots] $root_steps 1.0
detailed_placement
estimate_parasitics -placement
foreach root [kdh_root_branches] {
  lassign $root cell pins
  puts [format "Clock tree: %s at %.1f ps SS, %.1f ps FF" [$cell getName] \
    [kdh_mean_arrival $pins arrival_max_rise] [kdh_mean_arrival $pins arrival_min_rise]]
}
foreach root [kdh_root_branches] {
  lappend trunk_cells {*}[lindex $root 4]
}

# ------------------------------------------------------------------------------
# Trees below the roots
# ------------------------------------------------------------------------------

# The builder makes one tree on each branch's output, and the lite_clk tree.
# It balances each tree alone.
set head_nets {}
dict for {column list} $heads {
  foreach head $list {
    lappend head_nets [[lindex $head 1] getName]
  }
}
lappend head_nets [[[$block findBTerm lite_clk] getNet] getName]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $head_nets -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_L {*}$::env(KDH_TREE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Every branch is padded at its input to the latest branch's mean arrival,
# at SS and FF together, in two rounds against the same targets. The first
# pads four fifths of what each branch needs, since a padding cell far from
# the probe's place adds more wire, and the second pads what is left.
set branches [kdh_branches $branch_offsets]
set targets  [kdh_targets $branches]
puts [format "Clock tree: latest branch mean %.1f ps at SS and %.1f ps at FF before padding" {*}$targets]
set natural {}
foreach branch $branches {
  lassign $branch cell pins
  dict set natural [$cell getName] [list [kdh_mean_arrival $pins arrival_max_rise] [kdh_mean_arrival $pins arrival_min_rise]]
}
set steps [kdh_pad_steps [kdh_input_pin [lindex $branches 0 0]] [lindex $branches 0 1] $pad_masters]
dict for {master step} $steps {
  puts [format "Clock tree: padding cell %-20s %.1f ps at SS, %.1f ps at FF" $master {*}$step]
}
set padded 0
foreach share {0.8 1.0} {
  incr padded [lindex [kdh_balance [kdh_branches $branch_offsets] $targets $steps $share] 0]
  detailed_placement
  estimate_parasitics -placement
}
puts "Clock tree: $padded padding cells"
set branches [kdh_branches $branch_offsets]
foreach cell $trunk_cells {
  $cell setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts [format "Clock tree: branch means from %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" {*}[kdh_spread $branches]]

set table [open $::env(REPORTS_DIR)/clock_branches.tsv w]
puts $table [join {branch column registers input_ss input_ff mean_ss mean_ff max_ss max_ff offset natural_ss natural_ff} \t]
foreach branch $branches {
  lassign $branch cell pins offset column
  set input [kdh_input_pin $cell]
  set late  [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  set early [lmap pin $pins {get_property [get_pins $pin] arrival_min_rise}]
  puts $table [join [list [$cell getName] $column [llength $pins] \
    [format %.1f [get_property $input arrival_max_rise]] [format %.1f [get_property $input arrival_min_rise]] \
    [format %.1f [kdh_mean_arrival $pins arrival_max_rise]] [format %.1f [kdh_mean_arrival $pins arrival_min_rise]] \
    [format %.1f [tcl::mathfunc::max {*}$late]] [format %.1f [tcl::mathfunc::max {*}$early]] [lindex $offset 0] \
    {*}[lmap value [dict get $natural [$cell getName]] {format %.1f $value}]] \t]
}
close $table
foreach cell $trunk_cells {
  set output [get_pins [$cell getName]/Y]
  puts [format "Clock tree: %-22s output at %.1f ps SS, %.1f ps FF" [$cell getName] \
    [get_property $output arrival_max_rise] [get_property $output arrival_min_rise]]
}
