# LIBRARIES
source [file dirname [info script]]/../gated_liberty.tcl

proc read_check_libraries {corner out} {
  foreach lib [edited_liberty_files $corner $out] {
    read_liberty $lib
  }
  read_liberty $::sram_lib
}

# SLICE EXCEPTIONS
# Each copy takes the slice's own exceptions, with its instance in front of every cell and pin and its group's
# converter clock in place of clk_adc (scan_clk for both slice clocks in shift mode). Commands that only set up the
# slice alone are skipped: clocks, case analysis, port delays, drivers, loads, derates and the propagated clocks,
# which the top's SDC sets for the flat design. Any other command stops the session, so that no exception is lost
# unseen.
proc slice_exceptions {files} {
  set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}
  set setup_commands {create_clock set_clock_uncertainty set_case_analysis set_input_delay set_output_delay
    set_driving_cell set_load set_timing_derate set_propagated_clock source set if}
  set commands {}
  foreach sdc $files {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set command ""
    foreach line [split $text \n] {
      append command $line \n
      if {![info complete $command]} {
        continue
      }
      set word [lindex [regexp -inline {^\s*([^\s#]\S*)} $command] 1]
      if {$word in $exception_commands} {
        lappend commands [string trim $command]
      } elseif {$word ne "" && $word ni $setup_commands} {
        error "$sdc: '$word' is neither an exception nor a command of the slice alone"
      } elseif {$word eq "if" && [regexp "\\m([join $exception_commands |])\\M" $command]} {
        error "$sdc: an exception inside a condition is not supported"
      }
      set command ""
    }
  }
  return $commands
}

namespace eval scope {
  variable instance ""
  variable clocks {}
}

# A slice port is a hierarchical pin of its copy.
proc scope::scoped {command words} {
  variable instance
  variable clocks
  set patterns {}
  foreach word $words {
    if {[string match -* $word]} {
      error "option $word in a slice exception is not supported"
    }
    foreach pattern $word {
      if {$command eq "get_clocks"} {
        if {![dict exists $clocks $pattern]} {
          error "slice clock $pattern has no counterpart in the top"
        }
        lappend patterns [dict get $clocks $pattern]
      } else {
        lappend patterns $instance/$pattern
      }
    }
  }
  set real [expr {$command eq "get_ports" ? "get_pins" : $command}]
  set found [real_$real -quiet $patterns]
  if {[llength $found] == 0} {
    error "$command $patterns matches nothing"
  }
  return $found
}

# The object commands stay wrapped for the rest of the session and pass their arguments through unchanged while
# no slice is in scope.
proc apply_slice_exceptions {slices mode commands} {
  foreach command {get_cells get_pins get_ports get_clocks} {
    rename ::$command ::scope::real_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      if {$::scope::instance eq ""} {
        return [::scope::real_COMMAND {*}$args]
      }
      ::scope::scoped COMMAND $args
    }]
  }

  set count 0
  foreach slice $slices {
    set ::scope::instance $slice
    set ::scope::clocks [dict create clk_dsp clk_dsp clk_adc clk_adc[string range $slice 7 end] scan_clk scan_clk]
    if {$mode eq "shift"} {
      set ::scope::clocks [dict create clk_dsp scan_clk clk_adc scan_clk scan_clk scan_clk]
    }
    foreach command $commands {
      if {[catch {uplevel #0 $command} message]} {
        set ::scope::instance ""
        error "$slice: $message"
      }
      incr count
    }
  }
  set ::scope::instance ""
  return $count
}

# PORT BUDGET REFERENCES
# The top's SDC places its port budgets with at_mean_arrival, which ranks the registers that the session sees.
# Sign-off and the flow time the top with the slices as blocks, which at_mean_arrival leaves out, so their
# references are top registers (u_control.snapshot_write at shift FF in release 1.0's sign-off). A flat session sees
# the slices' flops as well, and at_mean_arrival then took u_slice0/u_fir.product[1][284] for scan_clk; a views
# session would count each slice model's clock pin. So that every session counts its port budgets from the
# register that sign-off takes, the clock arcs into the slices are switched off while the SDC is read and switched
# on again after it. The reference pins stay; their arrivals are timed with the slices' clocks on.
proc slice_clock_entries {slices} {
  set entries {}
  foreach slice $slices {
    foreach pin [get_pins -quiet $slice/clk_*] {
      if {![get_property $pin is_hierarchical]} {
        lappend entries $pin
        continue
      }
      foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
        if {[string match $slice/* [get_full_name $load]] && ![get_property $load is_hierarchical] \
          && [get_property $load direction] eq "input"} {
          lappend entries $load
        }
      }
    }
  }
  if {[llength $entries] < [llength $slices]} {
    error "slice_clock_entries: [llength $entries] clock entries for [llength $slices] slices"
  }
  return $entries
}

proc read_top_constraints {slices files} {
  set entries [slice_clock_entries $slices]
  set_disable_timing $entries
  foreach sdc $files {
    read_sdc $sdc
  }
  unset_disable_timing $entries
  set references {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin [sta::get_full_name $::clock_arrival::chosen($key)]
    foreach slice $slices {
      if {[string match $slice/* $pin]} {
        error "read_top_constraints: port budget reference $pin lies in $slice"
      }
    }
    lappend references [lindex [split $key ,] 0] $pin
  }
  return $references
}
