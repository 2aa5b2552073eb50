# ==============================================================================
# kdh_func.sdc    Functional mode constraints of the head
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 680  -waveform {0 340} [get_ports clk]
create_clock -name lite_clk -period 1360 -waveform {0 680} [get_ports lite_clk]

set setup_uncertainty 20
set hold_uncertainty  8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# The SoC must keep the clk and lite_clk ports within 15 ps of each other at
# every corner. Paths between the two clocks carry that skew on top of the
# uncertainty, which also sets the hold margin of the crossing registers.
set port_skew 15
foreach {launch capture} {clk lite_clk lite_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
        -setup [expr {$setup_uncertainty + $port_skew}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
        -hold  [expr {$hold_uncertainty + $port_skew}]
}

# The second stage of each reset synchronizer samples on the falling edge,
# so its paths have half a period. The SoC keeps each clock's duty cycle
# within 50 +/- 2%, which these paths carry on top of the uncertainty.
foreach {name period} {clk 680 lite_clk 1360} {
    set duty_error [expr {0.02 * $period}]
    set_clock_uncertainty -rise_from [get_clocks $name] -fall_to [get_clocks $name] \
        -setup [expr {$setup_uncertainty + $duty_error}]
    set_clock_uncertainty -fall_from [get_clocks $name] -rise_to [get_clocks $name] \
        -setup [expr {$setup_uncertainty + $duty_error}]
}

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: shift disabled, so every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers and SRAM enables out of bypass
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set reset_ports [get_ports {rst_n lite_rst_n}]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [concat $reset_ports $feat_in $kp_in $cfg_in $scan_core_in $scan_lite_in]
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

# Budgets count from the mean clock arrival at the port registers once the
# tree is built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set lite_edge [at_mean_arrival lite_clk]

# Feature stream, west edge
set_input_delay  {*}$core_edge -max 270 $feat_in
set_input_delay  {*}$core_edge -min 0   $feat_in
set_output_delay {*}$core_edge -max 270 $feat_out
set_output_delay {*}$core_edge -min 0   $feat_out

# Keypoint stream, east edge
set_input_delay  {*}$core_edge -max 340 $kp_in
set_input_delay  {*}$core_edge -min 0   $kp_in
set_output_delay {*}$core_edge -max 340 $kp_out
set_output_delay {*}$core_edge -min 0   $kp_out

# Register port and interrupt, south edge
set_input_delay  {*}$lite_edge -max 610 $cfg_in
set_input_delay  {*}$lite_edge -min 0   $cfg_in
set_output_delay {*}$lite_edge -max 610 $cfg_out
set_output_delay {*}$lite_edge -min 0   $cfg_out

# Scan, north edge
set_input_delay  {*}$core_edge -max 270 $scan_core_in
set_input_delay  {*}$core_edge -min 0   $scan_core_in
set_output_delay {*}$core_edge -max 270 $scan_core_out
set_output_delay {*}$core_edge -min 0   $scan_core_out

# Chain 15 holds only lite_clk registers
set_input_delay  {*}$lite_edge -max 270 $scan_lite_in
set_input_delay  {*}$lite_edge -min 0   $scan_lite_in
set_output_delay {*}$lite_edge -max 270 $scan_lite_out
set_output_delay {*}$lite_edge -min 0   $scan_lite_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and lite_rst_n are asynchronous at the ports. Bound every path from
# them to one core cycle, without the capture clock latency, so that a reset
# edge reaches its synchronizer within the cycle in which it arrives, as the
# minimum reset lengths assume. Synthesis can merge the scan bypass into the
# reset logic where case analysis no longer cuts it, so those paths are held
# to the same bound rather than excluded.
set_max_delay 680 -ignore_clock_latency -from $reset_ports

# The synchronizers resolve any arrival time of the reset edge, so there is no
# hold requirement from an asynchronous port.
set_false_path -hold -from $reset_ports
