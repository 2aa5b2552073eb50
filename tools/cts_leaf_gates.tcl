# ==============================================================================
# cts_leaf_gates.tcl    Copies of the kp_tready gate as tree leaves
# ==============================================================================

# Each copy drives one group of sinks, as a leaf buffer would, so the
# builder puts no tree below it.
set leaf_gates [get_cells u_emit.u_data_gate.u_icg*]
set_cts_config -leaf_gates $leaf_gates
puts "Tree builder: [llength $leaf_gates] clock gates taken as leaves"
