source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/spef_join.tcl
source [file dirname [info script]]/flat_setup.tcl

set kind $::env(KIND)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
sta::set_thread_count $::env(THREADS)
set input_names {TOP_NETLIST TOP_SPEF}
if {$kind eq "views"} {
  lappend input_names SLICE_VIEW
} elseif {$kind eq "flat"} {
  lappend input_names SLICE_NETLIST SLICE_SPEF
} else {
  error "KIND is '$kind', not views or flat"
}
foreach name $input_names {
  if {![file readable $::env($name)]} {
    error "$name: '$::env($name)' is not readable"
  }
}
file mkdir [file dirname $out]

set slices {}
for {set index 0} {$index < 8} {incr index} {
  lappend slices u_slice$index
}

# LIBRARIES
read_check_libraries $corner $out

# DESIGN
set joined {}
if {$kind eq "views"} {
  read_liberty $::env(SLICE_VIEW)
  read_verilog $::env(TOP_NETLIST)
  link_design srx_top
  read_spef $::env(TOP_SPEF)
} else {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(SLICE_NETLIST)
  link_design srx_top
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  set joined [write_boundary_spef $::env(TOP_SPEF) $::env(SLICE_SPEF) $slices $out.boundary.spef]
}

# TOP CONSTRAINTS
# The port loads that the SDC sets after the SPEF are timed right only once the top's SPEF is read again.
set clock_tree_built 1
set references [read_top_constraints $slices $::env(TOP_SDC)]
read_spef $::env(TOP_SPEF)
if {$kind eq "flat"} {
  read_spef $out.boundary.spef
  set unannotated [check_boundary_annotation $slices $joined]
  set partial 0
} else {
  lassign [parasitic_annotation] unannotated partial
}

# SLICE EXCEPTIONS
# Flat sessions give every copy the slice's exceptions, as the flat timing check does.
set slice_sdc_commands {}
if {$kind eq "flat"} {
  set slice_sdc_commands [slice_exceptions $::env(SLICE_SDC)]
}
set exceptions [apply_slice_exceptions $slices $mode $slice_sdc_commands]

# PATH CLASSES
# Views sessions sort each slice pin by what lies beyond it in the top, through buffers and logic: the registers
# that a slice output reaches, or else the kind of pin. Flat sessions give no class and are judged by the views'.
proc cell_kind {cell} {
  set reference [get_property $cell ref_name]
  if {$reference eq "srx_slice"} {
    return slice
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeregfile)} $reference]} {
    return register
  }
  return logic
}

proc reached_registers {pin} {
  set found {}
  set visited [dict create]
  set queue [list $pin]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
      if {[get_property $load direction] ne "input" || [dict exists $visited [get_full_name $load]]} {
        continue
      }
      dict set visited [get_full_name $load] 1
      set cell [get_cells -of_objects $load]
      switch [cell_kind $cell] {
        register {lappend found [get_full_name $cell]}
        logic {
          foreach output [get_pins -quiet -of_objects $cell] {
            if {[get_property $output direction] eq "output"} {
              lappend queue $output
            }
          }
        }
      }
    }
  }
  return $found
}

proc port_of {pin} {
  regsub {\[\d+\]$} [regsub {^[^/]+/} [get_full_name $pin] ""] ""
}

proc pin_class {pin} {
  set port [port_of $pin]
  set direction [get_property $pin direction]
  if {$port in {clk_dsp clk_adc}} {
    return clock
  }
  if {$port in {nbr_in nbr_out}} {
    return neighbour
  }
  if {$port in {scan_in scan_out}} {
    return scan
  }
  if {$direction eq "input"} {
    return into_slice
  }
  set registers [reached_registers $pin]
  if {[lsearch -glob $registers u_gradient_reduce.*] >= 0} {
    return to_spine_e6
  }
  if {[lsearch -glob $registers u_decision_gather.*] >= 0} {
    return to_gather
  }
  return to_other
}

# SLACK AT EACH SLICE PIN
# A view's pin is a leaf pin, and its slack is that of the worst path through it. A flat slice pin is
# hierarchical, so the same paths are found at the leaf pins beyond it: the loads inside the copy for an input,
# and for an output the loads outside it (and inside any other slice that it reaches directly).
proc inside_loads {pin} {
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
    if {[get_property $load direction] eq "input"} {
      lappend loads $load
    }
  }
  return $loads
}

proc outside_loads {pin} {
  set net [get_nets -of_objects $pin]
  set loads {}
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] ne "input"} {
      continue
    }
    if {[get_property $load is_hierarchical]} {
      lappend loads {*}[inside_loads $load]
    } else {
      lappend loads $load
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  return $loads
}

# Views sessions take the worst slack of the paths through the view's pin, each path with its own clock
# reconvergence credit. The pin's slack property is a vertex slack, and at a view's output it can be the better:
# at u_slice1/eb_error it read 429.2 ps at func SS where the worst path through the pin has 404.1 ps (release 1.1),
# which made the view look 14 ps optimistic against flat timing (415.0 ps). Flat sessions keep the vertex slacks of
# the pins beyond the slice's pin (415.0 ps there as well): a path search through each of them took about 50 times as
# long as in a views session.
proc worst_slack {pins side} {
  set worst INF
  if {$::kind eq "views"} {
    foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set value [get_property $path_end slack]
      if {$value ne "INF" && ($worst eq "INF" || $value < $worst)} {
        set worst $value
      }
    }
  } else {
    foreach pin $pins {
      set value [get_property $pin slack_$side]
      if {$value ne "INF" && ($worst eq "INF" || $value < $worst)} {
        set worst $value
      }
    }
  }
  return [expr {$worst eq "INF" ? "INF" : [format %.2f $worst]}]
}

# RESULTS
# Times are in ps. Every line starts with its kind, and the last line is 'end'.
set data [open $out.txt w]
puts $data "session $kind $mode $corner slice_exceptions $exceptions"
foreach name $input_names {
  puts $data "input [string tolower $name] [file normalize $::env($name)]"
}
foreach {clock pin} $references {
  puts $data "reference $clock $pin"
}
puts $data "parasitics unannotated $unannotated partial $partial stitched [llength $joined]"
puts $data [format "slack setup %.2f hold %.2f" [sta::worst_slack -max] [sta::worst_slack -min]]

# The slices' power pins have no timing and no counterpart in the flat netlist.
set count 0
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0 || [port_of $pin] in {VDD VSS}} {
      continue
    }
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$kind eq "views"} {
      set class [pin_class $pin]
      set pins [list $pin]
    } else {
      set class -
      set pins [expr {$direction eq "input" ? [inside_loads $pin] : [outside_loads $pin]}]
    }
    # The clock pins are not judged, and a path search through them would visit every path that a slice launches.
    if {[port_of $pin] in {clk_dsp clk_adc}} {
      puts $data "pin $name $direction $class [llength $pins] INF INF"
    } else {
      puts $data "pin $name $direction $class [llength $pins] [worst_slack $pins max] [worst_slack $pins min]"
    }
    incr count
  }
}
puts $data "pins $count"
puts $data end
close $data
