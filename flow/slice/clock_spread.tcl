source [file dirname [info script]]/../open.tcl
set corner $::env(CORNER)
set suffix [string tolower $corner]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : $out}]
set view_lib $views/srx_slice_$suffix.lib
set top_sdc $::env(TOP_SDC)

# VIEW ARCS
# Every clock to output arc of the view, as a table over the load at the pin.
proc numbers {text} {
  return [regexp -all -inline {[-0-9.eE+]+} $text]
}

set arcs [dict create]
set handle [open $view_lib]
set pin ""
set related ""
set edge ""
set table ""
while {[gets $handle line] >= 0} {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    set edge [expr {$type eq "rising_edge" ? "launch" : ""}]
  }
  if {$edge ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
    set table $rf
  }
  if {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
    set index [numbers $text]
  }
  if {$table ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> text]} {
    dict set arcs $pin,$related,$table [list $index [numbers $text]]
    set table ""
  }
}
close $handle
if {[dict size $arcs] == 0} {
  error "$view_lib: no clock to output arc"
}

# Linear in the load, as the timer reads a table of one index, and carried on past either end.
proc arc_delay {table load} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  set upper 1
  while {$upper < $last && [lindex $index $upper] < $load} {
    incr upper
  }
  set x0 [lindex $index [expr {$upper - 1}]]
  set x1 [lindex $index $upper]
  set y0 [lindex $values [expr {$upper - 1}]]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# DERATES IN THE TOP'S CONSTRAINTS
set handle [open $top_sdc]
set text [read $handle]
close $handle
if {![regexp {(?n)^set slice_view_derates \{([0-9.]+) ([0-9.]+)\}$} $text -> top_early top_late]} {
  error "$top_sdc sets no slice_view_derates"
}

# SLICE WITH ITS OWN OCV
# The copies of the constraints that views.tcl wrote leave the clock pins with the ideal edge that the view was
# characterized with. The slice's own port drivers are put back afterwards for the second set of figures.
set ::env(SDC) $views/sdc_$suffix/srx_slice.func.sdc
if {![file readable $::env(SDC)]} {
  error "$::env(SDC) is missing; the views stage writes it"
}
read_views $corner
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF)

# The derates and the port drivers of the constraints, put back in steps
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
  if {[llength $found] == 0} {
    error "the slice's constraints have no line like '$pattern'"
  }
  return $found
}
set derate_lines [constraint_lines {^\s*set_timing_derate}]
set driver_lines [constraint_lines {^\s*set_driving_cell}]

# CLOCK PIN TO OUTPUT
# Early and late arrival of each output edge from a register, counted from the clock at its pin. A clock port's own
# arrival reads as zero with a port driver as well, so the driver's delay is taken as the change in arrival at the
# loads of the port's net from the ideal edge.
proc edge_at_loads {source side} {
  set times {}
  foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $source]]] {
    if {[string first / [get_full_name $load]] >= 0 && [get_property $load direction] eq "input"} {
      lappend times [get_property $load arrival_${side}_rise]
    }
  }
  return [tcl::mathfunc::$side {*}$times]
}

proc clock_to_output {port rf side} {
  global driver_delay
  set found {}
  foreach path_end [find_timing_paths -${rf}_to $port -path_delay $side] {
    set start [get_property $path_end startpoint]
    if {[string first / [get_full_name $start]] < 0} {
      continue
    }
    set key [get_full_name [lindex [get_property [get_property $path_end startpoint_clock] sources] 0]]
    set arrival [expr {[get_property [lindex [get_property $path_end points] end] arrival] \
      - [dict get $driver_delay $key,$side]}]
    if {![dict exists $found $key] || ($side eq "min" ? $arrival < [dict get $found $key] : $arrival > [dict get $found $key])} {
      dict set found $key $arrival
    }
  }
  return $found
}

set clock_pins {}
foreach clock [all_clocks] {
  lappend clock_pins {*}[get_property $clock sources]
}
set outputs [get_ports [all_outputs]]
set times [dict create]
set ideal_edge [dict create]
unset_timing_derate
foreach edge {nominal ideal driven} {
  switch $edge {
    ideal {
      foreach line $derate_lines {
        eval $line
      }
    }
    driven {
      foreach line $driver_lines {
        eval $line
      }
    }
  }
  set driver_delay [dict create]
  foreach source $clock_pins {
    foreach side {min max} {
      set key [get_full_name $source],$side
      set time [edge_at_loads $source $side]
      if {$edge ne "driven"} {
        dict set ideal_edge $key $time
      }
      dict set driver_delay $key [expr {$time - [dict get $ideal_edge $key]}]
    }
  }
  foreach port $outputs {
    foreach rf {rise fall} {
      foreach side {min max} {
        dict for {clock arrival} [clock_to_output $port $rf $side] {
          dict set times [get_full_name $port],$clock,$rf $edge,$side $arrival
        }
      }
    }
  }
}

# RATIOS
# The view's arc is the slice's nominal late timing at the ideal edge, so the spread is counted from that. The top
# gives each arc one derate each way, so what it needs is the lowest ratio of early arrival to the arc over every
# output edge, and the highest of late arrival to the arc. Where the arc itself is off the nominal timing, the two
# ratios differ.
set rows [open $out/clock_spread_$suffix.txt w]
puts $rows "# port clock edge load_ff arc_ps nominal_min nominal_max early_ideal early_driven late_ideal late_driven\
  spread_early spread_late early_ratio late_ratio"
foreach name {spread_early arc_early} {
  set $name {INF ""}
}
foreach name {spread_late arc_late} {
  set $name {-INF ""}
}
set missing {}
proc keep {name value key side} {
  upvar $name extreme
  if {$side eq "min" ? $value < [lindex $extreme 0] : $value > [lindex $extreme 0]} {
    set extreme [list $value $key]
  }
}
set arc_errors {}
dict for {key figures} $times {
  lassign [split $key ,] name clock rf
  if {![dict exists $arcs $name,$clock,$rf]} {
    lappend missing $key
    continue
  }
  set load [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]
  set arc [arc_delay [dict get $arcs $name,$clock,$rf] $load]
  set nominal [dict get $figures nominal,max]
  set early [tcl::mathfunc::min [dict get $figures ideal,min] [dict get $figures driven,min]]
  set late [tcl::mathfunc::max [dict get $figures ideal,max] [dict get $figures driven,max]]
  lappend arc_errors [expr {$nominal / $arc}]
  keep spread_early [expr {$early / $nominal}] $key min
  keep spread_late [expr {$late / $nominal}] $key max
  keep arc_early [expr {$early / $arc}] $key min
  keep arc_late [expr {$late / $arc}] $key max
  puts $rows [format "%s %s %s %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.4f %.4f %.4f %.4f" $name $clock $rf $load \
    $arc [dict get $figures nominal,min] $nominal [dict get $figures ideal,min] [dict get $figures driven,min] \
    [dict get $figures ideal,max] [dict get $figures driven,max] [expr {$early / $nominal}] \
    [expr {$late / $nominal}] [expr {$early / $arc}] [expr {$late / $arc}]]
}
close $rows
if {[llength $missing] > 0} {
  error "no view arc for [llength $missing] output edges, first [lindex $missing 0]"
}
set unmeasured [lsearch -all -inline -not -exact [lmap key [dict keys $arcs] {dict exists $times $key}] 1]
if {[llength $unmeasured] > 0} {
  error "[llength $unmeasured] of the view's clock to output arcs have no path in the slice"
}

# DERATES FOR THE TOP
# The top derates the view's arc, which lies a little below the nominal timing, so each derate covers the wider of
# the spread and the arrival against the arc. It gets a margin of 0.005 and is rounded outward to the next 0.005.
set margin 0.005
set early_factor [tcl::mathfunc::min [lindex $spread_early 0] [lindex $arc_early 0]]
set late_factor [tcl::mathfunc::max [lindex $spread_late 0] [lindex $arc_late 0]]
set early_derate [expr {floor(($early_factor - $margin) * 200) / 200}]
set late_derate [expr {ceil(($late_factor + $margin) * 200) / 200}]
set arc_errors [lsort -real $arc_errors]
set report [open $out/clock_spread_$suffix.rpt w]
puts $report "Clock pin to output of srx_slice at $corner against the view's arc ($view_lib)"
puts $report [format "output edges     %d" [dict size $times]]
puts $report [format "nominal to arc   %.4f to %.4f" [lindex $arc_errors 0] [lindex $arc_errors end]]
puts $report [format "spread early     %.4f at %s" {*}$spread_early]
puts $report [format "spread late      %.4f at %s" {*}$spread_late]
puts $report [format "derates          early %.3f late %.3f (margin %.3f)" $early_derate $late_derate $margin]
puts $report [format "early to arc     %.4f at %s" {*}$arc_early]
puts $report [format "late to arc      %.4f at %s" {*}$arc_late]
puts $report [format "top derates      early %.3f late %.3f (%s)" $top_early $top_late $top_sdc]
set faults {}
if {[lindex $spread_early 0] < $top_early} {
  lappend faults [format "spread early %.4f at %s is below the top's %.3f" {*}$spread_early $top_early]
}
if {[lindex $spread_late 0] > $top_late} {
  lappend faults [format "spread late %.4f at %s is above the top's %.3f" {*}$spread_late $top_late]
}
if {[lindex $arc_early 0] < $top_early} {
  lappend faults [format "early %.4f of the arc at %s is below the top's %.3f" {*}$arc_early $top_early]
}
if {[lindex $arc_late 0] > $top_late} {
  lappend faults [format "late %.4f of the arc at %s is above the top's %.3f" {*}$arc_late $top_late]
}
if {[llength $faults] == 0} {
  puts $report PASS
} else {
  puts $report "FAIL: [join $faults {; }]"
}
close $report
puts [read [set handle [open $out/clock_spread_$suffix.rpt]]][close $handle]
