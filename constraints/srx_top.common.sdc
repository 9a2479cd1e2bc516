# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has only a typical view, so its own delays carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# SLICE VIEWS
# A slice view's clock to output arc is the slice's nominal late timing at an ideal clock edge. Inside the slice the
# early and late edges part by more than 5%, because their loads and slews differ down the tree and the edge at the
# pin is not ideal, so the views' arcs take the widest of the slice's own spreads at SS, TT and FF (specification,
# Slice views at the top). The slice's views stage measures the spread and fails if it is wider than this pair.
set slice_view_derates {0.895 1.110}
foreach cell [get_lib_cells -quiet */srx_slice] {
  set_timing_derate -early [lindex $slice_view_derates 0] -cell_delay $cell
  set_timing_derate -late [lindex $slice_view_derates 1] -cell_delay $cell
}
