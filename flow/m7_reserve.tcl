# ==============================================================================
# m7_reserve.tcl    Reserved M7 tracks and global-route capacity
# ==============================================================================

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Blockages on the reserved tracks
# ------------------------------------------------------------------------------

# The SoC owns every third M7 track over the block: x = 0.016 + 0.064 i um
# from the die's west edge, for i a multiple of 3. Each gets a blockage as
# wide as a 32 nm wire on it, so the router keeps M7 spacing from it too.
set block       [ord::get_db_block]
set m7          [[ord::get_db_tech] findLayer M7]
set die         [$block getDieArea]
set dbu         [$block getDefUnits]

set track_first [expr {round(0.016 * $dbu)}]
set track_step  [expr {round(0.192 * $dbu)}]
set half_width  [expr {round(0.016 * $dbu)}]

set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    incr reserved
  }
}

if {$reserved == 0} {
  for {set x [expr {[$die xMin] + $track_first}]} {$x < [$die xMax]} {incr x $track_step} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
}
puts "M7 reserved tracks: $reserved"

# ------------------------------------------------------------------------------
# Global-route capacity
# ------------------------------------------------------------------------------

# The global router does not count the blockages above, so M7 gets its own
# adjustment: two thirds of the tracks, derated by the 0.25 of the other
# layers, leave 0.50 of its capacity.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.25
set_global_routing_layer_adjustment M7 0.50
