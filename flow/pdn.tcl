# ==============================================================================
# pdn.tcl    Power grid: rails, M5 straps, M8/M9 mesh
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap positions
# ------------------------------------------------------------------------------

# The SoC reserves M7 tracks x = 0.016 + 0.192 k um. An M5 strap centred on
# x = 0.108 + 0.192 k has the free tracks 0.080 and 0.144 above it. The stack
# to M8 takes one column of cuts, snapped to the nearer M7 track (0.080), so
# its 32 nm M7 pad keeps exactly the M7 spacing from the reserved wire at
# 0.016. Offsets here are strap centres, and pitches are multiples of 0.192.
set m7_period        0.192
set m5_centre        0.108
set m5_width         0.120
# Static drop came to 3.11% a rail with straps every 28 periods and 1.6 um
# M8/M9 straps (run 004), against 3%. The straps stand closer and the mesh
# is wider to gain that back with margin.
set m5_pitch         [expr {20 * $m7_period}]
set m5_spacing       [expr {$m5_pitch / 2.0 - $m5_width}]

set m8_width         2.000
set m8_pitch         10.800
set m8_offset        2.000
set m9_width         2.000
set m9_pitch         10.800
set m9_offset        2.000

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing $m5_spacing -offset $m5_centre
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Six rows of cuts at most: a stack as tall as the 2.0 um M8 strap left M6
# pads over the 640 nm maximum width (M6.W.2, run 006).
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 6 -ongrid {M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The same M5 straps run over every macro and pick up its M4 supply pins.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {0.5 1.5 0.5 1.5} \
  -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing $m5_spacing -offset $m5_centre
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -max_columns 1 -max_rows 6 -ongrid {M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# Layer resistance for the drop analysis
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
