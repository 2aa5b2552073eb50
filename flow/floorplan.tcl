# ==============================================================================
# floorplan.tcl    Macro placement by unit and lane slice
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros by unit
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDefUnits]

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Instances sort by the numbers in their names (slice before bank), so the
# generate indexes of the RTL give the order.
proc macro_key {name} {
  set key {}
  foreach number [regexp -all -inline {\d+} $name] {
    lappend key [format %06d $number]
  }
  return [join $key .]
}

proc find_macros {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [string match "${unit}*" $name]} {
      lappend found [list [macro_key $name] $name]
    }
  }
  set names {}
  foreach entry [lsort -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

set line_buffer  [find_macros u_linebuf fakeram_256x128]
set pointwise    [find_macros u_wbank   fakeram_256x128]
set weights      [find_macros u_wbank   fakeram7_64x256]
set descriptor   [find_macros u_comp    fakeram_256x128]
set score        [find_macros u_peak    fakeram_256x64]

foreach {group count} {line_buffer 20 pointwise 4 weights 2 descriptor 10 score 3} {
  if {[llength [set $group]] != $count} {
    utl::error FLW 901 "Floorplan expects $count $group macros, found [llength [set $group]]."
  }
}

# ------------------------------------------------------------------------------
# Grid and sizes
# ------------------------------------------------------------------------------

# Macro x origins sit on a 0.192 um grid, the period of the reserved M7
# tracks, so the M5 straps of every macro grid land between reserved tracks.
# y origins sit on the M4 track pitch, so the macro pins are on track.
set x_grid      0.192
set y_grid      0.048
set tall_width  16.72
set tall_height 84.0
set channel     16.0
set back_gap    2.0

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc put {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts [format "  %-7s %4s  x %8.3f  y %8.3f  %s" placed $orient $x $y $name]
}

set pair_offset [snap_up [expr {$tall_width + $channel}] $x_grid]
set pair_pitch  [snap_up [expr {$pair_offset + $tall_width + $back_gap}] $x_grid]

# ------------------------------------------------------------------------------
# Tall rows: line buffer and pointwise weights, west
# ------------------------------------------------------------------------------

# Six facing pairs a row. Slice s owns the three macros 3s to 3s+2 of both
# rows; its pointwise macro is the middle one of the north row, the nearest
# to its lanes, and its five line-buffer macros take the other places.
set west_x {}
for {set pair 0} {$pair < 6} {incr pair} {
  set x [expr {$core_x0 + $pair * $pair_pitch}]
  lappend west_x [list $x MY] [list [expr {$x + $pair_offset}] R0]
}
set south_y $core_y0
set north_y [snap_down [expr {$core_y1 - $tall_height}] $y_grid]

for {set slice 0} {$slice < 4} {incr slice} {
  set places {}
  foreach position [list [expr {3 * $slice}] [expr {3 * $slice + 2}]] {
    lappend places [concat [lindex $west_x $position] $north_y]
  }
  foreach position [list [expr {3 * $slice}] [expr {3 * $slice + 1}] [expr {3 * $slice + 2}]] {
    lappend places [concat [lindex $west_x $position] $south_y]
  }
  set banks [lrange $line_buffer [expr {5 * $slice}] [expr {5 * $slice + 4}]]
  foreach name $banks place $places {
    lassign $place x orient y
    put $name $x $y $orient
  }
  lassign [lindex $west_x [expr {3 * $slice + 1}]] x orient
  put [lindex $pointwise $slice] $x $north_y $orient
}
set west_end [expr {[lindex $west_x end 0] + $tall_width}]

# ------------------------------------------------------------------------------
# Tall rows: descriptor buffer, east
# ------------------------------------------------------------------------------

# Two facing pairs flush with the east edge, and one macro facing west into
# the wide channel that the lane outputs cross to reach the normalizer.
set east_r0   [snap_down [expr {$core_x1 - $tall_width}] $x_grid]
set east_pair [expr {$east_r0 - $pair_pitch - $pair_offset}]
set east_x [list \
  [list [expr {$east_pair - [snap_up [expr {$tall_width + $back_gap}] $x_grid]}] R0] \
  [list $east_pair MY] \
  [list [expr {$east_pair + $pair_offset}] R0] \
  [list [expr {$east_r0 - $pair_offset}] MY] \
  [list $east_r0 R0]]

set index 0
foreach y [list $north_y $south_y] {
  foreach place $east_x {
    lassign $place x orient
    put [lindex $descriptor $index] $x $y $orient
    incr index
  }
}

# ------------------------------------------------------------------------------
# Band: 64x256 weights at the slice 0|1 and 2|3 boundaries
# ------------------------------------------------------------------------------

# Each 64x256 macro serves two slices and stands in front of the pin channel
# between them (west macros 2|3 and 8|9). Both face the sequencer at the 1|2
# boundary.
set band_y0     [expr {$south_y + $tall_height}]
set band_y1     $north_y
set band_centre [expr {($band_y0 + $band_y1) / 2.0}]

set weight_master [[$block findInst [lindex $weights 0]] getMaster]
set weight_width  [expr {double([$weight_master getWidth]) / $dbu}]
set weight_height [expr {double([$weight_master getHeight]) / $dbu}]

foreach name $weights west {2 8} orient {MY R0} {
  set channel_west [expr {[lindex $west_x $west 0] + $tall_width}]
  set channel_east [lindex $west_x [expr {$west + 1}] 0]
  set x [snap_down [expr {($channel_west + $channel_east - $weight_width) / 2.0}] $x_grid]
  set y [snap_down [expr {$band_centre - $weight_height / 2.0}] $y_grid]
  put $name $x $y $orient
}

# ------------------------------------------------------------------------------
# Band: score buffer, east
# ------------------------------------------------------------------------------

# A facing pair and one macro facing east, where the emitter and the kp_
# pins are.
set score_master [[$block findInst [lindex $score 0]] getMaster]
set score_width  [expr {double([$score_master getWidth]) / $dbu}]
set score_height [expr {double([$score_master getHeight]) / $dbu}]
set score_pair   [snap_up [expr {$score_width + $channel}] $x_grid]
set score_step   [snap_up [expr {$score_width + $back_gap}] $x_grid]
set score_x      [snap_down [expr {$core_x1 - $channel - $score_width - $score_step - $score_pair}] $x_grid]
set score_y      [snap_down [expr {$band_centre - $score_height / 2.0}] $y_grid]

put [lindex $score 0] $score_x $score_y MY
put [lindex $score 1] [expr {$score_x + $score_pair}] $score_y R0
put [lindex $score 2] [expr {$score_x + $score_pair + $score_step}] $score_y MY

# ------------------------------------------------------------------------------
# Control regions
# ------------------------------------------------------------------------------

# Left alone, global placement pulls the feature-stream control towards the
# sequencer and both into the free room east of the lanes, 300 um from the
# feature pins. Their registers and clock gates are therefore held in small
# regions: the stream control by the west pins, the sequencer at the slice
# 1|2 boundary. The placer closes a region to all other cells, so the gates
# between the registers stand just outside it. The regions steer global
# placement only and are removed before repair.
proc hold_region {name patterns box} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $plain]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "  region  %-16s %6d registers and clock gates" $name $members]
}

set band_low  [expr {$band_y0 + 2.0}]
set band_high [expr {$band_y1 - 2.0}]
set slice_12  [expr {([lindex $west_x 5 0] + $tall_width + [lindex $west_x 6 0]) / 2.0}]

hold_region stream_control {{^u_linebuf\.(?!g_slice|g_slot|window)}} \
  [list $core_x0 $band_low [expr {$core_x0 + 24.0}] $band_high]
hold_region sequencer {{^u_seq\.}} \
  [list [expr {$slice_12 - 12.0}] $band_low [expr {$slice_12 + 12.0}] $band_high]

# ------------------------------------------------------------------------------
# Lock
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
puts [format "Macro rows: west group ends at %.3f um, band %.3f to %.3f um" \
  $west_end $band_y0 $band_y1]
