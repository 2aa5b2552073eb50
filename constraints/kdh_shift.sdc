# ==============================================================================
# kdh_shift.sdc    Scan shift mode constraints of the head
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# In shift the SoC drives lite_clk from the test clock with its divider
# bypassed, so both ports see the same 100 MHz clock.
create_clock -name clk      -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name lite_clk -period 10000 -waveform {0 5000} [get_ports lite_clk]

set setup_uncertainty 20
set hold_uncertainty  8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# The 15 ps limit on skew between the clk and lite_clk ports applies in shift
# too, and is added between the two clocks.
set port_skew 15
foreach {launch capture} {clk lite_clk lite_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
        -setup [expr {$setup_uncertainty + $port_skew}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
        -hold  [expr {$hold_uncertainty + $port_skew}]
}

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed and every SRAM disabled
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set core_reset [get_ports rst_n]
set lite_reset [get_ports lite_rst_n]

set feat_in  [get_ports {feat_tdata[*] feat_tvalid feat_tlast feat_tuser[*]}]
set feat_out [get_ports feat_tready]

set kp_in  [get_ports kp_tready]
set kp_out [get_ports {kp_tdata[*] kp_tvalid kp_tlast kp_tuser[*]}]

set cfg_in  [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*]
                        cfg_wvalid cfg_bready cfg_araddr[*] cfg_arvalid
                        cfg_rready}]
set cfg_out [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid
                        cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid
                        cfg_irq}]

set scan_core_in  [get_ports {scan_en scan_mode scan_in[0] scan_in[1]
                              scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                              scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                              scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                              scan_out[12] scan_out[13] scan_out[14]}]
set scan_lite_in  [get_ports {scan_in[15]}]
set scan_lite_out [get_ports {scan_out[15]}]

set core_in  [concat $core_reset $feat_in $kp_in $scan_core_in]
set core_out [concat $feat_out $kp_out $scan_core_out]
set lite_in  [concat $lite_reset $cfg_in $scan_lite_in]
set lite_out [concat $cfg_out $scan_lite_out]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [concat $core_in $lite_in]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs get 10% either way in place
# of the 5% that the library cells get. Hold into the macros at FF is then
# checked against the typical pin hold, which makes that figure an estimate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set lite_edge [at_mean_arrival lite_clk]

# The reset synchronizers are bypassed in this mode, so the tester drives
# rst_n and lite_rst_n as ordinary inputs timed against the test clock.

# Core domain ports
set_input_delay  {*}$core_edge -max 4000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out

# Register port domain ports, chain 15 included
set_input_delay  {*}$lite_edge -max 4000 $lite_in
set_input_delay  {*}$lite_edge -min 0    $lite_in
set_output_delay {*}$lite_edge -max 4000 $lite_out
set_output_delay {*}$lite_edge -min 0    $lite_out
