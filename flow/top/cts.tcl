source [file dirname [info script]]/corners.tcl
open_top_corners $::env(IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# PORT BUFFERS
# An input that meets logic, an SRAM or a slice pin gets a buffer at its pin, and so does an output driven
# by logic. The sample inputs' buffers stand in the die-edge band beside their slice's clk_adc mux.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match clk_* $name] || $name in {scan_clk scan_en test_mode}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == ([$bterm getIoType] eq "OUTPUT") && ![regexp {^(SDFH|BUF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend others $iterm
    }
  }
  if {[llength $others] == 0} {
    continue
  }
  set label [regsub -all {[][]} $name _]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$label]
  set buffered [odb::dbNet_create $block ${label}_buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $buffered
    }
  } else {
    set driver [lindex $others 0]
    $driver disconnect
    $driver connect $buffered
    [$buffer findITerm A] connect $buffered
    [$buffer findITerm Y] connect $net
  }
  set pin [$bterm getBBox]
  $buffer setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$port_buffer getWidth]))}] \
    [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$port_buffer getHeight]))}]
  $buffer setPlacementStatus PLACED
}
global_connect

# SCAN CLOCK
# In shift mode scan_clk reaches every test mux through one gate near the west port. The clk_dsp and clk_fab
# muxes stand beside it; the eight clk_adc muxes stand in the die-edge bands, two in each slice column. A line
# of SLVT buffers, one in each column, runs along the spine, and its buffer at each column drives the spine
# further east and a line of two buffers across to each of the column's two muxes. The latest mux is then
# reached well before the slices' clk_dsp pins, and the shift stage delays each mux to its slice's clk_dsp pin.
# Buffers 50 um apart took 30 ps a stage at SS, of which the wire was little, so the spine's are about 100 um
# apart. The lines are clock nets with the trunk's rule, so that they are routed on the clock layers as the
# tree's estimate assumes.
set scan_gate [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set scan_net [[$scan_gate findITerm Y] getNet]
set scan_buffer BUFx12f_ASAP7_75t_SL
$scan_gate swapMaster [[ord::get_db] findMaster [regsub {x[0-9]+_ASAP7_75t_(L|R|SL)$} [[$scan_gate getMaster] getName] x6_ASAP7_75t_SL]]
set spine_y [lindex [location [[find_inst trunk_4*] findITerm Y]] 1]
set columns [dict create]
foreach iterm [$scan_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [location $iterm] x y
  if {$x > 30.0} {
    dict lappend columns [expr {round($x)}] [pin_name $iterm]
  }
}
set column_xs [lsort -integer [dict keys $columns]]
set west_xs [concat [list [lindex [location [$scan_gate findITerm Y]] 0]] [lrange $column_xs 0 end-1]]
set downstream {}
foreach x [lreverse $column_xs] west_x [lreverse $west_xs] {
  set loads $downstream
  foreach pin [dict get $columns $x] {
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    set to [location $iterm]
    set count [expr {max(1, int(ceil(abs([lindex $to 1] - $spine_y) / 80.0)))}]
    lappend loads {*}[insert_chain [list [get_pins $pin]] $count $scan_buffer [list $x $spine_y] $to \
      scan_clock_[regsub -all {\W} [file dirname $pin] _]]
  }
  set count [expr {max(1, round(($x - $west_x) / 100.0))}]
  set downstream [insert_chain $loads $count $scan_buffer [list $west_x $spine_y] [list $x $spine_y] scan_clock_spine_$x]
}
set scan_lines 0
foreach inst [$block getInsts] {
  if {[string match scan_clock_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    $net setSigType CLOCK
    assign_ndr -ndr trunk_double -net [$net getName]
    incr scan_lines
  }
}
[[$scan_gate findITerm Y] getNet] setSigType CLOCK
assign_ndr -ndr trunk_double -net [[[$scan_gate findITerm Y] getNet] getName]
puts "scan clock: [llength $column_xs] columns, [llength [concat {*}[dict values $columns]]] muxes, $scan_lines line buffers"

# FREE ROOT AT THE CENTRE
# The ungated top flops take their clock from the centre node, like the gates, so that they share the trunk
# with the slices and their tree spans half the die each way.
set centre_net [[[find_inst trunk_4*] findITerm Y] getNet]
set free_root [find_inst trunk_free*]
[$free_root findITerm A] disconnect
[$free_root findITerm A] connect $centre_net
lassign [location [[find_inst u_clocks.u_gate_acc.u_icg] findITerm CLK]] gate_x gate_y
place_inst -name [$free_root getName] -location [list [expr {$gate_x - 7.2}] $gate_y] -status PLACED

# GATE ENABLES
# The regional gates are clocked about 250 ps before the top's flops, so the registers and the logic that
# make their enables move beside them, where the enable path is short. The placement buffers of that logic
# are taken out, and the repair below buffers the moved cells afresh. The registers stay on the flops' tree.
set enable_registers {}
set enable_logic {}
set enable_buffers {}
foreach gate [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  if {![string match u_clocks.u_gate_*.u_icg $gate]} {
    continue
  }
  foreach cell [get_fanin -to [get_pins $gate/ENA] -flat -only_cells] {
    set name [get_full_name $cell]
    set master [[[$block findInst $name] getMaster] getName]
    if {[string match ICG* $master] || $name in [concat $enable_registers $enable_logic $enable_buffers]} {
      continue
    }
    if {[string match SDFH* $master]} {
      lappend enable_registers $name
    } elseif {[string match BUF* $master]} {
      lappend enable_buffers $name
    } else {
      lappend enable_logic $name
    }
  }
}
if {[llength $enable_buffers] > 0} {
  remove_buffers {*}[lmap name $enable_buffers {get_cells $name}]
}
# Spine registers locked at placement are freed to move.
set column 0
foreach name $enable_registers {
  [$block findInst $name] setPlacementStatus PLACED
  place_inst -name $name -location [list [expr {$gate_x + 2.4 * $column}] [expr {$gate_y - 2.16}]] -status PLACED
  incr column
}
set column 0
foreach name $enable_logic {
  [$block findInst $name] setPlacementStatus PLACED
  place_inst -name $name -location [list [expr {$gate_x + 1.2 * $column}] [expr {$gate_y - 3.24}]] -status PLACED
  incr column
}
puts "gate enables beside the gates: [llength $enable_registers] registers, [llength $enable_logic] gates,\
  [llength $enable_buffers] buffers removed"

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops. Their
# clock pins are taken off now and hung on the built tree below.
set sram_clock_pins {}
dict for {group nets} [clock_roots] {
  foreach sink [clock_sinks [lindex $nets 0]] {
    set iterm [lindex $sink 0]
    if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_128x64"} {
      lappend sram_clock_pins [list $group $iterm]
      $iterm disconnect
    }
  }
}

# GATE CLONES
# A synthesized gate whose registers spread along the spine got a sparse tree with long wires below it:
# the preset broadcast registers, 22 flops over 187 um, were clocked up to 546 ps at SS and 365 ps at FF,
# 99 ps after the preset loader's word registers at FF, and five of their clock pins broke the slew limit.
# A gate whose sinks span more than 150 um (x plus y) is copied once for each further 50 um stretch along x
# that holds sinks. Each copy takes the sinks of its stretch and stands at their centre, and the copies share
# the gate's enable.
proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [location $iterm] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $iterms]}]
    set y [expr {$y + $sink_y / [llength $iterms]}]
  }
  return [list $x $y]
}
set clone_extent 150.0
set clone_stretch 50.0
set cloned 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clocks.* [$gate getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks [lsearch -all -inline -not [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap iterm $sinks {lindex [location $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [location $iterm] 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set extent [expr {[tcl::mathfunc::max {*}$xs] - $x_min + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$extent <= $clone_extent} {
    continue
  }
  set stretches [dict create]
  foreach iterm $sinks x $xs {
    dict lappend stretches [expr {int(($x - $x_min) / $clone_stretch)}] $iterm
  }
  set copies 0
  foreach stretch [lrange [lsort -integer [dict keys $stretches]] 1 end] {
    set members [dict get $stretches $stretch]
    set name [$gate getName]_copy_$stretch
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "GCLK"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block clk_$name]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_inst -name $name -location [centre_of $members] -status PLACED
    incr copies
  }
  set first [dict get $stretches [lindex [lsort -integer [dict keys $stretches]] 0]]
  place_inst -name [$gate getName] -location [centre_of $first] -status PLACED
  puts [format "%s: %d sinks over %.0f um, %d copies" [$gate getName] [llength $sinks] $extent $copies]
  incr cloned $copies
}
global_connect
puts "gate copies: $cloned"

# GROUP ROOTS
# Each group's tree starts at the centre of its sinks, and a line of buffers, one every 50 um, runs there
# from the group's root. The training group's sinks sit in the west head, 200 um from its gate.
proc distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
proc input_loads {net} {
  return [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
}

# A buffer at a point that takes over some loads of a net, fed through a line from the net's driver
proc feed {net iterms at name} {
  global block root_buffer
  set feed [odb::dbInst_create $block $root_buffer $name]
  set feed_net [odb::dbNet_create $block clk_$name]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $net
  [$feed findITerm Y] connect $feed_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $feed_net
  }
  place_inst -name $name -location $at -status PLACED
  # No stretch of the line is longer than 50 um. The free root drives seven such lines along the spine, and
  # with stretches of up to 84 um the E6 registers of column 2 came out 20 ps later at FF at the route stage
  # than on this stage's last routes.
  set from [location [$net getFirstOutput]]
  set length [distance $from $at]
  if {$length > 50.0} {
    insert_chain [list [get_pins $name/A]] [expr {int(ceil($length / 50.0))}] BUFx12f_ASAP7_75t_SL $from $at \
      ${name}_line
  }
  return $feed
}

# The synthesized gates of the ungated group take their clock from the trunk buffer nearest to them, or from
# the free root at the centre. Most of them stand in the west head, and their groups would otherwise be the
# latest of the tree, with a clock that has run to the centre and back and a subtree behind the gate.
set trunk_taps {}
foreach inst [$block getInsts] {
  if {[regexp {^trunk_[1-3]} [$inst getName]] || [string match trunk_free* [$inst getName]]} {
    lappend trunk_taps [[$inst findITerm Y] getNet]
  }
}
proc nearest_tap {net at} {
  if {[$net getName] ne [[[[find_inst trunk_free*] findITerm Y] getNet] getName]} {
    return $net
  }
  set best $net
  foreach tap $::trunk_taps {
    if {abs([lindex [location [$tap getFirstOutput]] 0] - [lindex $at 0]) <
        abs([lindex [location [$best getFirstOutput]] 0] - [lindex $at 0])} {
      set best $tap
    }
  }
  return $best
}

# The E6 pair registers of column c stand between slices c and 7-c, so each takes the column of the nearest
# south slice in x.
proc pair_column {x} {
  set best 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs([slice_x $index] - $x) < abs([slice_x $best] - $x)} {
      set best $index
    }
  }
  return $best
}
proc slice_x {index} {
  set box [[[ord::get_db_block] findInst u_slice$index] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set root_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set feeds {}
set tree_nets {}
dict for {group nets} [clock_roots] {
  if {[string match slice* $group]} {
    continue
  }
  set net [distribution_net [lindex $nets 0]]
  set at [centre_of [lmap sink [clock_sinks $net] {lindex $sink 0}]]
  set from [location [$net getFirstOutput]]
  set repeaters [expr {int([distance $from $at] / 50.0)}]
  if {$repeaters > 0} {
    insert_chain [lmap iterm [input_loads $net] {get_pins [pin_name $iterm]}] $repeaters BUFx12f_ASAP7_75t_SL \
      $from $at ${group}_trunk
    set net [[[find_inst ${group}_trunk_$repeaters*] findITerm Y] getNet]
    puts "$group: $repeaters repeaters over [format %.0f [distance $from $at]] um to its sinks"
  }

  # The flops are split along x into regions of about 120 um, so that each region's tree stays shallow,
  # and each region gets a feed at its centre.
  set gate_pins {}
  set flop_pins {}
  set pair_pins [dict create]
  foreach iterm [input_loads $net] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    } elseif {$group eq "free" && [string match u_gradient_reduce.e6_pair* [[$iterm getInst] getName]]} {
      dict lappend pair_pins [pair_column [lindex [location $iterm] 0]] $iterm
    } else {
      lappend flop_pins [list [lindex [location $iterm] 0] $iterm]
    }
  }
  if {[llength $flop_pins] == 0} {
    error "the $group group has no flops"
  }
  set flop_pins [lmap entry [lsort -real -index 0 $flop_pins] {lindex $entry 1}]
  set extent [expr {[lindex [location [lindex $flop_pins end]] 0] - [lindex [location [lindex $flop_pins 0]] 0]}]
  set regions [expr {max(1, round($extent / 120.0))}]
  set size [expr {int(ceil([llength $flop_pins] / double($regions)))}]
  for {set region 0} {$region < $regions} {incr region} {
    set pins [lrange $flop_pins [expr {$region * $size}] [expr {($region + 1) * $size - 1}]]
    set feed [feed $net $pins [centre_of $pins] ${group}_flops_$region]
    lappend feeds [list $group flops $feed]
    lappend tree_nets [[[$feed findITerm Y] getNet] getName]
  }

  # The E6 pair registers get one feed a column, so that their latency can be set apart from the group's.
  foreach column [lsort -integer [dict keys $pair_pins]] {
    set pins [dict get $pair_pins $column]
    set feed [feed $net $pins [centre_of $pins] ${group}_pairs_$column]
    lappend feeds [list $group pairs $feed]
    lappend tree_nets [[[$feed findITerm Y] getNet] getName]
    puts "$group: [llength $pins] E6 pair registers in column $column"
  }

  # The synthesized gates get a feed at their centre and a line each from there, and a tree below.
  if {[llength $gate_pins] > 0} {
    set at [centre_of $gate_pins]
    set feed [feed [nearest_tap $net $at] $gate_pins $at ${group}_gates]
    lappend feeds [list $group gates $feed]
    set at [location [$feed findITerm Y]]
    foreach iterm $gate_pins {
      set repeaters [expr {int([distance $at [location $iterm]] / 50.0)}]
      if {$repeaters > 0} {
        insert_chain [list [get_pins [pin_name $iterm]]] $repeaters BUFx12f_ASAP7_75t_SL $at [location $iterm] \
          [regsub -all {\W} [[$iterm getInst] getName] _]_line
      }
      lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
global_connect

# SLICE BRANCHES
# Each slice gate's branch root drives three buffers in a line to the slice's clock pin, along the spine
# and then across to the pin, the last one just short of it.
for {set index 0} {$index < 8} {incr index} {
  set net [distribution_net [lindex [dict get [clock_roots] slice$index] 0]]
  set pin [[$block findInst u_slice$index] findITerm clk_dsp]
  lassign [location [$net getFirstOutput]] root_x root_y
  lassign [location $pin] pin_x pin_y
  set last_y [expr {$pin_y + ($pin_y < $root_y ? 3.0 : -3.0)}]
  insert_chain [list [get_pins u_slice$index/clk_dsp]] 3 BUFx12f_ASAP7_75t_SL [list $root_x $root_y] \
    [list $pin_x $last_y] slice${index}_branch
}

# CLOCK TREES
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_SL -clk_nets $tree_nets \
  -sink_clustering_enable -repair_clock_nets
set ::clock_tree_built 1
# The SDC is read again on the built tree's estimated wires, as sign-off reads it on the routed ones.
estimate_parasitics -placement
read_sdc $::env(SDC)
estimate_parasitics -placement
report_top_tree $out/cts_tree_estimated.rpt

# SCAN ORDER BY LEAF
# The scan stitch laid each run of a chain out by placement before the tree existed, so neighbours in the
# chain often hang on different leaves, and in shift mode every such hop meets the skew between two leaves.
# Each run of directly linked flops on one tree is now taken leaf by leaf: the leaves in serpentine order of
# their centres, 10 um columns, and the flops of a leaf in serpentine order, 2.16 um columns. On a trial tree
# this cut the hops between leaves in the clk_dsp chain from 2,758 to 591 and its wire from 35.6 to 19.9 mm.
# The last flop of each chain stays last, since a synchronizer's first stage never drives scan_out.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clkbuf_} [[$driver getInst] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc chain_link {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}
proc serpentine_by {entries band} {
  set columns [dict create]
  foreach entry $entries {
    dict lappend columns [expr {int([lindex $entry 0] / $band)}] $entry
  }
  set ordered {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    lappend ordered {*}[lsort -real -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] [dict get $columns $column]]
    set upward [expr {!$upward}]
  }
  return $ordered
}
proc order_by_leaf {insts} {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    lassign [centre_of [lmap inst $members {$inst findITerm CLK}]] x y
    lappend centres [list $x $y $leaf]
  }
  set ordered {}
  foreach centre [serpentine_by $centres 10.0] {
    set entries [lmap inst [dict get $leaves [lindex $centre 2]] {
      concat [location [$inst findITerm CLK]] [list $inst]
    }]
    foreach entry [serpentine_by $entries 2.16] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}
# A link through a buffer (placement or electrical repair) stays where it is: the flop before it ends its
# run in place and the flop after it starts the next run.
proc buffered_link {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && ([chain_link $output] ne "" || [buffered_link $output] ne "")} {
        return $output
      }
    }
  }
  return ""
}
proc chain_flops {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set entries {}
  set direct 0
  while {1} {
    set link [chain_link $net]
    if {$link ne ""} {
      lappend entries [list [$link getInst] $direct]
      set net [[[$link getInst] findITerm QN] getNet]
      set direct 1
      continue
    }
    set net [buffered_link $net]
    if {$net eq ""} {
      return $entries
    }
    set direct 0
  }
}
set reordered 0
foreach chain {16 17} {
  set entries [chain_flops $chain]
  set runs {}
  set run {}
  set run_root ""
  foreach entry [lrange $entries 0 end-1] next [lrange $entries 1 end] {
    lassign $entry inst direct
    set root [tree_root [[$inst findITerm CLK] getNet]]
    if {!$direct || $root ne $run_root || ![lindex $next 1]} {
      lappend runs $run
      set run {}
    }
    lappend run $inst
    set run_root $root
    if {![lindex $next 1]} {
      lappend runs $run
      set run {}
      set run_root ""
    }
  }
  lappend runs $run
  foreach run $runs {
    if {[llength $run] < 3} {
      continue
    }
    set previous [[[lindex $run 0] findITerm SI] getNet]
    set next [chain_link [[[lindex $run end] findITerm QN] getNet]]
    foreach inst [order_by_leaf $run] {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $next disconnect
    $next connect $previous
    incr reordered [llength $run]
  }
  set after [chain_flops $chain]
  if {[llength $after] != [llength $entries] || [lindex $after end 0] ne [lindex $entries end 0]} {
    error "chain $chain: [llength $entries] flops before the new order, [llength $after] after"
  }
  puts "chain $chain: [llength $entries] flops in [llength [lsearch -all -inline -not $runs {}]] runs"
}
puts "scan order by leaf: $reordered flops reordered"
# The links were changed in the database, so the estimate is made again before the repair reads it.
estimate_parasitics -placement

# ELECTRICAL REPAIR
# scan_en and test_mode are left free for the electrical repair, so that both get their buffers (the clock
# muxes' select would otherwise stay one INVx1 across the die), and held low for timing repair, as in
# functional mode. The repair comes before the global route, so that the router sees scan_en (5,509 pins)
# buffered, as the route stage does. The tap broadcast nets, kept from repair since placement, are released
# for the electrical repair alone, whose buffers and sizes for their far pins they then keep.
set block [ord::get_db_block]
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets [$net getName]
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
puts "electrical repair: [llength $kept_nets] kept nets released and kept again"

# GLOBAL ROUTE OF THE BUILT TREE
# From here the tree is balanced and repaired on global routes of the whole design. The tree's buffers are
# legalized first, because where they overlap the cells below them the router meets overflow that it cannot
# clear and then drops the spine's wide rules net by net, for minutes each.
set_placement_padding -global -left 0 -right 0
detailed_placement
set congestion $out/cts_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion
estimate_parasitics -global_routing
set ::tree_parasitics global_routing
global_route -start_incremental
report_top_tree $out/cts_tree_built.rpt
write_checkpoint cts_built

# BALANCE
# Every group of flops is delayed to the latest group's mean latency at SS: the flops of each feed, the flops
# under each synthesized gate, and the flops of each slice, which sit behind the slice's own tree. The delay
# is a line of buffers in front of the feed's tree, the gate or the branch.
proc flops_below {net} {
  return [lmap sink [clock_sinks $net] {pin_name [lindex $sink 0]}]
}
set slice_tree [dict create]
foreach corner {SS FF} {
  lassign [slice_tree_range $corner] early late
  dict set slice_tree $corner [expr {($early + $late) / 2.0}]
}
set units {}
set pair_units {}
foreach entry $feeds {
  lassign $entry group kind feed
  set net [[$feed findITerm Y] getNet]
  if {$kind eq "flops"} {
    lappend units [list $group [$feed getName] [flops_below $net] 0.0 [lmap iterm [input_loads $net] {pin_name $iterm}]]
    continue
  }
  if {$kind eq "pairs"} {
    lappend pair_units [list $group [$feed getName] [flops_below $net] 0.0 [lmap iterm [input_loads $net] {pin_name $iterm}]]
    continue
  }
  foreach gate_pin [gates_below $net] {
    set gate [$gate_pin getInst]
    set gated [[$gate findITerm GCLK] getNet]
    lappend units [list $group ${group}_gate_[$gate getName] [flops_below $gated] 0.0 [list [pin_name $gate_pin]]]
  }
}
for {set index 0} {$index < 8} {incr index} {
  set first [get_full_name [get_pins -of_objects [get_cells slice${index}_branch_1*] -filter "direction == input"]]
  lappend units [list slice slice$index [list u_slice$index/clk_dsp] [dict get $slice_tree SS] [list $first]]
}

# The goal is the latest unit. clk_fab is brought to the same latency, although nothing times it against
# clk_dsp, because in shift mode scan_clk drives both trees and their chains meet the same ports.
set goal 0.0
foreach unit $units {
  set goal [expr {max($goal, [unit_latency [lrange $unit 1 end]])}]
}
set delay_units [lmap unit $units {list {*}[lrange $unit 1 end] $goal}]
puts [format "balance goal at SS: %.1f ps" $goal]
balance $delay_units balance

# SRAM CLOCK PINS BACK
# Each SRAM clock pin hangs on the nearest node of its group's tree that is early enough, behind a line of
# buffers that brings it to 50 ps before the goal. Its inputs need 60 ps of hold, and the early
# clock gives that margin to every input at once. The outputs gain the same time. Only buffer outputs are
# taken: hung on the clk_fab mux output, a line added 23 um and a BUFx12f to the mux's long net.
set sram_advance 50.0
proc tree_nodes {net} {
  set nodes [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set below [[[$iterm getInst] findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend nodes {*}[tree_nodes $below]
      }
    }
  }
  return $nodes
}
# The pins are hung on the tree with the placement estimate, because a pin connected while the routes are
# kept for incremental updates stops the next buffer insertion (EST-0104, inconsistent parasitics state).
# The design is legalized and routed again before the lines are balanced.
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set ::tree_parasitics placement
set sram_units {}
foreach entry $sram_clock_pins {
  lassign $entry group iterm
  set pin_goal [expr {$goal - $sram_advance}]
  lassign [location $iterm] pin_x pin_y

  # The pin's line has a buffer every 40 um and at least one, about 30 ps each at SS with its wire. Where no
  # node is early enough, the pin takes the one that reaches it first.
  set best ""
  set best_distance 1e9
  set earliest ""
  set earliest_arrival 1e9
  foreach node [concat {*}[lmap net [dict get [clock_roots] $group] {tree_nodes $net}]] {
    set driver [$node getFirstOutput]
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set arrivals [pin_arrivals [pin_name $driver]]
    if {![dict exists $arrivals SS]} {
      continue
    }
    lassign [location $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set sides [dict get $arrivals SS]
    set arrival [expr {([dict get $sides min] + [dict get $sides max]) / 2.0 + 30.0 * max(1, int(ceil($distance / 40.0)))}]
    if {$arrival <= $pin_goal && $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
    if {$arrival < $earliest_arrival} {
      set earliest $node
      set earliest_arrival $arrival
      set earliest_distance $distance
    }
  }
  if {$best eq ""} {
    set best $earliest
    set best_distance $earliest_distance
    puts [format "%s: no node early enough, the earliest reaches it at about %.0f ps" [pin_name $iterm] $earliest_arrival]
  }
  $iterm connect $best
  update_parasitics
  set name [pin_name $iterm]
  set from [location [$best getFirstOutput]]
  set repeaters [expr {max(1, int(ceil($best_distance / 40.0)))}]
  insert_chain [list [get_pins $name]] $repeaters BUFx12f_ASAP7_75t_SL $from [list $pin_x $pin_y] \
    sram_[regsub -all {\W} $name _]
  lappend sram_units [list $name [list $name] 0.0 [list $name] $pin_goal]
  puts [format "%s: %s, %.0f um away" $name [$best getName] $best_distance]
}
detailed_placement
global_route -allow_congestion -congestion_report_file $congestion
estimate_parasitics -global_routing
set ::tree_parasitics global_routing
global_route -start_incremental

# E6 PAIR REGISTERS
# The pair registers capture the slices' gradients over about 20 um of wire and one adder, so their clock
# follows the slices' launch rather than the common goal. Each column is brought to the latest latency at FF
# at which its earliest slice output still meets hold: the present latency plus the worst hold slack into
# its D pins, taken with the slices' hold derate, less the repair's 5 ps hold margin and a guard for the
# change from this stage's routes to the route stage's. They are balanced on the last routes of this stage,
# after the SRAM lines. The goal is kept in the database for the check after global routing.
set pair_guard 15.0
hold_margin_at_slice_outputs $::env(SLICE_HOLD_DERATE)
set ::balance_corners {FF}
set pair_delay_units {}
foreach unit $pair_units {
  lassign $unit group name pins
  set d_pins [lmap pin $pins {sta::find_pin [file dirname $pin]/D}]
  set slack [expr {[[lindex [find_timing_paths -path_delay min -to $d_pins -scenes FF] 0] slack] * 1e12}]
  set latency [unit_latency [lrange $unit 1 end]]
  set pair_goal [expr {$latency + $slack - 5.0 - $pair_guard}]
  lappend pair_delay_units [list {*}[lrange $unit 1 end] $pair_goal]
  odb::dbDoubleProperty_create $block ${name}_goal_ff $pair_goal
  puts [format "%s: %.1f ps at FF, worst hold slack from the slices %.1f ps, goal %.1f ps" $name $latency $slack $pair_goal]
}
balance $pair_delay_units pair_delay
set ::balance_corners {SS}
set_timing_derate -early -cell_delay 0.95 [get_cells u_slice*]

balance $sram_units sram_delay

report_top_tree $out/cts_tree_balanced.rpt

# LEGALIZATION
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
estimate_parasitics -global_routing
report_top_tree $out/cts_tree.rpt
report_timing_summary $out/cts_before_repair.rpt
write_checkpoint cts_balanced

# TIMING REPAIR
# The scan flop's hold check on SI has an arc without a condition, so the paths from QN to SI are repaired
# here as well.
repair_timing -setup -repair_tns 100 -setup_margin 5
hold_margin_at_slice_outputs $::env(SLICE_HOLD_DERATE)
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
estimate_parasitics -global_routing
check_placement -verbose

report_top_tree $out/cts_tree_after_repair.rpt
report_gate_enables $out/cts_gate_enables.rpt
report_timing_summary $out/cts_timing.rpt
set paths $out/cts_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes SS > $paths
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes FF >> $paths

write_checkpoint cts
report_stage cts
