# ==============================================================================
# eco_place.tcl    New cells placed beside their lane requantizer
# ==============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

set reports $::env(ECO_REPORTS)

# ------------------------------------------------------------------------------
# Fillers out
# ------------------------------------------------------------------------------

set fillers 0
foreach inst [$eco_block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "ECO: $fillers fillers removed"

# ------------------------------------------------------------------------------
# Start positions
# ------------------------------------------------------------------------------

# Each new cell is pulled to the mean of the pins it connects to, new cells
# moving with each round, so that a cone lies between the registers that
# feed it and the one it drives. Clock, scan and wide nets pull nothing.
set new_cells [eco_new_cells]
foreach inst $new_cells {
  set is_new($inst) 1
}
puts "ECO: [llength $new_cells] new cells to place"

set fixed_points {}
set partners {}
foreach inst $new_cells {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" ||
        [[$iterm getMTerm] getName] in {SE SI CLK}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 24} {
      continue
    }
    foreach pin $pins {
      set other [$pin getInst]
      if {$other eq $inst} {
        continue
      }
      if {[info exists is_new($other)]} {
        lappend others $other
      } else {
        set box [$other getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  dict set fixed_points $inst [list $sum_x $sum_y $count]
  dict set partners $inst $others
}

for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    lassign [dict get $fixed_points $inst] sum_x sum_y count
    foreach other [dict get $partners $inst] {
      lassign [$other getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
}

# ------------------------------------------------------------------------------
# Legalization with the start cells locked
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$eco_block getInsts] {
  if {![info exists is_new($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] start cells locked"

set start_places {}
foreach inst $locked {
  dict set start_places $inst [$inst getLocation]
}

# The placer spreads the new cells into the free sites near their start
# positions, with every start cell locked, and the legalizer then has
# little left to move.
global_placement -incremental -density 0.85
detailed_placement

# The first buffer on a register output that several lanes read goes back
# beside its register, so that the start net stays as short as it was, and
# the new nets behind it take the length. Every other cell is held while
# it is placed.
set taps {}
foreach inst $new_cells {
  if {[regexp {^split_eco_} [$inst getName]]} {
    set driver NULL
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && ![info exists is_new($driver)]} {
      $inst setLocation {*}[$driver getLocation]
      lappend taps $inst
    }
  }
}
if {[llength $taps] > 0} {
  set held {}
  foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $taps $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [llength $taps] taps placed beside their registers"

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Moved start cells
# ------------------------------------------------------------------------------

set moved 0
set file [open $reports/eco_moved.txt w]
dict for {inst place} $start_places {
  if {[$inst getLocation] ne $place} {
    puts $file "[$inst getName] [[$inst getMaster] getName] from $place to [$inst getLocation]"
    incr moved
  }
}
close $file
puts "ECO: $moved start cells moved"

write_db $::env(ECO_OUTPUT)
