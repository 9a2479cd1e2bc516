source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/spef_join.tcl
source [file dirname [info script]]/flat_setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
sta::set_thread_count $::env(THREADS)
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name: '$::env($name)' is not readable"
  }
}
file mkdir [file dirname $out]

# FLAT DESIGN
read_check_libraries $corner $out
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design srx_top

set slices {}
for {set index 0} {$index < 8} {incr index} {
  lappend slices u_slice$index
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
set joined [write_boundary_spef $::env(TOP_SPEF) $::env(SLICE_SPEF) $slices $out.boundary.spef]

# TOP CONSTRAINTS
# The port loads that the SDC sets after the SPEF are timed right only once the top's SPEF is read again. The
# boundary nets come last, so that the top's halves do not replace them.
set clock_tree_built 1
set references [read_top_constraints $slices $::env(TOP_SDC)]
puts "port budget references: $references"
read_spef $::env(TOP_SPEF)
read_spef $out.boundary.spef
set unannotated [check_boundary_annotation $slices $joined]
puts "parasitics: $unannotated drivers unannotated, none partly, [llength $joined] slice pins joined"

# SLICE EXCEPTIONS
set exceptions [apply_slice_exceptions $slices $mode [slice_exceptions $::env(SLICE_SDC)]]

# RESULTS
# Times are in ps. Every line starts with its kind, and the last line is 'end'.
set data [open $out.txt w]
puts $data "session $mode $corner slice_exceptions $exceptions"
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF} {
  puts $data "input [string tolower $name] [file normalize $::env($name)]"
}
puts $data [format "slack setup %.2f %.2f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $data [format "slack hold %.2f %.2f" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Paths that cross a slice boundary, the worst ten of each check with distinct endpoints. The slices' clock pins
# are left out of the filter, because with them the search ran for more than 40 minutes in shift mode.
set boundary {}
foreach pin [get_pins [lmap slice $slices {string cat $slice /*}]] {
  set clock 0
  foreach leaf [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[sta::is_clock $leaf]} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend boundary $pin
  }
}
foreach {check delay} {setup max hold min} {
  sta::redirect_file_begin ${out}_boundary_$check.json
  report_checks -through $boundary -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format json
  sta::redirect_file_end
}

sta::redirect_file_begin ${out}_paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout}
sta::redirect_file_end

proc latency_line {kind name pin} {
  format "%s %s %s %.2f %.2f" $kind $name [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]
}

# CLOCKS
# A flop whose clock pin sees no edge is untimed, and is counted so that the check fails on it. Clock gates and
# SRAM ports are no flops and are not counted.
set flop_pattern {^(DFF|SDF|ASYNC_DFF)}
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[regexp $flop_pattern [get_property [get_cells -of_objects $pin] ref_name]] &&
      ![finite [get_property $pin arrival_max_rise]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts $data "unclocked [llength $unclocked] [lindex $unclocked 0]"

# Clocks of the mode, and the constant that case analysis leaves on each clock gate's test enable (SE)
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $data "clock $clock"
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]
  puts $data "test_enable $name [sta::pin_sim_logic_value [get_pins $name/SE]]"
}

# Only the functional mode has the clocks of the specification's limits.
if {$mode ne "func"} {
  puts $data end
  close $data
  exit
}

# Latency is the arrival of the rising edge at a flop's clock pin, late and early, from the clock's port.
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[regexp $flop_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
      puts $data [latency_line latency $clock $pin]
    }
  }
}

# A copy of a regional gate made by the tree builder keeps the gate's name inside its own, so it is listed too and
# the check finds more than ten.
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]
  if {[string match *u_clocks.u_gate_*.u_icg $name]} {
    puts $data [latency_line gate $name [get_pins $name/GCLK]]
  }
  set enable [get_pins $name/ENA]
  puts $data [format "enable %s %s %s" $name [get_property $enable slack_max] [get_property $enable slack_min]]
}
puts $data end
close $data
