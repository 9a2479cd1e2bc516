source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../checks/spef_join.tcl
source [file dirname [info script]]/../checks/flat_setup.tcl

set kind $::env(KIND)
set corner $::env(CORNER)
set suffix [string tolower $corner]
set out $::env(OUT)
set folder $::env(HANDOFF)
sta::set_thread_count $::env(THREADS)
set sdc $folder/srx_top.func.$suffix.sdc
set input_files [list $sdc]
if {$kind eq "liberty"} {
  lappend input_files $folder/srx_top.v $::env(LIBERTY) $::env(EARLY_LIBERTY)
} elseif {$kind eq "flat"} {
  foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF} {
    lappend input_files $::env($name)
  }
} else {
  error "KIND is '$kind', not liberty or flat"
}
foreach file $input_files {
  if {![file readable $file]} {
    error "'$file' is not readable"
  }
}
file mkdir [file dirname $out]

# LIBRARIES
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_liberty $sram_lib

# DESIGN
# The Liberty is timed as a chip team would place it: one instance of srx_top in a cell whose ports have the same
# names, read with the hand-off's own constraints at the corner, and the early Liberty as the min library.
set kept 0
set dropped 0
set slices {}
for {set index 0} {$index < 8} {incr index} {
  lappend slices u_slice$index
}
if {$kind eq "liberty"} {
  read_liberty $::env(LIBERTY)
  read_liberty -min $::env(EARLY_LIBERTY)
  set handle [open $folder/srx_top.v]
  set header ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(wire|[A-Za-z_]\w*\s+[\\A-Za-z_])} $line] && ![regexp {^\s*(input|output|inout)\M} $line] &&
        $header ne ""} {
      break
    }
    append header $line \n
  }
  close $handle
  if {![regexp {module srx_top\s*\(([^;]*)\);(.*)$} $header -> port_list declarations]} {
    error "$folder/srx_top.v has no srx_top module header"
  }
  set connections [lmap port [split [string map {" " "" \n ""} $port_list] ,] {string cat . $port ( $port )}]
  set wrapper $out.wrapper.v
  set handle [open $wrapper w]
  puts $handle "module srx_top_ports ($port_list);[string trimright $declarations]\n srx_top u_top ([join $connections {, }]);\nendmodule"
  close $handle
  read_verilog $wrapper
  link_design srx_top_ports

  # Commands on the block's own cells, pins and nets have nothing to bind to here, and the model carries them.
  # Any command that is not known to be about clocks or ports stops the session.
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set port_commands {create_clock set_propagated_clock set_clock_uncertainty set_case_analysis set_input_delay
    set_output_delay set_load set_driving_cell set_timing_derate}
  set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set word [lindex [regexp -inline {^\s*([^\s#]\S*)} $command] 1]
    if {$word eq "" || $word eq "current_design"} {
    } elseif {$word in $exception_commands && [regexp {get_(cells|pins|nets)} $command]} {
      incr dropped
    } elseif {$word in $port_commands || $word in $exception_commands} {
      uplevel #0 $command
      incr kept
    } else {
      error "$sdc: '$word' is not a command on clocks or ports"
    }
    set command ""
  }
  set slice_exceptions 0
} else {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(SLICE_NETLIST)
  link_design srx_top
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  set joined [write_boundary_spef $::env(TOP_SPEF) $::env(SLICE_SPEF) $slices $out.boundary.spef]
  read_sdc $sdc
  read_spef $::env(TOP_SPEF)
  read_spef $out.boundary.spef
  check_boundary_annotation $slices $joined
  set slice_exceptions [apply_slice_exceptions $slices func [slice_exceptions $::env(SLICE_SDC)]]
  set kept all
}

# PORT GROUPS
proc port_group {name} {
  foreach {group pattern} {
    samples {^adc_data\[}
    fec {^(fec_data\[\d+\]|fec_valid)$}
    freeze {^fec_freeze$}
    ahb {^(hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready|hresetn|hrdata\[\d+\]|hreadyout|hresp|irq)$}
    scan {^scan_(in|out)\[}
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return ""
}

proc slack_text {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.2f $value]
  }
  return INF
}

# RESULTS
# Slack in ps at every port of the groups. Every line starts with its kind, and the last line is 'end'.
set data [open $out.txt w]
puts $data "session $kind func $corner"
foreach file $input_files {
  puts $data "input [file normalize $file]"
}
puts $data "constraints $kept kept $dropped dropped slice_exceptions $slice_exceptions"
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set group [port_group $name]
  if {$group eq ""} {
    continue
  }
  # An input that drives nothing (htrans[0]) is an endpoint of its own in the flat netlist, with a slack that
  # belongs to no path, so it counts as untimed.
  set pin [sta::get_port_pin $port]
  set slacks [list [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
    set slacks {INF INF}
  }
  puts $data "port $name $group [get_property $port direction] [join $slacks]"
  incr count
}
puts $data "ports $count"
puts $data end
close $data
