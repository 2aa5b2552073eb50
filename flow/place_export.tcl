# ==============================================================================
# place_export.tcl    Repair after legalization, reports and DEF
# ==============================================================================

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------------------
# Repair on the legal placement
# ------------------------------------------------------------------------------

# Legalization at 80 % density moves some cells by up to 20 um and has cost
# up to 100 ps on lane-to-reduction paths that met before it. A second repair
# on the legal placement, legalized again, takes that back.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

set cells   0
set slvt    0
set scan    0
set flops   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name]} {
    incr scan
  } elseif {[string match DFF* $name]} {
    incr flops
  }
}

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# Report groups by kind of path; they change no constraint.
set macros [get_cells -filter "ref_name =~ fakeram*"]
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name macro_reads -from $macros
group_path -name macro_writes -to $macros

report_checks -corner slow -path_delay max -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1 -format end -digits 1 > $reports/place_endpoints.rpt
set endpoints [open $reports/place_endpoints.rpt]
set failing [regexp -all {VIOLATED} [read $endpoints]]
close $endpoints

set summary [open $reports/place_summary.rpt w]
puts $summary [format "%-28s %10.1f" "Setup WNS, slow (ps)" [worst_slack -max -corner slow]]
puts $summary [format "%-28s %10.1f" "Setup TNS, slow (ps)" [total_negative_slack -max -corner slow]]
puts $summary [format "%-28s %10d" "Failing setup endpoints" $failing]
puts $summary [format "%-28s %10d" "Cells (no taps, no fill)" $cells]
puts $summary [format "%-28s %10d  (%.1f %%)" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-28s %10d" "Scan flip-flops" $scan]
puts $summary [format "%-28s %10d" "Other flip-flops" $flops]
close $summary

report_design_area >> $reports/place_summary.rpt
report_checks -corner slow -path_delay max -format slack_only >> $reports/place_summary.rpt
report_checks -corner slow -path_delay max -group_path_count 8 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/3_place.def
