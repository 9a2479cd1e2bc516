source [file dirname [info script]]/../open.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/libraries.tcl
set corner $::env(CORNER)

# FINAL LAYOUT AND CONSTRAINTS
# The project's constraints are resolved with the edited sequential Liberty. With the kit's own files the flops
# behind clock gates are unclocked in shift mode, and at_mean_arrival would pick its register from the others.
set slice_view ""
if {$design eq "srx_top"} {
  set slice_view $::env(SLICE_VIEWS)/srx_slice_$corner.lib
  if {![file exists $slice_view]} {
    error "no slice view for $corner in $::env(SLICE_VIEWS)"
  }
}
source $platform/liberty_suppressions.tcl
read_handoff_libraries $corner $::env(LIBERTY) [file rootname $::env(SUMMARY)] $slice_view
read_db $::env(IN)
set ::clock_tree_built 1

# at_mean_arrival picks its register as the SDC is read, so the SPEF comes first, as in sign-off. Without it the
# register nearest the mean can lie far from the extracted mean. Port loads that the SDC sets are timed right only
# once the SPEF is read again.
read_spef $::env(SPEF)
read_constraints
read_spef $::env(SPEF)
write_constraint_summary $::env(SUMMARY)

# RESOLVED CONSTRAINTS
# write_sdc keeps a port delay's reference pin, which names a register inside this layout. Such a delay is written
# against its clock alone, with the pin's clock arrival at this corner as a number: OpenSTA adds the late arrival
# to a -max and the early one to a -min input delay, and takes them off an output delay's required time.
if {[info exists ::env(RESOLVED)]} {
  if {$::env(LIBERTY) ne "edited"} {
    error "the constraints are resolved with the edited Liberty only"
  }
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
    "# from a register's clock arrival carries that arrival at $corner, timed with the kit's Liberty edited as the" \
    "# readme gives, so that the flops behind clock gates count in shift mode."]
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
