# Tile constraints, scan shift mode

# Shift clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high, because this mode times the chains alone.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 1000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]

# The edge buffers' read data changes no earlier than the macro's clock to output, 218 ps
# less 10 %, in this mode too.
set_input_delay {*}$core -min 196 [get_ports eb_rdata*]
set_output_delay {*}$core -max 1000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
