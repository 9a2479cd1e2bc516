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
