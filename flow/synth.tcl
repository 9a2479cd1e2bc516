yosys -import
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/synth_map.tcl

set design $::env(DESIGN)
set out $::env(OUT)
file mkdir $out

# CELL VIEWS
set ss_libs [liberty_files SS]
set macro_libs {}
if {$design eq "srx_top"} {
  lappend macro_libs $sram_lib
}
foreach lib [concat $ss_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
# Hardened slices and the SRAM macro stay black boxes at the top. Modules named in KEEP_APART are read on
# their own first and kept as modules until mapping is done, so that no optimization merges them with
# the logic around them.
set keep_apart [split [string trim [expr {[info exists ::env(KEEP_APART)] ? $::env(KEEP_APART) : ""}]]]
foreach module $keep_apart {
  read_slang --top $module -D SYNTHESIS --ignore-assertions {*}$::env(RTL)
  setattr -mod -set keep_hierarchy 1 $module
}
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach module [concat [split [string trim [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]]] $keep_apart] {
  if {$module ne ""} {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Without the adder map the carry chains come from the Kogge-Stone map and ABC sizes them for delay.
synth -flatten -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Full and half adders from the platform's map, when asked for
if {[info exists ::env(ADDER_MAP)] && $::env(ADDER_MAP) ne ""} {
  extract_fa
  techmap -map $::env(ADDER_MAP)
  techmap
  opt -fast -purge
}
tee -o $out/synth_generic.txt stat

# CLOCK GATES
# Test enables are tied low here and connected to scan_en with the scan chains.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE

# FLOP NAMES
splitnets
yosys rename -wire t:*DFF*

# FLOPS
map_flops
setundef -zero

# LOGIC MAPPING
map_logic $out

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
tee -o $out/synth_check.txt check
set liberty_args [liberty_args [concat $ss_libs $macro_libs]]
foreach module $keep_apart {
  setattr -mod -unset keep_hierarchy $module
}
if {[llength $keep_apart] > 0} {
  flatten
  opt_clean -purge
}
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# The frontend leaves the black boxes' local parameters on their instances, which the timer's
# netlist reader refuses, so they are taken off again.
set handle [open $out/synth.v]
set netlist [read $handle]
close $handle
foreach module [split [string trim [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]]] {
  regsub -all "\n  $module #\\(.*?\n  \\)" $netlist "\n  $module" netlist
}
set handle [open $out/synth.v w]
puts -nonewline $handle $netlist
close $handle
