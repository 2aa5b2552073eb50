# ==============================================================================
# synth_delta.tcl    Synthesis of the ECO's new logic on its own
# ==============================================================================
#
# Run as: gatesyn tools/synth_delta.tcl NETLIST SDC REPORT_DIR TOP SOURCES...

lassign $argv netlist sdc report_dir top
set sources [lrange $argv 4 end]
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The same libraries and rules as the block's synthesis
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count 4

# ------------------------------------------------------------------------------
# Synthesis and reports
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$sources
link_design
read_sdc $sdc

synthesize
report_cell_usage -flat > $report_dir/delta_cells.rpt
report_checks -path_count 20 > $report_dir/delta_paths.rpt
report_design_area

write_netlist $netlist
