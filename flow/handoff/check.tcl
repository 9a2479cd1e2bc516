source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/libraries.tcl
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set liberty $::env(LIBERTY)
set suffix [string tolower $corner]
set folder $::env(HANDOFF)
sta::set_thread_count $::env(THREADS)

# FIGURES IN THE README
set expected {}
set expected_clocks {}
set handle [open $folder/readme.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^(func|shift)\s+(SS|TT|FF)\s+(edited|kit)\s+(\S+)\s+(\S+)\s+(.*)$} $line -> row_mode row_corner \
      row_liberty setup hold findings]} {
    if {$row_mode eq $mode && $row_corner eq $corner && $row_liberty eq $liberty} {
      set expected [dict create setup $setup hold $hold findings $findings]
    }
  } elseif {[regexp {^(func|shift)\s+(\S+)\s+([0-9.]+)\s+(.+)$} $line -> row_mode name period sources]} {
    if {$row_mode eq $mode} {
      lappend expected_clocks "$name $period $sources"
    }
  }
}
close $handle
if {![dict size $expected] || ![llength $expected_clocks]} {
  error "$folder/readme.txt has no timing row or no clock for $mode at $corner with the $liberty Liberty"
}
set expected_clocks [lsort $expected_clocks]

# OBJECTS THAT MATCH NOTHING
# OpenSTA only warns when a name in the SDC matches nothing, so every query without -quiet is counted here.
namespace eval handoff_check {
  variable unmatched {}
}
foreach command {get_clocks get_ports get_pins get_cells get_nets get_lib_cells} {
  rename ::$command ::handoff_check::real_$command
  proc ::$command {args} [format {
    set found [uplevel 1 [linsert $args 0 ::handoff_check::real_%1$s]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::handoff_check::unmatched "%1$s $args"
    }
    return $found
  } $command]
}

# KIT AND HAND-OFF
read_handoff_libraries $corner $liberty $::env(OUT) $::env(SLICE_HANDOFF)/srx_slice_$suffix.lib
read_verilog $folder/$design.v
link_design $design
read_spef $folder/$design.spef
read_sdc $folder/$design.$mode.$suffix.sdc

# FIGURES OF THIS SESSION
set clocks {}
foreach clock [all_clocks] {
  set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
  lappend clocks [format "%s %g %s" [get_name $clock] [get_property $clock period] [join $sources ", "]]
}
set clocks [lsort $clocks]
sta::redirect_string_begin
check_setup -verbose
set findings {}
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {^Warning: (.*)$} $line -> finding]} {
    lappend findings $finding
  }
}
set findings [expr {[llength $findings] ? [join $findings " "] : "clean"}]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# VERDICT
# The readme gives slack to 0.001 ps.
puts [format "%s %s %s %s: worst setup %.3f ps, hold %.3f ps, check_setup %s" $design $mode $corner $liberty $setup \
  $hold $findings]
puts [format "readme: worst setup %s ps, hold %s ps, check_setup %s" \
  [dict get $expected setup] [dict get $expected hold] [dict get $expected findings]]
puts "clocks: [join $clocks {; }]"
set misses {}
foreach name [lsort -unique $::handoff_check::unmatched] {
  lappend misses "$name matches nothing"
}
if {$clocks ne $expected_clocks} {
  lappend misses "clocks differ from the readme ([join $expected_clocks {; }])"
}
if {$findings ne [dict get $expected findings]} {
  lappend misses "check_setup differs from the readme"
}
foreach check {setup hold} {
  if {abs([set $check] - [dict get $expected $check]) > 0.0015} {
    lappend misses "worst $check differs from the readme"
  }
}
if {[llength $misses]} {
  puts "FAIL: [join $misses {; }]"
} else {
  puts PASS
}
