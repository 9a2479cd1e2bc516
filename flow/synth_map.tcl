# Mapping steps that the synthesis (flow/synth.tcl) and the unit count (flow/unit_count.tcl) share. Sourced after
# flow/platform.tcl, in a Yosys session with its commands imported.

# The cells that the platform bars, as arguments of dfflibmap and abc
proc dont_use_args {} {
  set arguments {}
  foreach cell $::dont_use {
    lappend arguments -dont_use $cell
  }
  return $arguments
}

proc liberty_args {libs} {
  set arguments {}
  foreach lib $libs {
    lappend arguments -liberty $lib
  }
  return $arguments
}

# Flops onto the LVT sequential cells at SS
proc map_flops {} {
  dfflibmap -liberty $::lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}[dont_use_args]
  opt
}

# Logic onto the SS cells by ABC's speed script at the clock period, with the flow's buffer as driver and a
# load of 3.898 fF
proc map_logic {out} {
  set constraints $out/abc.constr
  set handle [open $constraints w]
  puts $handle "set_driving_cell [lindex $::buffer_cell 0]"
  puts $handle "set_load 3.898"
  close $handle
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}[liberty_args [liberty_files SS]] {*}[dont_use_args] \
    -constr $constraints -D $::env(PERIOD_PS)
}
