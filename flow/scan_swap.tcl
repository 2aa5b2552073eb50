# ==============================================================================
# scan_swap.tcl    Swap flip-flops for scan flip-flops
# ==============================================================================

# Each DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name, with SE on scan_en. The scan flops of the kit have only QN and
# store what a DFFHQN stores, so D, CLK and QN move over unchanged and every
# chain inverts once a stage. SI stays open until the chains are stitched
# after global placement. Flops with an asynchronous set or reset have no
# scan twin and stay as they are.
#
# Falling-edge flops (DFFLQN) stay out of the chains, since one inside a
# rising-edge chain copies its neighbour instead of shifting. The only ones
# are the second stages of the reset synchronizers.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H)QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "No scan twin for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

puts "Scan swap: $swapped flip-flops now scan flip-flops"
foreach master [lsort -unique $kept] {
  puts "Scan swap: kept [llength [lsearch -all $kept $master]] of $master (no scan twin)"
}

# The reset synchronizers' scan bypass keeps its cells, so that case analysis
# on scan_mode still cuts the reset ports from the reset logic.
foreach inst [$block getInsts] {
  if {[string match *u_bypass* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
