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
# the inverted dsp_reset (through its buffers) and the window end. The mend clears the register by reset alone, so
# the restart input of that gate moves to the net of one of its other two inputs, and the gate ANDs that term
# twice. Either net gives the same function; the one whose pins span the smaller box is taken, so that less wire
# is routed again. No cell is added, removed or moved.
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

# Half the perimeter of the box around a net's pins, in database units
proc pin_span {net} {
  set x1 inf; set y1 inf; set x2 -inf; set y2 -inf
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  return [expr {($x2 - $x1) + ($y2 - $y1)}]
}

set restart_pin NULL
set reset_net NULL
set other_nets {}
foreach iterm [$gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  set source [register_behind $net]
  if {$source eq $restart_register && [[[$net getFirstOutput] getMTerm] getName] eq "QN"} {
    set restart_pin $iterm
    continue
  }
  if {$source eq $reset_register} {
    set reset_net $net
  }
  lappend other_nets $net
}
if {$restart_pin eq "NULL" || $reset_net eq "NULL" || [llength $other_nets] != 2} {
  error "$stage: [$gate getName] has no input from the restart register, none from dsp_reset or not two others"
}
set restart_net [$restart_pin getNet]
set target_net [lindex [lsort -command {apply {{a b} {expr {[pin_span $a] - [pin_span $b]}}}} $other_nets] 0]
foreach net $other_nets {
  puts "$stage: input net [$net getName]: [llength [$net getITerms]] pins over\
    [format %.1f [expr {[pin_span $net] / double([$block getDbUnitsPerMicron])}]] um (half perimeter)"
}
puts "$stage: [$gate getName] ($gate_master) [[$restart_pin getMTerm] getName] moves from [$restart_net getName]\
  to [$target_net getName]"

# EDIT AND GLOBAL ROUTE
global_route -start_incremental
$restart_pin disconnect
$restart_pin connect $target_net
foreach net [list $restart_net $target_net] {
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
# nets around the markers that were there before. Here the first route moves only the two changed nets. If
# markers on them remain, their wires are taken away again and routed once more, and then the nets that lie wholly
# inside a box 2 um around those markers may move as well.
rename hold_guides hold_guides_in_box
set hold_box {0 0 0 0}
proc hold_guides {box nets} {
  return [hold_guides_in_box $::hold_box $nets]
}

# The box around the markers in a report that touch one of the given nets, with a margin, or {} if none does
proc marker_box {file names margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x1 inf; set y1 inf; set x2 -inf; set y2 -inf
  set on_nets 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match *srcs:* $line]} {
      set on_nets 0
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name in $names} {
          set on_nets 1
        }
      }
    } elseif {$on_nets && [regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line \
        -> bx1 by1 bx2 by2]} {
      set x1 [expr {min($x1, $bx1)}]
      set y1 [expr {min($y1, $by1)}]
      set x2 [expr {max($x2, $bx2)}]
      set y2 [expr {max($y2, $by2)}]
      set on_nets 0
    }
  }
  close $handle
  if {$x1 == inf} {
    return {}
  }
  return [list [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
    [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
}

set violations $out/${stage}_drc.rpt
set changed_names [list [$restart_net getName] [$target_net getName]]
set rerouted_markers [route_changes $stage [list $gate] 1]
puts "$stage: route 1 (changed nets only): $rerouted_markers markers on the changed nets"
set route_passes 1
if {$rerouted_markers > 0} {
  set ::hold_box [marker_box $violations $changed_names 2.0]
  if {$::hold_box eq {}} {
    error "$stage: $rerouted_markers markers on the changed nets, but none found in $violations"
  }
  file copy -force $violations $out/${stage}_drc_route_1.rpt
  foreach net [list $restart_net $target_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "$stage: route 2 with the nets inside (%.2f %.2f) - (%.2f %.2f) free to move" \
    {*}[lmap value $::hold_box {expr {$value / double($dbu)}}]]
  set rerouted_markers [route_changes ${stage}_2 [list $gate] 0]
  file rename -force $out/${stage}_2_drc.rpt $violations
  set route_passes 2
}
set handle [open $violations]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
check_placement
global_connect

set handle [open $out/${stage}_checks.rpt w]
puts $handle "gate            [$gate getName] $gate_master"
puts $handle "moved_pin       [[$restart_pin getMTerm] getName] [$restart_net getName] -> [$target_net getName]"
puts $handle "routes          $route_passes"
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
