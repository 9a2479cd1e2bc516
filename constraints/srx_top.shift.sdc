# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode: test_mode is high, so every test mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan_en is high, so flops capture SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] srx_top.common.sdc]
source /opt/signoff/sdc.tcl

# PORTS
set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
