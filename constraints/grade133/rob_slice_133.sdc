# rob_slice_133 constraints for the physical flow; the sign-off modes source this file

# Core clock
set core_period 7.50
if {![info exists clk_period]} { set clk_period $core_period }
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# Each slice port has a register on both sides, the slice's own at the pin and the
# top's crossbar, dispatch or merge register across the spine. The 7.50 ns period
# less 0.25 ns of uncertainty leaves 7.25 ns between the two. The top keeps the
# 4.2 ns of the 118 MHz part for the spine's wires, and the slice gets 3.05 ns
# for its pin wire and the setup.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 4.2 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4.2 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
