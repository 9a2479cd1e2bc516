yosys -import
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/synth_map.tcl

set out $::env(OUT)
file mkdir $out

# CELL VIEWS
set ss_libs [liberty_files SS]
foreach lib [concat $ss_libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang --top srx_top -D SYNTHESIS --ignore-assertions --keep-hierarchy --blackboxed-module srx_slice {*}$::env(RTL)
setattr -unset init
hierarchy -check -top srx_top

# MAPPING
# The same steps as the synthesis of the top, with the hierarchy kept, so that each unit's cells are counted
# where they belong. Optimization across unit boundaries is lost, so the sum is a little above the flat count.
synth -top srx_top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE
map_flops
map_logic $out
opt_clean -purge
insbuf -buf {*}$buffer_cell
tee -o $out/unit_stat.txt stat {*}[liberty_args [concat $ss_libs [list $sram_lib]]]
