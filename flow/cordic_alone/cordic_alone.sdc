# Standalone CORDIC constraints

# Clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 37.5 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Inputs and outputs
# Every input is driven by a register of the engine with no logic between, so
# input paths show how much of cycle 1 the unit itself takes. The integrator's
# forgetting factor and pre-add must fit in the rest.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_L -pin QN $inputs
set_input_delay 0 -clock clk $inputs

# The vectoring operands arrive through the forgetting factor or the pre-add
# in cycle 1, so the pre-rotation gets only the time after 550 ps.
set operands [get_ports -quiet {x_in* y_in*}]
if {[llength $operands] > 0} {
  set_input_delay 550 -clock clk $operands
}
set_output_delay 0 -clock clk [all_outputs]
set_load 10 [all_outputs]

# Slew limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# Derates
# The late cell derate is 5% OCV times 7% end-of-life aging.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.1235
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
