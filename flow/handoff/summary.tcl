# CONSTRAINT RECORD
# Exceptions and case analysis are recorded as they are set, one line per object pair, so that a constraint file
# that writes them through loops or procs can be compared with one that lists them.
namespace eval constraint_record {
  variable lines {}
  variable commands {}
  variable keyed {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to -comment}
}

proc constraint_record::names {objects} {
  set names {}
  foreach object [concat {*}$objects] {
    if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $object -> type]} {
      if {$type eq "Clock"} {
        lappend names clock:[get_name $object]
      } else {
        lappend names [string tolower $type]:[get_full_name $object]
      }
    } else {
      lappend names name:$object
    }
  }
  return [lsort -unique $names]
}

proc constraint_record::value {word} {
  if {[string is double -strict $word]} {
    return [format %.4f $word]
  }
  return $word
}

proc constraint_record::add {command arguments} {
  variable lines
  variable commands
  variable keyed
  dict incr commands $command
  set flags {}
  set points [dict create from * to *]
  set throughs {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $keyed} {
      set objects [lindex $arguments [incr index]]
      switch -glob -- $word {
        -comment {}
        *through { lappend throughs "$word [join [names $objects] ,]" }
        *from { dict set points from "$word [join [names $objects] ,]" }
        *to { dict set points to "$word [join [names $objects] ,]" }
      }
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  set flags [lsort $flags]

  if {$command eq "set_case_analysis"} {
    lassign $positional level objects
    foreach name [names $objects] {
      lappend lines "case $name $level"
    }
    return
  }
  if {$command eq "set_disable_timing"} {
    foreach name [names [lindex $positional 0]] {
      lappend lines [concat disable $flags $name [dict get $points from] [dict get $points to]]
    }
    return
  }

  # One line per start and end object
  set starts [lassign [dict get $points from] start_key]
  set ends [lassign [dict get $points to] end_key]
  set starts [expr {$starts eq "" ? "*" : [split [lindex $starts 0] ,]}]
  set ends [expr {$ends eq "" ? "*" : [split [lindex $ends 0] ,]}]
  set amount [lmap word $positional { value $word }]
  foreach start $starts {
    foreach end $ends {
      lappend lines [concat exception $command $flags $amount $start_key $start $throughs $end_key $end]
    }
  }
}

# OpenSTA reads the calling frames' command text as a list to name the SDC line, so the wrapper's own call must
# parse as one.
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing set_case_analysis} {
  rename ::$command ::constraint_record::real_$command
  proc ::$command {args} [format {
    ::constraint_record::add %1$s $args
    uplevel 1 [linsert $args 0 ::constraint_record::real_%1$s]
  } $command]
}

# SUMMARY
# Clocks, case analysis, exceptions, worst and total slack, and the slack at every port, in ps
proc write_constraint_summary {file} {
  set handle [open $file w]
  set clocks {}
  foreach clock [all_clocks] {
    dict set clocks [get_name $clock] $clock
  }
  foreach name [lsort [dict keys $clocks]] {
    set clock [dict get $clocks $name]
    set waveform [lmap edge [$clock waveform] { format %.4f [sta::time_sta_ui $edge] }]
    set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
    puts $handle [format "clock %s period %.4f waveform %s sources %s propagated %d generated %d" $name \
      [get_property $clock period] [join $waveform " "] [join $sources ,] \
      [get_property $clock is_propagated] [get_property $clock is_generated]]
  }
  foreach line [lsort -unique $::constraint_record::lines] {
    puts $handle $line
  }
  foreach command [lsort [dict keys $::constraint_record::commands]] {
    puts $handle "commands $command [dict get $::constraint_record::commands $command]"
  }
  sta::redirect_string_begin
  check_setup -verbose
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^Warning: (.*)$} $line -> finding]} {
      puts $handle "check_setup $finding"
    }
  }
  foreach side {max min} check {setup hold} {
    puts $handle [format "worst %s %.4f" $check [sta::worst_slack -$side]]
    puts $handle [format "total %s %.4f" $check [sta::total_negative_slack -$side]]
  }
  foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
    set by_name {}
    foreach port $ports {
      dict set by_name [get_full_name $port] $port
    }
    foreach name [lsort [dict keys $by_name]] {
      set port [dict get $by_name $name]
      puts $handle "$direction $name setup [get_property $port slack_max] hold [get_property $port slack_min]"
    }
  }
  close $handle
}
