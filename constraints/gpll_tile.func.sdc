# Tile constraints, functional mode

# Core clock
create_clock -name clk -period 666.7 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, because scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tile port budgets
#
# The tile's ports are registered at its edge, and the top closes each path
# through the spine. A register-to-register path across the edge gives the
# tile 40 % of the 666.7 ps period and the spine 60 %, so every register port
# has 400 ps outside and 266.7 ps inside, from which the 20 ps uncertainty
# is taken.
#
# The edge and result buffers are fakeregfile_128x64 macros with a typical
# view only (218 ps clock to read data, 50 ps setup and hold), taken 10 %
# slower: 240 ps and 55 ps. Their time comes off the cycle first. The read
# data's rest is split 40 to 60 as above. An address or write output reaches
# its macro by a wire across the pair channel, with no register in the spine,
# so the spine keeps 245 ps of it and the tile gets the rest, which its hold
# padding at FF needs at SS.
#   read data in:   666.7 - 240 = 426.7, tile 170.7, spine 256, input 240 + 256 = 496 ps
#   address out:    spine 245, output 245 + 55 = 300 ps, tile 366.7 ps
#   hold at macro:  output -min -55 ps, read data input -min 218 x 0.9 = 196 ps
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Reset, strap and record start
set control_inputs [get_ports {rst_n tile_id* record_start}]
set_input_delay {*}$core -max 400 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# Configuration
set config_inputs [get_ports {cfg_warmup* cfg_kp* cfg_sp* cfg_ki* cfg_si* cfg_i0*}]
set_input_delay {*}$core -max 400 $config_inputs
set_input_delay {*}$core -min 0 $config_inputs

# Edge buffer read port
set_output_delay {*}$core -max 300 [get_ports {eb_ren* eb_raddr*}]
set_output_delay {*}$core -min -55 [get_ports {eb_ren* eb_raddr*}]
set_input_delay {*}$core -max 496 [get_ports eb_rdata*]
set_input_delay {*}$core -min 196 [get_ports eb_rdata*]

# Edge buffer fill notices and room
set_input_delay {*}$core -max 400 [get_ports {eb_word_valid* eb_word_slot*}]
set_input_delay {*}$core -min 0 [get_ports {eb_word_valid* eb_word_slot*}]
set_output_delay {*}$core -max 400 [get_ports eb_room*]
set_output_delay {*}$core -min 0 [get_ports eb_room*]

# Result buffer write port
set_output_delay {*}$core -max 300 [get_ports {rb_wen rb_waddr* rb_wdata*}]
set_output_delay {*}$core -min -55 [get_ports {rb_wen rb_waddr* rb_wdata*}]

# Beat notices and freed words
set_output_delay {*}$core -max 400 [get_ports beat_*]
set_output_delay {*}$core -min 0 [get_ports beat_*]
set_input_delay {*}$core -max 400 [get_ports rb_free_*]
set_input_delay {*}$core -min 0 [get_ports rb_free_*]

# Debug access
set debug_inputs [get_ports {dbg_req dbg_write dbg_entry* dbg_wdata*}]
set_input_delay {*}$core -max 400 $debug_inputs
set_input_delay {*}$core -min 0 $debug_inputs
set_output_delay {*}$core -max 400 [get_ports {dbg_ack dbg_rdata*}]
set_output_delay {*}$core -min 0 [get_ports {dbg_ack dbg_rdata*}]

# Scan
set_input_delay {*}$core -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
