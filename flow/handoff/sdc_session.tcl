source [file dirname [info script]]/../open.tcl
source [file dirname [info script]]/summary.tcl
set corner $::env(CORNER)

# FINAL LAYOUT AND CONSTRAINTS, AS THE VIEWS ARE WRITTEN
read_views $corner
if {$design eq "srx_top" && ![file exists $::env(SLICE_VIEWS)/srx_slice_$corner.lib]} {
  error "no slice view for $corner in $::env(SLICE_VIEWS)"
}
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF)
write_constraint_summary $::env(SUMMARY)

# RESOLVED CONSTRAINTS
# write_sdc keeps a port delay's reference pin, which names a register inside this layout. Such a delay is written
# against its clock alone, with the pin's clock arrival at this corner as a number: OpenSTA adds the late arrival
# to a -max and the early one to a -min input delay, and takes them off an output delay's required time.
if {[info exists ::env(RESOLVED)]} {
  set raw $out/[file tail [file rootname $::env(RESOLVED)]].raw
  write_sdc -no_timestamp $raw
  set handle [open $raw]
  set lines [split [read -nonewline $handle] \n]
  close $handle

  set resolved {}
  set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)}
  append pattern {-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$}
  foreach line $lines {
    if {![regexp $pattern $line -> command delay clock options reference ports]} {
      lappend resolved $line
      continue
    }
    if {[regexp {\-(clock_fall|rise|fall|network_latency_included|source_latency_included)\M} $options]} {
      error "unexpected option on a port delay with a reference pin: $line"
    }
    set pin [get_pins $reference]
    if {[get_name [get_property $pin clocks]] ne $clock} {
      error "$reference is reached by [get_name [get_property $pin clocks]], not by $clock alone"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set sides {max min}
    if {[regexp {(?:^| )-(min|max) } $options -> side]} {
      set sides $side
      set options [string map [list "-$side " ""] $options]
    }
    foreach side $sides {
      set arrival [get_property $pin arrival_${side}_rise]
      lappend resolved [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" \
        $command [expr {$delay + $sign * $arrival}] $clock $side $options $ports]
    }
  }

  set mode [string tolower $::env(MODE)]
  set header [list \
    "# $design, $mode mode, $corner corner: $::env(SDC) resolved on the final layout and its SPEF" \
    "# by flow/handoff/sdc_session.tcl. Times are in ps and capacitances in fF. A port delay that the source counts" \
    "# from a register's clock arrival carries that arrival at $corner."]
  set text [join [concat $header $resolved] \n]
  foreach {forbidden reason} {{(?n)^\s*source\M} "a source command" {(?n)^\s*proc\M} "a proc"
    {-reference_pin} "a reference pin" {/(opt|work|var|home|tmp|usr|root)/} "a path of this machine"} {
    if {[regexp -- $forbidden $text]} {
      error "the resolved constraints still hold $reason"
    }
  }
  set handle [open $::env(RESOLVED) w]
  puts $handle $text
  close $handle
}
