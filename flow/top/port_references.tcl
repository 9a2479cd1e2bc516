# PORT BUDGETS AS SIGN-OFF PLACES THEM
# at_mean_arrival places each port budget at the register nearest the clock's mean arrival. With SS and FF loaded
# it takes the register nearest the mean at both corners, while sign-off times one corner a session and takes
# the register nearest that corner's mean. Every port delay with a reference register is therefore moved by the
# largest difference between the two registers' arrivals over the corners, in the direction that makes this
# session's check no weaker than sign-off's at either corner: earlier input data and later output requirements
# for hold, later input data and earlier output requirements for setup. The moved delays are added beside the
# SDC's, which stay in place (OpenSTA cannot replace a delay with a reference pin), so the worse of the two counts.
# On the sixth pass the shift session took u_control.u_train_ref.chunk[2] for scan_clk and sign-off at FF took
# u_control.snapshot_write, 4.1 ps earlier, so fec_freeze's hold at FF read 4.1 ps better here than in sign-off.
proc reference_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name corner edge
      if {$name eq $clock && $edge eq "rise"} {
        dict set found $corner $side [expr {$time * 1e12}]
      }
    }
  }
  return $found
}

# The register that a session with only this corner loaded takes, as at_mean_arrival ranks them there.
proc corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "corner_reference: no register of $clock at $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc align_port_references {report_file} {
  sta::worst_slack_cmd max
  set report [open $report_file w]
  # shifts: {reference pin name} -> {input_min input_max output_min output_max} in ps
  set shifts {}
  foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    set label [sta::get_full_name $pin]
    set session [reference_arrivals $pin $clock]
    set input_min 0.0
    set input_max 0.0
    set output_min 0.0
    set output_max 0.0
    foreach corner [dict keys $session] {
      set other [corner_reference $clock $corner]
      set theirs [reference_arrivals $other $clock]
      set early [expr {[dict get $session $corner min] - [dict get $theirs $corner min]}]
      set late [expr {[dict get $theirs $corner max] - [dict get $session $corner max]}]
      set input_min [expr {max($input_min, $early)}]
      set output_max [expr {max($output_max, $early)}]
      set input_max [expr {max($input_max, $late)}]
      set output_min [expr {max($output_min, $late)}]
      puts $report [format "%-8s %-3s session %-50s sign-off %-50s early %+6.1f late %+6.1f ps" $clock $corner \
        $label [sta::get_full_name $other] $early $late]
    }
    dict set shifts $label [list $input_min $input_max $output_min $output_max]
  }

  # The session's own delays, as write_sdc gives them, in the session's units.
  set file [file join $::out port_references.sdc]
  write_sdc -no_timestamp $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set units [expr {[sta::time_ui_sta 1.0] * 1e12}]
  set moved 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay (\S+) (.*-reference_pin \[get_pins \{(.+?)\}\].*)$} $line -> direction value rest label]} {
      continue
    }
    if {![dict exists $shifts $label]} {
      error "align_port_references: reference $label is not one that at_mean_arrival chose"
    }
    lassign [dict get $shifts $label] input_min input_max output_min output_max
    foreach side {min max} {
      if {[regexp {(^| )-(min|max)( |$)} $rest -> - given] && $given ne $side} continue
      set shift [set ${direction}_$side]
      if {$shift <= 0.0} continue
      set moved_value [expr {$side eq "min" ? $value - $shift / $units : $value + $shift / $units}]
      set words [regsub {(^| )-(min|max)( |$)} $rest { }]
      set words [regsub {(^| )-add_delay( |$)} $words { }]
      eval "set_${direction}_delay $moved_value -$side -add_delay $words"
      incr moved
    }
  }
  puts $report "$moved port delays moved"
  close $report
  puts "port references: $moved port delays moved"
}
