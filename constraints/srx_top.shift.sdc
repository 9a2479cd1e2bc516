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

# CROSSING INPUTS
# scan_en holds SE high at every flop, so each flop takes SI and none takes its D input. The registers that capture
# from the other functional clock take scan_clk through their own clock's tree in this mode, so their D paths meet
# the skew between the clk_dsp and clk_fab trees and took most of the shift stage's hold buffers. Since no flop
# captures D in this mode, their hold is false here, as in the slice. make
# check-shift-d-inputs proves for every flop named here that it takes SE from scan_en through buffers alone and that
# its cell ignores D while SE is high. The fec_freeze register is not named, because its D path is the port's only
# hold path.
set_false_path -hold -to [get_pins {u_control.status_fab*/D u_control.events_fab*/D u_control.status_in_reset*/D \
  u_control.fab_command_accepted*/D u_control.u_ahb_port.dsp_*/D u_control.u_status_sync.u_toggle_sync.stage*/D \
  u_control.u_command_sync.u_acknowledge_sync.stage*/D u_control.command_config*/D u_control.command_code*/D \
  u_control.command_slot*/D u_control.u_command_sync.u_request_sync.stage*/D}]
