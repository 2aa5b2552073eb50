# ==============================================================================
# synth.tcl    Synthesis of kdh at the slow corner
# ==============================================================================
#
# Run as: gatesyn tools/synth.tcl NETLIST SDC REPORT_DIR SOURCES...

lassign $argv netlist sdc report_dir
set sources [lrange $argv 3 end]
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT is read first, so flip-flops and clock buffers come from it.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}

# Macros last, since the first library sets the time unit
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and scan flops go in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count 4

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the sign-off RTL
# check and the equivalence check can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top kdh {*}$sources
link_design

# Clock gates stay as instantiated, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The reset synchronizers' scan bypass stays as instantiated.
set_dont_touch [get_cells -hierarchical *u_bypass*]

# The SDC sources the sign-off helper for its port budgets.
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Synthesis and reports
# ------------------------------------------------------------------------------

synthesize
report_results > $report_dir/synth_results.rpt
report_design_area > $report_dir/synth_area.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
report_results
report_design_area

write_netlist $netlist
