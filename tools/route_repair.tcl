# ==============================================================================
# route_repair.tcl    Timing repair on the routed wires
# ==============================================================================

# Sourced by the flow after detailed routing. laypnr extracts the routed
# wires, repairs setup and hold on them, routes the changes and extracts
# again, and takes back a round that does not gain.
repair_routed_timing -rounds 3 -setup_margin 2 -hold_margin 4 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# The lite_clk padding then takes its threshold flavours on the same wires.
source [file join [file dirname [info script]] .. flow lite_trim.tcl]
