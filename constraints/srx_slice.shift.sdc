# CLOCKS
# The top's test muxes put scan_clk on both clock pins of the slice.
create_clock -name scan_clk -period 10000 [get_ports {clk_dsp clk_adc}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode: scan_en is high, so every flop captures its SI input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] srx_slice.common.sdc]
source /opt/signoff/sdc.tcl

# PORTS
set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# SYNCHRONIZER INPUTS
# scan_en holds SE high at every flop, so each flop takes SI and none takes its D input. The synchronizers' first
# stages are the flops whose D input comes from the other clock pin's tree. At the top the two pins take scan_clk
# through separate trees, and the derates on those trees cost each of these paths about 28 ps of hold at FF, more
# than the slice's margin; since no flop captures D in this mode, their hold is false here. make
# check-shift-d-inputs proves for every flop named here that it takes SE from scan_en through buffers alone and that
# its cell ignores D while SE is high.
set_false_path -hold -to [get_pins u_buffer.u_*_sync.stage*/D]
