# ==============================================================================
# via_resistance.tcl    Via resistance for the extraction of routed wires
# ==============================================================================

# The technology LEF gives the cuts no resistance, so the flow's extraction
# left vias out, while the platform's estimates (setRC.tcl) and sign-off's
# extraction count them. Sign-off then read the lite_clk tree 4.7 ps later
# against the core tree at SS than the flow did (run 009). The cuts take
# the platform's values, in ohms a cut.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
