# ==============================================================================
# cts_prepare.tcl    Clock wire model before the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7, and M5 is the layer it mostly takes.
set_wire_rc -clock -layer M5
