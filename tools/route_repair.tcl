# ==============================================================================
# route_repair.tcl    Timing repair on the routed wires
# ==============================================================================

# Sourced by the flow after detailed routing. laypnr extracts the routed
# wires, repairs setup and hold on them, routes the changes and extracts
# again, and takes back a round that does not gain. The designed clock tree
# first trims its branch padding on the same wires, and its hold repair
# keeps no margin.
set hold_margin 4
if {$::env(KDH_CLOCK_TREE) eq "designed"} {
  source [file join [file dirname [info script]] .. flow clock_trim.tcl]
  set hold_margin 0
}
repair_routed_timing -rounds 3 -setup_margin 2 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# The lite_clk padding then takes its threshold flavours on the same wires.
source [file join [file dirname [info script]] .. flow lite_trim.tcl]
