# ==============================================================================
# floorplan_export.tcl    Floorplan checks and DEF
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# M7 shapes against the reserved tracks
# ------------------------------------------------------------------------------

# Every M7 shape of the grid must lie within [0.064, 0.160] um modulo the
# 0.192 um period of the reserved tracks, that is at least 32 nm (the M7
# minimum spacing) from a 32 nm wire on either reserved track.
set period   [expr {round(0.192 * $dbu)}]
set low      [expr {round(0.064 * $dbu)}]
set high     [expr {round(0.160 * $dbu)}]
set die_x0   [[$block getDieArea] xMin]

proc m7_boxes {sbox} {
  set boxes {}
  if {[$sbox isVia]} {
    lassign [$sbox getViaXY] via_x via_y
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      set via [$sbox getTechVia]
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M7"} {
        lappend boxes [list [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]]
      }
    }
  } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
    lappend boxes [list [$sbox xMin] [$sbox xMax]]
  }
  return $boxes
}

set checked 0
set offending {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach box [m7_boxes $sbox] {
        lassign $box x0 x1
        incr checked
        set phase [expr {($x0 - $die_x0) % $period}]
        if {$phase < $low || $phase + ($x1 - $x0) > $high} {
          lappend offending [format "%s x %.3f to %.3f" [$net getName] \
            [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
        }
      }
    }
  }
}
puts "M7 reservation: $checked grid shapes on M7, [llength $offending] on or beside a reserved track"
if {$checked == 0 || [llength $offending] > 0} {
  foreach line [lrange $offending 0 19] {
    puts "  $line"
  }
  utl::error FLW 904 "M7 shapes of the power grid break the track reservation."
}

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/2_floorplan.def
