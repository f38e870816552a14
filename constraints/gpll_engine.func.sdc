# Engine constraints, functional mode

# Core clock
# Set the period 0.05 ps under 666.7, so that axi_clk at twice the period
# stays within the specification's 1333.3 ps.
create_clock -name clk -period 666.65 [get_ports clk]

# AXI clock
# Define axi_clk on the output of the clock gate that passes every second core
# pulse. Its high phase is one core pulse, so edges 1, 2 and 5 of clk give the
# waveform (rise 0, fall 333.325, period 1333.3 ps).
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_axi_clock.u_gate.u_icg/GCLK]

# Clock uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, because scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macro by 10 %, because its Liberty holds a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# West: edge ingress
set ingress_inputs [get_ports {edge_in_valid edge_in_data* edge_in_tag*}]
set_input_delay {*}$core -max 330 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 300 [get_ports edge_in_ready]
set_output_delay {*}$core -min 0 [get_ports edge_in_ready]

# West: segment requests
set request_outputs [get_ports {seg_req_valid seg_req_context* seg_req_edge*}]
set_output_delay {*}$core -max 300 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs
set_input_delay {*}$core -max 330 [get_ports seg_req_ready]
set_input_delay {*}$core -min 0 [get_ports seg_req_ready]

# East: result egress
set egress_outputs [get_ports {result_out_valid result_out_data* result_out_tag*}]
set_output_delay {*}$core -max 300 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 330 [get_ports result_out_ready]
set_input_delay {*}$core -min 0 [get_ports result_out_ready]

# South: AXI4-Lite and its reset
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 600 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 600 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Core reset and AXI phase
set_input_delay {*}$core -max 330 [get_ports {rst_n axi_phase}]
set_input_delay {*}$core -min 0 [get_ports {rst_n axi_phase}]

# Scan
set_input_delay {*}$core -max 330 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Debug read data: two-cycle paths
# The control unit's debug data register takes the addressed tile's read data one cycle
# after the tile's acknowledge, and the tile sets those data with its acknowledge and holds
# them until its next command. The assertion dbg_data_steady in gpll_control checks in
# every simulation that the data taken did not change in the cycle before. Hold stays at
# the launching edge.
set_multicycle_path 2 -setup -through [get_pins {g_tile[*].u_tile/dbg_rdata[*]}]
set_multicycle_path 1 -hold -through [get_pins {g_tile[*].u_tile/dbg_rdata[*]}]
