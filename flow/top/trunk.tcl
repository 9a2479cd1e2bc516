source [file dirname [info script]]/../open.tcl
open_checkpoint $::env(IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_y [expr {($::env(TOP_BAND) + [[[ord::get_db] findMaster srx_slice] getHeight] / double($dbu) + $::env(TOP_SPINE) / 2.0)}]
set centre_x [expr {[$die dx] / 2.0 / $dbu}]

# REGIONAL GATES
# All ten gates stand together at the spine centre, so that their trunk paths are the same.
set gates {}
foreach inst [$block getInsts] {
  if {[string match u_clocks.u_gate_*.u_icg [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
set gates [lsort $gates]
if {[llength $gates] != 10} {
  error "expected ten regional gates, found [llength $gates]"
}
set column 0
set row 0
foreach gate $gates {
  set inst [$block findInst $gate]
  replace_cell [get_cells $gate] [get_lib_cells ICGx4_ASAP7_75t_SL]
  set x [expr {$centre_x + ($column - 2) * 2.4}]
  set y [expr {$spine_y + ($row - 0.5) * 1.08}]
  place_inst -name $gate -location [list $x $y] -status PLACED
  incr column
  if {$column == 5} {
    set column 0
    incr row
  }
}

# TEST MUX
# The mux that drives the trunk moves next to the clk_dsp port and takes SLVT cells.
set trunk_net [$block findNet clk_dsp_trunk]
set port_box [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set mux_cells {}
set driver [$trunk_net getFirstOutput]
set frontier [list [$driver getInst]]
while {[llength $frontier] > 0} {
  set inst [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend mux_cells $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
    set source [$net getFirstOutput]
    if {$source ne "NULL" && [llength [$net getITerms]] == 2} {
      lappend frontier [$source getInst]
    }
  }
}
set offset 0
foreach inst $mux_cells {
  set name [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] [get_lib_cells [regsub {_(L|R)$} $name _SL]]
  place_inst -name [$inst getName] -location [list [expr {4.0 + $offset}] $port_y] -status PLACED
  set offset [expr {$offset + 1.0}]
}
puts "test mux: [lmap inst $mux_cells {list [$inst getName] [[$inst getMaster] getName]}]"

# The clk_fab mux drives the fab group's line, whose first buffer stands about 70 um away. As an AO21x1 it
# gave 364 ps of slew at SS there, so it takes the x2 SLVT cell.
set fab_mux [[lindex [[[$block findBTerm clk_fab] getNet] getITerms] 0] getInst]
replace_cell [get_cells [$fab_mux getName]] \
  [get_lib_cells [regsub {x[0-9]+_ASAP7_75t_(L|R|SL)$} [[$fab_mux getMaster] getName] x2_ASAP7_75t_SL]]
lappend mux_cells $fab_mux
puts "clk_fab mux: [$fab_mux getName] [[$fab_mux getMaster] getName]"

# UNGATED LOADS
# Top flops on the free trunk get a buffer of their own at the mux, so that the trunk to the gates is unloaded.
set gate_pins {}
set free_pins {}
foreach pin [get_pins -of_objects [get_nets clk_dsp_trunk]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  if {[lsearch -exact $gates [get_full_name [get_cells -of_objects $pin]]] >= 0} {
    lappend gate_pins $pin
  } else {
    lappend free_pins $pin
  }
}
if {[llength $free_pins] > 0} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $free_pins -location [list 8.0 $port_y] \
    -buffer_name trunk_free -net_name clk_dsp_free
}

# TRUNK
# Buffers at even steps along the spine from the mux to the centre node, which drives the ten gates.
set stages $::env(TRUNK_STAGES)
set loads $gate_pins
set trunk_buffers {}
for {set stage $stages} {$stage >= 1} {incr stage -1} {
  set x [expr {4.0 + ($centre_x - 4.0) * $stage / double($stages)}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $loads -location [list $x $spine_y] \
    -buffer_name trunk_$stage -net_name clk_dsp_trunk_$stage
  set net [get_nets -of_objects [lindex $loads 0]]
  set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  lappend trunk_buffers [get_full_name $buffer]
  set loads [get_pins -of_objects $buffer -filter "direction == input"]
}
puts "trunk buffers: $trunk_buffers"

# BRANCH ROOTS
# Each gate drives one buffer beside it, the root of its branch, so that the gate sees the load that the
# branch tree will give it and not the untreed sinks.
set branch_roots {}
foreach gate $gates {
  set gated_net [[[$block findInst $gate] findITerm GCLK] getNet]
  set location [[$block findInst $gate] getLocation]
  insert_buffer -net [$gated_net getName] -buffer_cell BUFx12f_ASAP7_75t_SL \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu) + 2.16}]] \
    -buffer_name branch_root
  set net [get_nets -of_objects [get_pins $gate/GCLK]]
  lappend branch_roots [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]]
}

# Double spacing on the trunk nets, at the minimum width: the deck forbids wires at an even multiple of a layer's
# minimum width (M4.W.3 to M7.W.3), and twice the width on M4 and M5 broke it at sign-off.
create_ndr -name trunk_double -width {M4:M5 0.024 M6:M7 0.032} -spacing {M4:M5 0.048 M6:M7 0.064}
assign_ndr -ndr trunk_double -net clk_dsp_trunk
foreach buffer $trunk_buffers {
  assign_ndr -ndr trunk_double -net [[[[$block findInst $buffer] findITerm Y] getNet] getName]
}

detailed_placement
foreach name [concat $gates [lmap inst $mux_cells {$inst getName}] $trunk_buffers $branch_roots] {
  [$block findInst $name] setPlacementStatus LOCKED
}
write_checkpoint trunk
