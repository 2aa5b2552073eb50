# ==============================================================================
# handoff_lef.tcl    LEF abstract of the routed block
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set database $::env(HANDOFF_DB)
set lef      $::env(HANDOFF_LEF)

if {![file readable $database]} {
    puts "error: cannot read $database"
    exit 1
}

read_db $database

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

# The M7 blockages in the database keep the block's own router off the SoC's
# tracks. They are removed here, in memory only, and the abstract gets the
# reverse: M7 blocked everywhere except on those tracks.
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {$removed == 0} {
    puts "error: no reserved M7 tracks in $database"
    exit 1
}
puts "reserved M7 tracks $removed"

# ------------------------------------------------------------------------------
# Supply pins on M8 and M9
# ------------------------------------------------------------------------------

# The flow gives VDD and VSS only edge pins on M5. The SoC joins the block's
# mesh from above, so every M8 and M9 strap becomes a pin shape as well.
set straps 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
        puts "error: supply net [$net getName] has [llength $bterms] ports"
        exit 1
    }
    set bpin [odb::dbBPin_create [lindex $bterms 0]]
    $bpin setPlacementStatus FIRM
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[$box getWireShapeType] ne "STRIPE"} continue
            set layer [$box getTechLayer]
            if {[$layer getName] ni {M8 M9}} continue
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    puts "supply [$net getName] [llength [$bpin getBoxes]] straps"
}
if {$straps == 0} {
    puts "error: no M8 or M9 straps in $database"
    exit 1
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set whole $lef.whole
write_abstract_lef -bloat_occupied_layers $whole

# ------------------------------------------------------------------------------
# M7 obstruction
# ------------------------------------------------------------------------------

# Track centres stand at 0.016 + 0.192 k um from the west edge. Each stays
# open for the 32 nm wire and 32 nm of spacing on either side, so the
# obstruction is a row of 96 nm bars between them.
set centre_first [expr {round(0.016 * $dbu)}]
set centre_step  [expr {round(0.192 * $dbu)}]
set keep_out     [expr {round(0.048 * $dbu)}]
set bottom       [format %.3f [expr {double([$die yMin]) / $dbu}]]
set top          [format %.3f [expr {double([$die yMax]) / $dbu}]]

set bars {}
set left [$die xMin]
for {set centre [expr {[$die xMin] + $centre_first}]} {$centre < [$die xMax]} {incr centre $centre_step} {
    if {$centre - $keep_out > $left} {
        lappend bars [list $left [expr {$centre - $keep_out}]]
    }
    set left [expr {$centre + $keep_out}]
}
if {$left < [$die xMax]} {
    lappend bars [list $left [$die xMax]]
}

set input  [open $whole r]
set output [open $lef w]
set in_obstruction 0
set in_m7 0
set replaced 0
while {[gets $input line] >= 0} {
    set word ""
    regexp {^\s*(\S+)} $line -> word
    if {$word eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && $word eq "END"} {
        set in_obstruction 0
        set in_m7 0
    } elseif {$in_obstruction && $word eq "LAYER"} {
        set in_m7 [regexp {^\s*LAYER\s+M7\s} $line]
        if {$in_m7} {
            puts $output $line
            foreach bar $bars {
                lassign $bar x1 x2
                set left_um  [format %.3f [expr {double($x1) / $dbu}]]
                set right_um [format %.3f [expr {double($x2) / $dbu}]]
                puts $output "     RECT  $left_um $bottom $right_um $top ;"
            }
            incr replaced
            continue
        }
    }
    if {$in_m7 && $word eq "RECT"} continue
    puts $output $line
}
close $input
close $output
file delete $whole

if {$replaced != 1} {
    puts "error: $replaced M7 obstructions in the abstract, expected 1"
    exit 1
}
puts "M7 bars [llength $bars]"
puts "lef $lef"
puts "end"
