# ==============================================================================
# lite_trim.tcl    lite_clk padding flavours on the routed wires
# ==============================================================================

# The padding chain is planned on estimated wires, and once routed it moved
# by up to 12 ps against the core tree (run 012). The clock-balance check is
# therefore run on the routed wires, and its difference at each corner
# against this session's view is held as an offset, together with the
# difference between sign-off's extraction and the flow's
# (kdh_extraction_offsets): the chain aims at sign-off's reading, the one the
# limit is judged on. Each padding buffer then keeps its size and takes the
# threshold flavour that leaves the worse corner's difference smallest, one
# buffer at a time, as long as timing holds. A flavour shares its footprint
# and pins, so no wire moves.
source [file join [file dirname [info script]] crossing_pins.tcl]

set project [file normalize [file join [file dirname [info script]] ..]]

set block [ord::get_db_block]
set spef  [file join $::env(RESULTS_DIR) lite_trim.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

lassign [kdh_crossing_pins] lite_pins core_pins
set padding {}
foreach inst [$block getInsts] {
  if {[string match lite_clk_delay* [$inst getName]]} {
    lappend padding $inst
  }
}
if {[llength $padding] == 0} {
  utl::error FLW 914 "No lite_clk padding buffer in the routed design."
}

set database [file join $::env(RESULTS_DIR) lite_trim.odb]
write_db $database
set offsets {}
foreach checked [kdh_checked_gaps $project $database $spef] view [kdh_view_gaps $core_pins $lite_pins] \
        extraction [kdh_extraction_offsets] {
  lappend offsets [expr {$checked - $view + $extraction}]
}
set worst [kdh_worst_gap $core_pins $lite_pins $offsets]
puts [format "lite_clk trim: %d buffers, offsets %.1f and %.1f ps, worse corner %.1f ps apart before on sign-off's extraction" \
  [llength $padding] {*}$offsets $worst]

# A flavour that costs setup or hold below the repaired layout's, or below
# zero, is not taken.
set setup_floor [expr {min(0.0, [worst_slack -max])}]
set hold_floor  [expr {min(0.0, [worst_slack -min])}]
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
write_db $database
lassign [kdh_checked_gaps $project $database $spef] slow fast
puts [format "lite_clk trim: worse corner %.1f ps apart expected on sign-off's extraction, flow's check %.1f ps SS and %.1f ps FF after" \
  $worst $slow $fast]
file delete $database
