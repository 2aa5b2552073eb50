# ==============================================================================
# eco_patch.tcl    Rounding logic copied into the routed database
# ==============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

set db      [ord::get_db]
set reports $::env(ECO_REPORTS)
file mkdir $reports

proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "ECO: no instance $name in the database."
  }
  return $inst
}

# Nets whose pins change lose their wires before the write, so that the
# router takes them up again.
set ::eco_touched {}
proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_most_common {values} {
  set counts {}
  foreach value $values {
    dict incr counts $value
  }
  set best {}
  set most 0
  dict for {value count} $counts {
    if {$count > $most} {
      set best $value
      set most $count
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------------------

set file [open $::env(ECO_START_CELLS) w]
foreach inst [$eco_block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    puts $file [$inst getName]
  }
}
close $file

# ------------------------------------------------------------------------------
# Plan of the lane logic
# ------------------------------------------------------------------------------

set plan [open $::env(ECO_PLAN)]
set lines [split [string trim [read $plan]] \n]
close $plan

# ------------------------------------------------------------------------------
# Lane requantizers
# ------------------------------------------------------------------------------

# Each lane's rq_shifted registers give the leaf clock, the scan_en net and
# the spot near which the lane's new cells go.
set lane_clock    {}
set lane_enable   {}
set lane_centre   {}
foreach line $lines {
  if {[lindex $line 0] ne "lane"} {
    continue
  }
  lassign $line - lane slice index
  set prefix "u_lanes.g_slice\\\[$slice\\\].g_lane\\\[$index\\\].u_lane.rq_shifted"
  set clocks  {}
  set enables {}
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  for {set bit 0} {$bit < 31} {incr bit} {
    set inst [$eco_block findInst "$prefix\\\[$bit\\\]\$_DFF_P_"]
    if {$inst eq "NULL"} {
      continue
    }
    lappend clocks  [[$inst findITerm CLK] getNet]
    lappend enables [[$inst findITerm SE] getNet]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 952 "ECO: lane $lane has no rq_shifted register."
  }
  dict set lane_clock  $lane [eco_most_common $clocks]
  dict set lane_enable $lane [eco_most_common $enables]
  dict set lane_centre $lane [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

# The registers take the scan twin that the flow swaps in for their
# synthesized flop, the lane's rq_shifted leaf and its scan_en net. The
# scan_en nets are held, so the hold is lifted for the connection only.
set new_registers {}
foreach line $lines {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line - lane name master
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    utl::error FLW 953 "ECO: $name is a $master, which has no scan twin."
  }
  set register [odb::dbInst_create $eco_block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] [eco_name $name]]
  [$register findITerm CLK] connect [dict get $lane_clock $lane]
  eco_touch [dict get $lane_clock $lane]
  set enable [dict get $lane_enable $lane]
  eco_touch $enable
  $enable setDoNotTouch 0
  [$register findITerm SE] connect $enable
  $enable setDoNotTouch 1
  lassign [dict get $lane_centre $lane] x y
  $register setLocation $x $y
  $register setPlacementStatus PLACED
  dict set new_registers $name $lane
}
puts "ECO: [dict size $new_registers] registers added"

# ------------------------------------------------------------------------------
# Taps on start registers
# ------------------------------------------------------------------------------

# A lane reads a start register where the start already drives its value
# hardest: at the register or behind a buffer, or a pair of inverters, of
# the start. Hold buffers are passed over, since they add delay on purpose.
proc eco_drive {inst} {
  if {[regexp {x(\d+)} [[$inst getMaster] getName] -> drive]} {
    return $drive
  }
  return 1
}

proc eco_tap {register pin} {
  set inst [eco_find_inst $register]
  set frontier [list [list [[$inst findITerm $pin] getNet] 0 $inst]]
  set best NULL
  set best_drive -1
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry net parity driver
      if {$parity == 0 && [eco_drive $driver] > $best_drive} {
        set best $net
        set best_drive [eco_drive $driver]
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set name [$load getName]
        if {![$iterm isInputSignal] || [info exists ::eco_added($name)] || [regexp {^hold} $name]} {
          continue
        }
        set master [[$load getMaster] getName]
        if {[regexp {^BUF} $master]} {
          lappend next [list [[$load findITerm Y] getNet] $parity $load]
        } elseif {[regexp {^INV} $master]} {
          lappend next [list [[$load findITerm Y] getNet] [expr {1 - $parity}] $load]
        }
      }
    }
    set frontier $next
  }
  return $best
}

# A register output that more than one lane reads, a slice's pass-type
# flag, gets a small tree of new buffers: one beside the register, so that
# the start net keeps its length and its loads, and one at the centre of
# each group of four lanes, taken in order of height.
set lanes_of {}
foreach line $lines {
  if {[lindex $line 0] eq "cut"} {
    regexp {^eco_l(\d+)_} [lindex $line 1] -> lane
    dict lappend lanes_of [lrange $line 2 3] $lane
  }
}
set shared {}
dict for {key lanes} $lanes_of {
  if {[llength [lsort -unique $lanes]] > 1} {
    dict set shared $key [lsort -unique -integer $lanes]
  }
}
puts "ECO: [dict size $shared] register outputs read by more than one lane"

proc eco_buffer {master name input x y} {
  global eco_block db
  set cell [odb::dbInst_create $eco_block [$db findMaster $master] $name]
  set ::eco_added($name) 1
  set net [odb::dbNet_create $eco_block ${name}_out]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $net
  eco_touch $input
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $net
}

set taps 0
set tap_net {}
dict for {key lanes} $shared {
  lassign $key register pin
  set root [eco_buffer BUFx4_ASAP7_75t_R split_eco_[incr taps] [eco_tap $register $pin] \
              {*}[[eco_find_inst $register] getLocation]]
  set by_height {}
  foreach lane $lanes {
    lappend by_height [list $lane [lindex [dict get $lane_centre $lane] 1]]
  }
  set groups {}
  set position 0
  foreach entry [lsort -integer -index 1 $by_height] {
    dict lappend groups [expr {$position / 4}] [lindex $entry 0]
    incr position
  }
  dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    foreach lane $members {
      lassign [dict get $lane_centre $lane] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set net [eco_buffer BUFx4_ASAP7_75t_R split_eco_[incr taps] $root \
               [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach lane $members {
      dict set tap_net [list $register $pin $lane] $net
    }
  }
}
puts "ECO: $taps buffers for register outputs read by more than one lane"

# ------------------------------------------------------------------------------
# Cells and nets of the lane logic
# ------------------------------------------------------------------------------

set nets    {}
set cells   0
foreach line $lines {
  switch -- [lindex $line 0] {
    cut {
      lassign $line - local register pin
      regexp {^eco_l(\d+)_} $local -> lane
      set iterm [[eco_find_inst $register] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $eco_block "${local}_tap"]
        $iterm connect $net
      } elseif {[dict exists $tap_net [list $register $pin $lane]]} {
        set net [dict get $tap_net [list $register $pin $lane]]
      } else {
        set net [eco_tap $register $pin]
      }
      eco_touch $net
      dict set nets $local $net
    }
    kept {
      lassign $line - local register
      set net [[[eco_find_inst $register] findITerm D] getNet]
      eco_touch $net
      dict set nets $local $net
    }
    cell {
      lassign $line - lane name master kind
      set cell [odb::dbInst_create $eco_block [$db findMaster $master] $name]
      set ::eco_added($name) 1
      if {$cell eq "NULL"} {
        utl::error FLW 954 "ECO: cannot create $name ($master)."
      }
      lassign [dict get $lane_centre $lane] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr cells
    }
    connect {
      lassign $line - name pin local
      if {[dict exists $new_registers $name]} {
        set inst [eco_find_inst $name]
      } else {
        set inst [$eco_block findInst $name]
      }
      if {![dict exists $nets $local]} {
        dict set nets $local [odb::dbNet_create $eco_block $local]
      }
      [$inst findITerm $pin] connect [dict get $nets $local]
    }
  }
}
puts "ECO: $cells cells added"

# ------------------------------------------------------------------------------
# Data inputs
# ------------------------------------------------------------------------------

set old_nets {}
foreach line $lines {
  if {[lindex $line 0] ne "data"} {
    continue
  }
  lassign $line - name local
  set data [[eco_find_inst $name] findITerm D]
  set old [$data getNet]
  if {$old ne "NULL"} {
    $data disconnect
    lappend old_nets $old
    eco_touch $old
  }
  $data connect [dict get $nets $local]
}

# ------------------------------------------------------------------------------
# Sweep of logic left without loads
# ------------------------------------------------------------------------------

# A cell goes only when none of its outputs has a load left. Registers,
# clock gates, held cells and macros stay whatever they drive. The
# saturation cells stay, since the new logic reads their output.
set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending] > 0} {
  set net [$eco_block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] > 0 || [$net isSpecial]} {
    continue
  }
  set driver NULL
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver isDoNotTouch] ||
        [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TAP)} [$master getName]]} {
      continue
    }
    set busy 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal] && $other ne $net} {
        foreach load [$other getITerms] {
          if {[$load isInputSignal]} {
            set busy 1
          }
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$other getName]
      }
    }
    if {$busy} {
      continue
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    lappend pending {*}$inputs
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed] cells without loads removed"

set file [open $reports/eco_removed.txt w]
foreach entry $removed {
  puts $file [join $entry " "]
}
close $file

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source [file join $eco_flow_dir eco_scan.tcl]

set unwired 0
foreach name [dict keys $::eco_touched] {
  set net [$eco_block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO: $unwired routed nets lost their wires"

write_db $::env(ECO_OUTPUT)
