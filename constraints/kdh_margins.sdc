# ==============================================================================
# kdh_margins.sdc    Layout targets on top of the functional constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Requantizer reserves
# ------------------------------------------------------------------------------

# The pointwise requantizer will round half to even after sign-off, as an ECO
# that adds logic to its last two stages. The layout keeps 100 ps of setup
# slack at the shift stage and 250 ps at the saturation stage for it, as
# targets of the repair steps only. Sign-off times these paths against the
# clock, with the functional constraints alone.
set shift_pins  [get_pins -of_objects [get_cells *u_lane.rq_shifted*] -filter "name == D"]
set result_pins [get_pins -of_objects [get_cells *u_lane.result*] -filter "name == D"]
# A maximum delay carries no clock uncertainty, so its 20 ps come off too.
set_max_delay [expr {680 - 20 - 100}] -to $shift_pins
set_max_delay [expr {680 - 20 - 250}] -to $result_pins
