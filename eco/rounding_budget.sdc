# ==============================================================================
# rounding_budget.sdc    Path budgets of one lane's rounding logic
# ==============================================================================

# The rounding logic is synthesized on its own, between the start's
# registers, so its ports stand for register pins. The figures come from
# the placed layouts of run 023.
create_clock -name clk -period 680

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Inverted outputs of the start's SDFHx1 registers, with their loads: 112 to
# 160 ps after the clock pin
set_input_delay 150 -clock clk [all_inputs]

# The start's saturated value: the result stage keeps 284.4 ps of its 680 ps
# in reserve (run 022), so the value arrives about 370 ps after the edge
set_input_delay 370 -clock clk [get_ports saturated*]

# The slice's pass-type flag comes through two new buffers and their wires
set_input_delay 300 -clock clk [get_ports pointwise_n]

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# Setup of the data pin, uncertainty and the placed wires. At 145 ps the
# result paths stood 36 ps short on the placement; at 200 ps every new
# endpoint met by 53.8 ps before repair, at 89 cells a lane; 215 and 250 ps
# took 1 and 7 cells more a lane and did not raise the worst endpoint.
set_output_delay 200 -clock clk [all_outputs]

# The wire to a result register, up to 18.2 fF on the placement
set_load 18 [get_ports rounded*]
