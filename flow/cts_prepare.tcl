# ==============================================================================
# cts_prepare.tcl    Clock wire model and SRAM clock lead before the tree
# ==============================================================================

source [file join [file dirname [info script]] clock_gates.tcl]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7, and M5 is the layer it mostly takes.
set_wire_rc -clock -layer M5

# Clock gates as leaves of the tree
source $::env(KDH_CTS_HOOK)

# The designed tree of plan section 5.4 is built here, and the builder's own
# call after this hook keeps it. The builder's tree takes the SRAM and quad
# sum latencies below as skew instead.
if {$::env(KDH_CLOCK_TREE) eq "designed"} {
  source [file join [file dirname [info script]] clock_tree.tcl]
  return
}

# Each macro input needs 58 ps of hold at FF against about 40 ps of
# clock-to-output, so the SRAM clock pins are asked to arrive 25 ps ahead of
# the registers. The tree builds this latency as skew and then drops it from
# the constraints.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && name == clk"]
if {[llength $sram_clocks] != 39} {
  utl::error FLW 916 "Found [llength $sram_clocks] SRAM clock pins, not 39."
}
set_clock_latency -25 $sram_clocks

# The quad sums of the head reduction take the lane accumulators at the end
# of a 4-input adder, and their gated branch came out about 50 ps ahead of
# the accumulator branches (run 013), while the slice sums behind them had
# about 27 ps to spare. Their clock is asked to arrive 12 ps later.
set quad_clocks [get_pins -of_objects [get_cells u_lanes.u_reduce.quad_sum*] -filter "name == CLK"]
if {[llength $quad_clocks] != 288} {
  utl::error FLW 917 "Found [llength $quad_clocks] quad sum clock pins, not 288."
}
set_clock_latency 12 $quad_clocks

