# ==============================================================================
# final_export.tcl    Timing summary of the routed layout
# ==============================================================================

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

set cells 0
set slvt  0
set hold  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
}

# ------------------------------------------------------------------------------
# Timing on the extracted wires
# ------------------------------------------------------------------------------

# The flow has read its own extraction by now. Sign-off extracts again, so
# these figures only tell the layout run; the sign-off report has the last word.
set_propagated_clock [all_clocks]

set summary [open $reports/final_summary.rpt w]
puts $summary [format "%-32s %10.1f" "Setup WNS, slow (ps)" [worst_slack -max -corner slow]]
puts $summary [format "%-32s %10.1f" "Setup TNS, slow (ps)" [total_negative_slack -max -corner slow]]
puts $summary [format "%-32s %10.1f" "Setup WNS, fast (ps)" [worst_slack -max -corner fast]]
puts $summary [format "%-32s %10.1f" "Hold WNS, slow (ps)" [worst_slack -min -corner slow]]
puts $summary [format "%-32s %10.1f" "Hold WNS, fast (ps)" [worst_slack -min -corner fast]]
puts $summary [format "%-32s %10.1f" "Hold TNS, fast (ps)" [total_negative_slack -min -corner fast]]
puts $summary [format "%-32s %10d" "Cells (no taps, no fill)" $cells]
puts $summary [format "%-32s %10d  (%.1f %%)" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-32s %10d" "Hold buffers" $hold]
close $summary
report_design_area >> $reports/final_summary.rpt

report_checks -corner slow -path_delay max -group_path_count 8 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 8 -endpoint_path_count 1 \
  -digits 1 > $reports/final_hold_paths.rpt
report_checks -corner slow -path_delay max -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1 -format end -digits 1 > $reports/final_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
