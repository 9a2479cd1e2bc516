source flow/top/corners.tcl
source flow/route_retry.tcl
set ::clock_tree_built 1
set stage monitor_done
open_top_corners $::env(IN) $::env(SPEF)
source flow/top/port_references.tcl
align_port_references $out/${stage}_port_references.rpt
set block [ord::get_db_block]
report_timing_summary $out/${stage}_before.rpt

# THE DONE REGISTER'S GATE
# Synthesis made the done register's next state one AND of three terms: the restart register's inverted output,
# the inverted dsp_reset (through its buffers) and the window end. The mend clears the register by reset alone,
# so the restart input of that gate moves to the reset term's net, and the gate ANDs that term twice. No cell is
# added, removed or moved.
proc only_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

# The register that drives a net, through buffers
proc register_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set done_register [only_inst {u_control.u_error_monitor.window_done$*}]
set restart_register [only_inst {u_control.monitor_restart$*}]
set reset_register [only_inst {dsp_reset$*}]
set gate [[[[$done_register findITerm D] getNet] getFirstOutput] getInst]
set gate_master [[$gate getMaster] getName]
if {![string match AND3* $gate_master]} {
  error "$stage: the done register is driven by $gate_master, expected an AND3"
}

set restart_pin NULL
set reset_net NULL
foreach iterm [$gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  set source [register_behind $net]
  if {$source eq $restart_register && [[[$net getFirstOutput] getMTerm] getName] eq "QN"} {
    set restart_pin $iterm
  } elseif {$source eq $reset_register} {
    set reset_net $net
  }
}
if {$restart_pin eq "NULL" || $reset_net eq "NULL"} {
  error "$stage: [$gate getName] has no input from the restart register or none from dsp_reset"
}
set restart_net [$restart_pin getNet]
puts "$stage: [$gate getName] ($gate_master) [[$restart_pin getMTerm] getName] moves from [$restart_net getName]\
  to [$reset_net getName]"

# EDIT AND GLOBAL ROUTE
global_route -start_incremental
$restart_pin disconnect
$restart_pin connect $reset_net
foreach net [list $restart_net $reset_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set congestion $out/${stage}_congestion.rpt
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "$stage: $overflow overflow markers after the incremental global route"

# DETAILED ROUTE
# A fresh read of the routed top shows a few hundred markers that no change caused, and a router pass over the
# whole die moves the nets at all of them (the release's shift-mode ECO: 845 markers on the first pass, an hour).
# The two nets are therefore routed in a window with the release ECO stage's own procedures, which hold every
# wire that leaves the window. flow/top/eco.tcl stays as released, so they are read out of it and defined here
# without running that stage.
proc define_from {file names} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set command ""
  set defined {}
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^(proc|set) (\S+)} $command -> kind name] && $name in $names} {
      uplevel #0 $command
      lappend defined $name
    }
    set command ""
  }
  foreach name $names {
    if {$name ni $defined} {
      error "$name is not defined in $file"
    }
  }
}
define_from flow/top/eco.tcl {window_passes unrouted_nets route_window hold_guides release_guides markers_on_nets
  route_in_window route_changes}

# The release's procedure lets every net that lies wholly inside the window move to clear a marker, which moved 56
# nets around the markers that were there before. Here only the two changed nets keep their guides, so that every
# other wire stays as signed off.
rename hold_guides hold_guides_in_box
proc hold_guides {box nets} {
  return [hold_guides_in_box {0 0 0 0} $nets]
}

set violations $out/${stage}_drc.rpt
set rerouted_markers [route_changes $stage [list $gate] 1]
set handle [open $violations]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
check_placement
global_connect

set handle [open $out/${stage}_checks.rpt w]
puts $handle "gate            [$gate getName] $gate_master"
puts $handle "moved_pin       [[$restart_pin getMTerm] getName] [$restart_net getName] -> [$reset_net getName]"
puts $handle "overflow        $overflow"
puts $handle "drc_markers     $markers"
puts $handle "drc_rerouted    $rerouted_markers"
close $handle

write_checkpoint final
write_def $out/final.def
write_verilog $out/final.v
report_stage final

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/final.spef
}
report_timing_summary $out/final_timing.rpt
set paths $out/final_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes SS > $paths
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes FF >> $paths
report_checks -path_delay min_max -through [$gate getName]/Y -fields {cap slew} -digits 1 -scenes {SS FF} \
  > $out/${stage}_gate_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
