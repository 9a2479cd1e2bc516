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

# FREEZE INPUT
# scan_en holds SE high at every flop, so none takes its D input. freeze_east stands at the east edge, where
# scan_clk arrives well after the mean arrival that places the port budgets, and sign-off read its D input 10.5 ps
# short of hold at FF. Since no flop captures D in this mode, that hold is false here. make check-shift-d-inputs
# proves that the flop takes SE from scan_en through buffers alone and that its cell ignores D while SE is high.
set_false_path -hold -to [get_pins u_freeze.freeze_east*/D]
