# ==============================================================================
# check_hold_buffers.tcl    Netlist of a layout for the hold buffer count
# ==============================================================================

set database $::env(CHECK_DB)
set netlist  $::env(CHECK_VERILOG)

if {![file readable $database]} {
    puts "error: cannot read $database"
    exit 1
}

read_db $database
write_verilog $netlist
