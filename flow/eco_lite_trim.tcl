# ==============================================================================
# eco_lite_trim.tcl    lite_clk padding flavours against sign-off's extraction
# ==============================================================================

# The frozen chain is trimmed against sign-off's extraction of the routed
# wires (lite_trim.tcl, kdh_extraction_offsets). The ECO's new registers load
# the core tree, so the ECO database trims the padding again the same way,
# each buffer keeping its size. The ECO adds no crossing register and no wire
# to either tree's trunk, so the extraction offsets carry over.
source [file join $eco_flow_dir crossing_pins.tcl]

set project [file normalize [file join $eco_flow_dir ..]]
set ::env(KDH_SDC) [file join $project constraints kdh_func.sdc]

set lite_work [file join $reports lite_trim]
file mkdir $lite_work
set lite_spef [file join $lite_work lite_trim.spef]
set lite_database [file join $lite_work lite_trim.odb]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $lite_spef
read_spef -corner slow $lite_spef
read_spef -corner fast $lite_spef

lassign [kdh_crossing_pins] lite_pins core_pins
set padding {}
foreach inst [$eco_block getInsts] {
  if {[string match lite_clk_delay* [$inst getName]]} {
    lappend padding $inst
  }
}
if {[llength $padding] == 0} {
  utl::error FLW 918 "No lite_clk padding buffer in the ECO database."
}

write_db $lite_database
set offsets {}
foreach checked [kdh_checked_gaps $project $lite_database $lite_spef] view [kdh_view_gaps $core_pins $lite_pins] \
        extraction [kdh_extraction_offsets] {
  lappend offsets [expr {$checked - $view + $extraction}]
}
set worst [kdh_worst_gap $core_pins $lite_pins $offsets]
puts [format "lite_clk trim: %d buffers, offsets %.1f and %.1f ps, worse corner %.1f ps apart before" \
  [llength $padding] {*}$offsets $worst]

# A flavour that costs setup or hold below the repaired layout's, or below
# zero, is not taken.
set setup_floor [expr {min(0.0, [worst_slack -max])}]
set hold_floor  [expr {min(0.0, [worst_slack -min])}]
set swapped {}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $padding {
    regexp {^(.*_ASAP7_75t_)[A-Z]+$} [[$inst getMaster] getName] -> stem
    set best [$inst getMaster]
    $inst setDoNotTouch 0
    foreach flavour {R L SL} {
      $inst swapMaster [[ord::get_db] findMaster ${stem}$flavour]
      set trial [kdh_worst_gap $core_pins $lite_pins $offsets]
      if {$trial < $worst - 0.05 && [worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor} {
        set best  [$inst getMaster]
        set worst $trial
      }
    }
    $inst swapMaster $best
    $inst setDoNotTouch 1
  }
}
foreach inst $padding {
  puts "lite_clk trim: [$inst getName] [[$inst getMaster] getName]"
}
write_db $lite_database
lassign [kdh_checked_gaps $project $lite_database $lite_spef] slow fast
puts [format "lite_clk trim: worse corner %.1f ps apart expected on sign-off's extraction, flow's check %.1f ps SS and %.1f ps FF" \
  $worst $slow $fast]
file delete $lite_database
