# ==============================================================================
# picture.tcl    Layout picture from a DEF
# ==============================================================================

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $env(KDH_DEF)

# Placement view: cells, macros and pins, without the nets and the grid,
# which would hide them. The routed view shows the signal wires as well.
set resolution [expr {[info exists env(KDH_RESOLUTION)] ? $env(KDH_RESOLUTION) : 0.25}]
if {[info exists env(KDH_ROUTES)] && $env(KDH_ROUTES)} {
  save_image -resolution $resolution \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $env(KDH_IMAGE)
} else {
  save_image -resolution $resolution \
    -display_option {{Nets/*} false} \
    -display_option {{Shape Types/Routing/*} false} \
    $env(KDH_IMAGE)
}
