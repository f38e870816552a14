# ASAP7 kit views

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set kit_corner $::env(FLOW_CORNER)
}
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# Read the abstracts
proc kit_read_lefs {} {
  global kit_dir
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[info exists ::env(FLOW_SRAM_LEF)]} {
    read_lef $::env(FLOW_SRAM_LEF)
  } else {
    read_lef $kit_dir/lef/fakeregfile_128x64.lef
  }
}

# Read the timing views of one corner, or of one of the session's corners
proc kit_read_liberty {corner {scene ""}} {
  global kit_dir
  set lib_dir $kit_dir/lib/NLDM
  set options {}
  if {$scene ne ""} {
    set options [list -corner $scene]
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
        read_liberty {*}$options $file
      }
    }
  }
  read_liberty {*}$options $lib_dir/fakeregfile_128x64.lib
}

# Set the wire parasitics
# The kit estimates clock wires at 51 ohm/um, which is the thin lower metal. Clock trees
# run on M5 here, so clock wires take the M5 values instead.
proc kit_set_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
}

# Keep cells out of repair
# The smallest drive strengths have poor pin access, and clock gates come only from the
# netlist. Scan flops come from the scan swap, and repair may only size them within
# SDFH, whose QN keeps each chain's polarity. DFFHQx4 has no scan twin. Repair adds no
# SLVT cell, so that the SLVT share stays the one that synthesis holds to its limit.
proc kit_set_dont_use {} {
  set_dont_use {*x1p*_ASAP7* SDFL* ICG* DFFH* DFFL* *_ASAP7_75t_R *_ASAP7_75t_SL}
}
