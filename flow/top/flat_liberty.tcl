source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../checks/spef_join.tcl
source [file dirname [info script]]/../checks/flat_setup.tcl

set corner $::env(CORNER)
set suffix [string tolower $corner]
set out $::env(OUT)
sta::set_thread_count $::env(THREADS)
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name: '$::env($name)' is not readable"
  }
}
file mkdir $out

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count the driving cell of the clock ports into every arc, so the model is written from
# copies of the constraints without set_driving_cell.
set sdc_folder $out/flat_sdc_$suffix
file mkdir $sdc_folder
foreach name {srx_top.func.sdc srx_top.common.sdc} {
  set handle [open constraints/$name]
  set lines [split [read $handle] \n]
  close $handle
  set handle [open $sdc_folder/$name w]
  puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $handle
}

# FLAT DESIGN
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_liberty $sram_lib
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
set joined [write_boundary_spef $::env(TOP_SPEF) $::env(SLICE_SPEF) $slices $out/flat_$suffix.boundary.spef]

# The port loads that the SDC sets after the SPEF are timed right only once the top's SPEF is read again. The
# boundary nets come last, so that the top's halves do not replace them.
set clock_tree_built 1
read_sdc $sdc_folder/srx_top.func.sdc
read_spef $::env(TOP_SPEF)
read_spef $out/flat_$suffix.boundary.spef
set unannotated [check_boundary_annotation $slices $joined]
set exceptions [apply_slice_exceptions $slices func [slice_exceptions $::env(SLICE_SDC)]]
puts "parasitics: $unannotated drivers unannotated, [llength $joined] slice pins joined; $exceptions slice exceptions"

# The model is written under a name of its own, so that a session that stops leaves no view behind.
set lib $out/srx_top_$suffix.lib
set early_lib $out/srx_top_${suffix}_early.lib
file delete $lib $early_lib
write_timing_model -library_name srx_top_$suffix -cell_name srx_top $out/srx_top_$suffix.model.lib

# FLAT PORT TIMES
# write_timing_model sets the derates aside, and the model is written without the port drivers. The flat design is
# timed under the model's settings, with the drivers, and with the drivers and derates: each setting needs one full
# timing update, not a path search per input. Arrival and required times at a port are those before its driver.
# A driver set after the SPEF leaves its port's net without parasitics, so both SPEF files are read again.
proc worst_time {pin rf side kind} {
  set smallest [expr {($kind eq "required") == ($side eq "max")}]
  set worst ""
  set iterator [[lindex [$pin vertices] 0] path_iterator $rf $side]
  while {[$iterator has_next]} {
    set value [expr {[[$iterator next] $kind] * 1e12}]
    if {abs($value) < 1e20 && ($worst eq "" || ($smallest ? $value < $worst : $value > $worst))} {
      set worst $value
    }
  }
  $iterator finish
  return $worst
}

proc flat_times {} {
  sta::find_requireds
  set times [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach rf {rise fall} {
      foreach side {min max} {
        dict set times [get_full_name $port],$rf,$side [worst_time [sta::get_port_pin $port] $rf $side required]
      }
    }
  }
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      foreach side {min max} {
        dict set times [get_full_name $port],$rf,$side [worst_time [sta::get_port_pin $port] $rf $side arrival]
      }
    }
  }
  return $times
}

proc constraint_lines {pattern} {
  set lines {}
  foreach name {srx_top.func.sdc srx_top.common.sdc} {
    set handle [open constraints/$name]
    set lines [concat $lines [lsearch -all -inline -regexp [split [read $handle] \n] $pattern]]
    close $handle
  }
  return $lines
}

proc read_lines {lines file} {
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  read_sdc $file
}

set start [clock seconds]
unset_timing_derate
set model_times [flat_times]
read_lines [constraint_lines {^\s*set_driving_cell}] $sdc_folder/drivers.sdc
read_spef $::env(TOP_SPEF)
read_spef $out/flat_$suffix.boundary.spef
set driven_times [flat_times]
# Only the constraints' top-level derates: the slice views' derates stand in a loop over the views' cells, which a
# flat session does not hold, and its lines alone do not read.
read_lines [constraint_lines {^set_timing_derate}] $sdc_folder/derates.sdc
set derated_times [flat_times]
puts "flat port times: three settings in [expr {[clock seconds] - $start}] s"

# THE MODEL AS A CHIP READS IT
# A chip's session adds a BUFx4 delay at every pin of the model, into the pin's capacitance and the port's load,
# and derates the model's delay arcs but not its checks. The model is therefore placed in a cell of its own with
# the constraints' drivers and loads, to read the drivers' delays with the derates and each output's arrival
# without them.
set clocks [lmap clock [all_clocks] {
  list [get_name $clock] [get_property $clock period] [get_name [lindex [get_property $clock sources] 0]]
}]
set ranges [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
    set high $bit
    set low $bit
    if {[dict exists $ranges $name]} {
      lassign [dict get $ranges $name] direction high low
    }
    dict set ranges $name [list $direction [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
  } else {
    dict set ranges $name [list $direction "" ""]
  }
}
set declarations {}
foreach {name range} $ranges {
  lassign $range direction high low
  lappend declarations [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
}
set wrapper $out/srx_top_$suffix.ports.v
set handle [open $wrapper w]
puts $handle "module srx_top_ports ([join [dict keys $ranges] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  srx_top_chip u_top ([join [lmap name [dict keys $ranges] {string cat . $name ( $name )}] {, }]);"
puts $handle endmodule
close $handle

# The model's cell is read under a name of its own, because the flat netlist's module srx_top is still loaded.
set handle [open $out/srx_top_$suffix.model.lib]
set model [read $handle]
close $handle
set handle [open $out/srx_top_$suffix.chip.lib w]
puts -nonewline $handle [regsub {cell \("srx_top"\)} [regsub {^library \((\w+)\)} $model {library (\1_chip)}] {cell ("srx_top_chip")}]
close $handle
read_liberty $out/srx_top_$suffix.chip.lib
file delete $out/srx_top_$suffix.chip.lib
read_verilog $wrapper
link_design srx_top_ports
foreach clock $clocks {
  lassign $clock name period source
  create_clock -name $name -period $period [get_ports $source]
}
set_propagated_clock [all_clocks]
set_input_delay 0 -clock [lindex $clocks 0 0] [all_inputs -no_clocks]
read_lines [constraint_lines {^\s*set_(driving_cell|load)}] $sdc_folder/chip_ports.sdc

proc chip_times {} {
  sta::find_requireds
  set times [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [get_pins u_top/$name]
    foreach rf {rise fall} {
      foreach side {min max} {
        set driven [worst_time $pin $rf $side arrival]
        set undriven [worst_time [sta::get_port_pin $port] $rf $side arrival]
        dict set times $name,$rf,$side [expr {$driven eq "" ? "" : $driven - $undriven}]
      }
    }
  }
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      foreach side {min max} {
        dict set times [get_full_name $port],$rf,$side [worst_time [sta::get_port_pin $port] $rf $side arrival]
      }
    }
  }
  return $times
}
set chip_times [chip_times]
read_sdc $sdc_folder/derates.sdc
set chip_derated_times [chip_times]

# MOVED CHECKS AND ARCS
# A check value moves by what the drivers and derates change in the flat required time at its input, less the
# chip's driver delays at the input and at the clock pin, late data and early clock for setup, early data and late
# clock for hold. A clock-to-output table moves by the difference between the flat arrival with the drivers and
# the chip's.
# A Liberty timing group carries one delay for each edge, so the early clock-to-output tables go into a library of
# their own, the same as the model in all else. A chip reads it as the min library of the corner (read_liberty -min
# in OpenSTA). A port that the model times and that no setting constrains keeps its value and is listed.
proc time_of {times key} {
  set value [dict get $times $key]
  if {$value eq ""} {
    error "no time for $key"
  }
  return $value
}

proc shift {pin rf side clock type} {
  upvar #0 model_times model driven_times driven derated_times derated chip_times chip \
    chip_derated_times chip_derated
  if {$type eq "arc"} {
    return [expr {[time_of $driven $pin,$rf,$side] - [time_of $chip $pin,$rf,$side]}]
  }
  set other [dict get {max min min max} $side]
  set required_shift [expr {[time_of $derated $pin,$rf,$side] - [time_of $model $pin,$rf,$side]}]
  set driver_shift [expr {[time_of $chip_derated $pin,$rf,$side] - [time_of $chip_derated $clock,rise,$other]}]
  return [expr {$side eq "max" ? -$required_shift - $driver_shift : $required_shift + $driver_shift}]
}

set handle [open $out/srx_top_$suffix.model.lib]
set lines [split [read $handle] \n]
close $handle
set report [open $out/flat_${suffix}_shifts.rpt w]
set arc_kinds {setup_rising {check max} hold_rising {check min} rising_edge {arc max}}
set pin ""
set related ""
set type ""
set rf ""
set edited {}
set early {}
set moved 0
set kept {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
    set type ""
    set side ""
    if {[dict exists $arc_kinds $timing_type]} {
      lassign [dict get $arc_kinds $timing_type] type side
    }
  }
  regexp {^\s*(rise|fall)_constraint} $line -> rf
  regexp {^\s*cell_(rise|fall)} $line -> rf
  if {[regexp {^\s*(rise|fall)_transition} $line]} {
    set rf ""
  }
  set early_line [regsub {^library \((\w+)\)} $line {library (\1_early)}]
  if {$type ne "" && $rf ne "" && [regexp {^(\s*values\(")([-0-9., ]+)("\);)$} $line -> head values tail]} {
    set sides [expr {$type eq "arc" ? {max min} : [list $side]}]
    set amounts {}
    foreach arc_side $sides {
      if {[catch {shift $pin $rf $arc_side $related $type} amount]} {
        lappend kept "$pin $rf $timing_type $related $arc_side"
        set amount 0
      }
      lappend amounts $amount
      puts $report [format "%s %s %s %s %s %.2f" $pin $rf $timing_type $related $arc_side $amount]
    }
    set late_values [lmap value [split $values ,] {format %.5f [expr {$value + [lindex $amounts 0]}]}]
    set early_values [lmap value [split $values ,] {format %.5f [expr {$value + [lindex $amounts end]}]}]
    set line $head[join $late_values ,]$tail
    set early_line $head[join $early_values ,]$tail
    incr moved
    set rf ""
  }
  lappend edited $line
  lappend early $early_line
}
close $report
if {[llength $kept]} {
  puts "kept as written, with no time under one of the settings: [join $kept {; }]"
}
foreach {file content} [list $lib $edited $early_lib $early] {
  set handle [open $file.part w]
  puts -nonewline $handle [join $content \n]
  close $handle
}
file rename -force $early_lib.part $early_lib
file rename -force $lib.part $lib
puts "moved: $moved check values and clock-to-output tables, [llength $kept] kept"
