# Top scan swap

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/scan.tcl
flow_open_stage 2_power_grid

# Swap the flops and join the enables
scan_swap
global_connect

flow_save 3_scan_swap
