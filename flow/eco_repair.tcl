# ==============================================================================
# eco_repair.tcl    Setup and hold repair of the new logic, placed
# ==============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

set reports $::env(ECO_REPORTS)

# ------------------------------------------------------------------------------
# Timing on estimated wires
# ------------------------------------------------------------------------------

set fence [eco_fence_up [eco_new_cells]]

# Pins of the open nets, to find the nets that repair changes
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  return [lsort $pins]
}
set before {}
foreach net [lindex $fence 3] {
  dict set before [$net getName] [eco_net_pins $net]
}

estimate_parasitics -placement
set endpoints [eco_report_endpoints "placed"]
report_checks -corner slow -path_delay max -to $endpoints -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/placed_paths.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each setting comes from run 023 (trial G, the lane logic of this script's
# plan), whose placed database was routed and extracted with no repair.
#   slew and load margins: the flow's own (flow/config.mk)
#   setup margin 65 ps: the largest move of a new endpoint from estimated to
#     extracted wires in that run (median 13 ps)
#   upsizing alone, and only where a new end stands under the margin: in a
#     try of trial G with threshold swaps and downsizing allowed, repair
#     moved 2,067 new cells from LVT to RVT on their estimated slack, and
#     the routed new ends ended 58 ps worse than with no repair at all
#   ends within reach closed: some of the start's ends stand under the
#     margin on estimated wires (the worst at -57.1 ps, met once extracted)
#     and the fence holds them, so a repair that goes by the worst end
#     would stop there
#   buffers only for ends that sizing leaves under the margin; no logic
#     rebuilds, since no recorded path needs one
#   hold margin 5 ps: the flow's own
repair_design -slew_margin 20 -cap_margin 10
set_opt_config -close_reachable 1
if {[eco_setup_below 65] > 0} {
  repair_timing -setup -setup_margin 65 -sequence "size" -skip_size_down -skip_last_gasp
}
if {[eco_setup_below 65] > 0} {
  repair_timing -setup -setup_margin 65 -sequence "size,buffer" -skip_size_down -skip_last_gasp
}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
eco_report_endpoints "repaired"
report_checks -corner slow -path_delay max -to $endpoints -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/repaired_paths.rpt
report_checks -corner fast -path_delay min -to $endpoints -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $reports/repaired_hold_paths.rpt

eco_fence_down $fence

# ------------------------------------------------------------------------------
# Nets changed by repair
# ------------------------------------------------------------------------------

set unwired 0
dict for {name pins} $before {
  set net [$eco_block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && $pins ne [eco_net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO: $unwired routed nets changed by repair lost their wires"

write_db $::env(ECO_OUTPUT)
