# ==============================================================================
# eco_route.tcl    Incremental routing, routed repair and fill
# ==============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

set reports $::env(ECO_REPORTS)
source [file join $eco_flow_dir m7_reserve.tcl]
global_connect

# ------------------------------------------------------------------------------
# Nets without wires
# ------------------------------------------------------------------------------

# Every net whose pins changed lost its wires in the step that changed it,
# so the nets to route are the signal nets with pins and no wire.
set open_nets {}
foreach net [$eco_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend open_nets $net
}
puts "ECO: [llength $open_nets] nets to route"

# ------------------------------------------------------------------------------
# Global routing of the open nets
# ------------------------------------------------------------------------------

# The edits were saved by earlier sessions, so the incremental router has
# not seen them. Each pin of an open net is taken off and put back, which
# marks the net for it. A held net or cell is freed for that moment.
global_route -start_incremental
foreach net $open_nets {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_held
  }
  $net setDoNotTouch $held
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set started [clock seconds]
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "ECO: detailed routing took [expr {[clock seconds] - $started}] s"

set unrouted 0
foreach net $open_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "ECO: $unrouted of the open nets still without wires"

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------

# Repair on the extracted wires, as the flow does after routing, inside the
# same fence as before: only the new logic and the nets that it drives may
# change, by sizing and threshold swaps, as on the placement. The margins
# are the flow's routed ones.
set fence [eco_fence_up [eco_new_cells]]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_report_endpoints "routed"
repair_routed_timing -rounds 3 -setup_margin 2 -hold_margin 4 \
  -repair_args [list -sequence "size,vt_swap"] -extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set endpoints [eco_report_endpoints "routed, repaired"]
eco_fence_down $fence

source [file join $eco_flow_dir eco_lite_trim.tcl]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

report_checks -corner slow -path_delay max -to $endpoints -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/routed_paths.rpt
report_checks -corner fast -path_delay min -to $endpoints -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/routed_hold_paths.rpt

# ------------------------------------------------------------------------------
# Fillers and supplies
# ------------------------------------------------------------------------------

set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_sdc $::env(ECO_SDC)
write_db $::env(ECO_OUTPUT)
