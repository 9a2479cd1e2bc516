source [file dirname [info script]]/../open.tcl
set corner $::env(CORNER)
set suffix [string tolower $corner]

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count the driving cell of the clock ports into every arc, so the views are written
# from copies of the constraints without set_driving_cell.
file mkdir $out/sdc_$suffix
foreach name {srx_slice.func.sdc srx_slice.common.sdc} {
  set handle [open constraints/$name]
  set lines [split [read $handle] \n]
  close $handle
  set handle [open $out/sdc_$suffix/$name w]
  puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $handle
}
set ::env(SDC) $out/sdc_$suffix/srx_slice.func.sdc

read_views $corner
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF)

# INPUT EDGES
# The view's checks are single values, so setup is taken at the kit's max_transition (320 ps), about the slowest
# edge that the top can bring to a pin on a long net, and hold keeps the ideal edge, which is the early case.
set_input_transition -max 320 [all_inputs -no_clocks]

write_timing_model -library_name srx_slice_$suffix -cell_name srx_slice $out/srx_slice_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/srx_slice.lef
}

# SLICE SLACK
# Timing is updated only after the model is written. Written after an update, the model's clock to output arcs
# came out about 8 ps longer at SS (nbr_out). The report keeps the ideal edges at every input.
set_input_transition 0 [all_inputs -no_clocks]
report_worst_slack -max > $out/views_$suffix.rpt
report_worst_slack -min >> $out/views_$suffix.rpt
set_input_transition -max 320 [all_inputs -no_clocks]

# SLICE DERATES ON THE INPUT CHECKS
# write_timing_model sets every derate aside while it runs, and the top derates the view's delay arcs but not its
# checks. Each setup and hold value at an input is therefore moved by what the derates add to the margin of that
# input's worst path, which is timed here with them and again without them.
proc check_margin {port rf side endpoint {clock_offsets {}}} {
  set path_end [lindex [find_timing_paths -${rf}_from $port -to $endpoint -path_delay $side] 0]
  set points [get_property $path_end points]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set clock [expr {[$path_end target_clk_delay] * 1e12}]
  set check [expr {[$path_end margin] * 1e12}]
  set clock_port [get_name [lindex [get_property [$path_end target_clk] sources] 0]]
  if {[dict exists $clock_offsets $clock_port,$side]} {
    set clock [expr {$clock - [dict get $clock_offsets $clock_port,$side]}]
  }
  return [list $clock_port [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]]
}

set paths {}
foreach port [get_ports [all_inputs -no_clocks]] {
  foreach rf {rise fall} {
    foreach side {max min} {
      set path_end [lindex [find_timing_paths -${rf}_from $port -path_delay $side] 0]
      if {$path_end ne "" && [$path_end is_check]} {
        lappend paths [list $port $rf $side [$path_end pin] [lindex [check_margin $port $rf $side [$path_end pin]] 1]]
      }
    }
  }
}

unset_timing_derate
set nominal_margins {}
foreach path $paths {
  lassign $path port rf side endpoint
  lappend nominal_margins [check_margin $port $rf $side $endpoint]
}

# CLOCK EDGE AT THE PINS
# The ideal clock edge at the pins is the kind case for hold, because a slower edge makes the tree later. The
# derated margins are therefore taken again with the slice's own port driver on its clock pins, less the driver's
# delay, and each check keeps the larger margin of the two edges.
proc constraint_lines {pattern} {
  set found {}
  foreach name {srx_slice.func.sdc srx_slice.common.sdc} {
    set handle [open constraints/$name]
    foreach line [split [read $handle] \n] {
      if {[regexp $pattern $line]} {
        lappend found $line
      }
    }
    close $handle
  }
  return $found
}

proc edge_at_loads {port side} {
  set times {}
  foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $port]]] {
    if {[string first / [get_full_name $load]] >= 0 && [get_property $load direction] eq "input"} {
      lappend times [get_property $load arrival_${side}_rise]
    }
  }
  return [tcl::mathfunc::$side {*}$times]
}

foreach line [constraint_lines {^\s*set_timing_derate}] {
  eval $line
}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_property $clock sources]
}
set ideal_edges [dict create]
foreach clock_pin $clock_ports {
  foreach side {min max} {
    dict set ideal_edges [get_full_name $clock_pin],$side [edge_at_loads $clock_pin $side]
  }
}
set drivers [constraint_lines {^\s*set_driving_cell}]
if {[llength $drivers] != 1 || ![regexp {(-lib_cell \S+ -pin \S+)} [lindex $drivers 0] -> driver]} {
  error "the slice's constraints do not set one port driver: $drivers"
}
foreach clock_pin $clock_ports {
  set_driving_cell {*}$driver [get_ports [get_full_name $clock_pin]]
}
# A setup check's capture clock is the early one, and a hold check's the late one.
set clock_offsets [dict create]
foreach clock_pin $clock_ports {
  set name [get_full_name $clock_pin]
  foreach {side clock_side} {max min min max} {
    dict set clock_offsets $name,$side \
      [expr {[edge_at_loads $clock_pin $clock_side] - [dict get $ideal_edges $name,$clock_side]}]
  }
}

set shifts [dict create]
set report [open $out/views_${suffix}_derates.rpt w]
foreach path $paths nominal_margin $nominal_margins {
  lassign $path port rf side endpoint ideal
  lassign $nominal_margin clock_port nominal
  set driven [lindex [check_margin $port $rf $side $endpoint $clock_offsets] 1]
  set derated [tcl::mathfunc::max $ideal $driven]
  dict set shifts [get_full_name $port],$rf,$side,$clock_port [expr {$derated - $nominal}]
  puts $report [format "%s %s %s %s %s %.2f %.2f" [get_full_name $port] $rf [dict get {max setup min hold} $side] \
    $clock_port [get_full_name $endpoint] [expr {$ideal - $nominal}] [expr {$driven - $nominal}]]
}
close $report

# SHIFTED CHECK VALUES
set lib $out/srx_slice_$suffix.lib
set handle [open $lib]
set lines [split [read $handle] \n]
close $handle
set pin ""
set related ""
set side ""
set rf ""
set edited {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    set side [expr {$type eq "setup_rising" ? "max" : $type eq "hold_rising" ? "min" : ""}]
  }
  regexp {^\s*(rise|fall)_constraint} $line -> rf
  if {$side ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set key $pin,$rf,$side,$related
    if {![dict exists $shifts $key]} {
      error "$lib: no derated margin for $key"
    }
    set line [format "%s%.5f%s" $head [expr {$value + [dict get $shifts $key]}] $tail]
  }
  lappend edited $line
}
set handle [open $lib w]
puts -nonewline $handle [join $edited \n]
close $handle
