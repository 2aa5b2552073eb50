# ==============================================================================
# pins.tcl    Pin placement by edge, layer and bus bit
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Ports in bus order
# ------------------------------------------------------------------------------

# Ports matching the patterns, grouped by pattern, each bus in ascending bit
# order.
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend group [list [regsub {\[\d+\]$} $name {}] $bit $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $group]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

# ------------------------------------------------------------------------------
# Placement along an edge
# ------------------------------------------------------------------------------

# West and east pins alternate between M4 and M6, each layer at the given
# pitch, so that neighbours sit half a pitch apart; both layers run
# horizontally into the band. The span is centred on the middle of the band.
proc place_side {ports edge centre pitch} {
  set die   [[ord::get_db_block] getDieArea]
  set dbu   [[ord::get_db_block] getDefUnits]
  set count [llength $ports]
  set first [expr {$centre - ($count - 1) * $pitch / 4.0}]
  set index 0
  foreach port $ports {
    if {$index % 2 == 0} {
      lassign {M4 0.012 0.048 {0.240 0.024}} layer offset track size
    } else {
      lassign {M6 0.016 0.064 {0.240 0.032}} layer offset track size
    }
    set y [expr {$first + $index * $pitch / 2.0}]
    set y [expr {$offset + round(($y - $offset) / $track) * $track}]
    if {$edge eq "west"} {
      set x [expr {double([$die xMin]) / $dbu + 0.120}]
    } else {
      set x [expr {double([$die xMax]) / $dbu - 0.120}]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

# North and south pins are on M5, four tracks apart, on tracks at 0.012 mod
# 0.192 um. The M5 straps are centred at 0.108 mod 0.192, so every pin stays
# 36 nm clear of a strap.
proc place_end {ports edge centre} {
  set die   [[ord::get_db_block] getDieArea]
  set dbu   [[ord::get_db_block] getDefUnits]
  set pitch 0.192
  set count [llength $ports]
  set first [expr {round(($centre - ($count - 1) * $pitch / 2.0 - 0.012) / $pitch) * $pitch + 0.012}]
  set index 0
  foreach port $ports {
    set x [expr {$first + $index * $pitch}]
    if {$edge eq "south"} {
      set y [expr {double([$die yMin]) / $dbu + 0.120}]
    } else {
      set y [expr {double([$die yMax]) / $dbu - 0.120}]
    }
    place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size {0.024 0.240}
    incr index
  }
}

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

set band_centre [expr {$die_y1 / 2.0}]
set die_centre  [expr {$die_x1 / 2.0}]

place_side [ports_of {feat_tdata* feat_tvalid feat_tready feat_tlast feat_tuser*}] west $band_centre 0.384
place_side [ports_of {kp_tdata* kp_tvalid kp_tready kp_tlast kp_tuser*}] east $band_centre 0.384

# The clocks and resets sit in the middle of the register port.
place_end [ports_of {cfg_aw* cfg_w* cfg_b* clk rst_n lite_clk lite_rst_n cfg_ar* cfg_r* cfg_irq}] \
  south $die_centre
place_end [ports_of {scan_en scan_mode scan_in* scan_out*}] north $die_centre

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 902 "Pins left unplaced: [lrange $unplaced 0 9]"
}
