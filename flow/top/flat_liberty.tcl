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
file delete $lib
write_timing_model -library_name srx_top_$suffix -cell_name srx_top $out/srx_top_$suffix.model.lib

# DERATES ON THE INPUT CHECKS
# write_timing_model sets every derate aside while it runs, and a derate on the model's cell moves its delay arcs
# but not its checks. Each setup and hold value at an input is therefore moved by what the derates add to the
# margin of that input's worst path to the check's clock, timed here with them and again without them.
proc check_margin {port rf side clock endpoint} {
  set path_end [lindex [find_timing_paths -${rf}_from $port -to $endpoint -path_delay $side] 0]
  if {$path_end eq "" || !([$path_end is_check] || [$path_end is_path_delay])} {
    error "no $side path from [get_full_name $port] ($rf) to $endpoint"
  }
  set points [get_property $path_end points]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set latency [expr {[$path_end target_clk_delay] * 1e12}]
  set check [expr {[$path_end margin] * 1e12}]
  return [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
}

# Every clock port reaches its registers through the top alone, so a check's clock names its port.
set clock_ports [dict create]
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_name [lindex [get_property $clock sources] 0]]
}

# One search from each input edge gives the worst setup and hold path to every clock, which are the path groups.
# The ports' maximum delays to their synchronizers are moved like the checks. A search frees the path ends of the
# one before it, so each search's ends are read out before their margins are timed.
set paths {}
foreach port [all_inputs -no_clocks] {
  foreach rf {rise fall} {
    set ends {}
    foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 \
        -endpoint_path_count 1] {
      if {([$path_end is_check] || [$path_end is_path_delay]) && [$path_end target_clk] ne "NULL"} {
        lappend ends [list [$path_end min_max] [get_name [$path_end target_clk]] [get_full_name [$path_end pin]]]
      }
    }
    foreach end $ends {
      lassign $end side clock endpoint
      lappend paths [list $port $rf $side $clock $endpoint [check_margin $port $rf $side $clock $endpoint]]
    }
  }
}

unset_timing_derate
set shifts [dict create]
set report [open $out/flat_${suffix}_derates.rpt w]
foreach path $paths {
  lassign $path port rf side clock endpoint derated
  set shift [expr {$derated - [check_margin $port $rf $side $clock $endpoint]}]
  set key [get_full_name $port],$rf,$side,[dict get $clock_ports $clock]
  if {![dict exists $shifts $key] || $shift > [dict get $shifts $key]} {
    dict set shifts $key $shift
  }
  puts $report [format "%s %s %s %s %s %.2f" [get_full_name $port] $rf [dict get {max setup min hold} $side] \
    $clock $endpoint $shift]
}
close $report

# SHIFTED CHECK VALUES
set handle [open $out/srx_top_$suffix.model.lib]
set lines [split [read $handle] \n]
close $handle
set pin ""
set related ""
set side ""
set rf ""
set edited {}
set moved 0
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    set side [expr {[string match setup_* $type] ? "max" : [string match hold_* $type] ? "min" : ""}]
  }
  regexp {^\s*(rise|fall)_constraint} $line -> rf
  if {$side ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set key $pin,$rf,$side,$related
    if {![dict exists $shifts $key]} {
      error "$lib: no derated margin for $key"
    }
    set line [format "%s%.5f%s" $head [expr {$value + [dict get $shifts $key]}] $tail]
    incr moved
  }
  lappend edited $line
}
set handle [open $lib.part w]
puts -nonewline $handle [join $edited \n]
close $handle
file rename -force $lib.part $lib
puts "derates: [llength $paths] worst paths timed, $moved check values moved"
