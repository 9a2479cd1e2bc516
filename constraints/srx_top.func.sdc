# CLOCKS
create_clock -name clk_dsp -period 888 [get_ports clk_dsp]
create_clock -name clk_fab -period 4000 [get_ports clk_fab]
for {set group 0} {$group < 8} {incr group} {
  create_clock -name clk_adc$group -period 888 [get_ports "clk_adc\[$group\]"]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: test_mode is low, so every test mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en is low, so flops capture D and the regional gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] srx_top.common.sdc]
source /opt/signoff/sdc.tcl

# SAMPLES
# Each group's window counts from its own clk_adc at the pin, so no reference register is used here.
for {set group 0} {$group < 8} {incr group} {
  set samples {}
  for {set bit [expr {40 * $group}]} {$bit < 40 * $group + 40} {incr bit} {
    lappend samples "adc_data\[$bit\]"
  }
  set_input_delay -clock clk_adc$group -max 400 [get_ports $samples]
  set_input_delay -clock clk_adc$group -min 89 [get_ports $samples]
}

# DECISIONS
set dsp [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp -max 578 [get_ports fec_freeze]
set_input_delay {*}$dsp -min 50 [get_ports fec_freeze]
set_output_delay {*}$dsp -max 578 [get_ports {fec_data* fec_valid}]
set_output_delay {*}$dsp -min 0 [get_ports {fec_data* fec_valid}]

# HOST
# hresetn is released on a clk_fab edge and used as a synchronous reset, so it has the AHB budget.
set fab [at_mean_arrival clk_fab]
set host_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_input_delay {*}$fab -max 2000 $host_inputs
set_input_delay {*}$fab -min 0 $host_inputs
set host_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$fab -max 2000 $host_outputs
set_output_delay {*}$fab -min 0 $host_outputs

# RESET
# rst_n is asynchronous and enters only its synchronizer. One clk_dsp period bounds its wire from the west edge.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_reset.u_sync.stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_reset.u_sync.stage*]

# CLK_FAB TO CLK_DSP
# Command request level into its synchronizer. One clk_dsp period bounds its wire, and the held command below
# counts on that bound.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_cells u_control.u_command_sync.u_request_sync.stage*]
set_false_path -hold -from [get_clocks clk_fab] -to [get_cells u_control.u_command_sync.u_request_sync.stage*]
# Command code, slot and settings, held from the edge that raises the request and captured at the second clk_dsp
# edge after the request's first stage takes it. Within one clk_dsp period they settle a period before that
# capture. The capture comes at most 3.55 ns after the request's edge, so the settings are still held when hresetn
# can first clear them, 4 ns after it.
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_control.u_command_sync.code_hold* u_control.u_command_sync.slot_hold* u_control.issue_config*}] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_cells {u_control.u_command_sync.code_hold* u_control.u_command_sync.slot_hold* u_control.issue_config*}] -to [get_clocks clk_dsp]
# hresetn level into its clk_dsp synchronizer, within the clk_fab cycle after its edge (the 2 ns budget and the
# wire). The clk_dsp end then leaves reset at most 6.7 ns after the edge, 3 ns before the first command can reach it.
set_max_delay 4000 -ignore_clock_latency -from [get_ports hresetn] -to [get_cells u_control.u_status_sync.u_hresetn_sync.stage*]
set_false_path -hold -from [get_ports hresetn] -to [get_cells u_control.u_status_sync.u_hresetn_sync.stage*]

# CLK_DSP TO CLK_FAB
# Command acknowledge level into its synchronizer, bounded like the request.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_cells u_control.u_command_sync.u_acknowledge_sync.stage*]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_cells u_control.u_command_sync.u_acknowledge_sync.stage*]
# Command result, set no later than the acknowledge and held until the next command. The port reads it two
# clk_fab edges after the acknowledge's first stage, so one clk_fab period leaves it a period to spare.
set_max_delay 4000 -ignore_clock_latency -from [get_cells u_control.u_command_sync.result*] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells u_control.u_command_sync.result*] -to [get_clocks clk_fab]
# Status flag into its synchronizer. The acknowledge leaves a clk_dsp cycle after the flag, and half a cycle here
# makes the flag reach its first stage at least 444 ps before the acknowledge reaches its own, so the port never
# sees an answer before the bundle that shows it. The bound also enters the bundle's margin below.
set_max_delay 444 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_cells u_control.u_status_sync.u_toggle_sync.stage*]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_cells u_control.u_status_sync.u_toggle_sync.stage*]
# Status bundle, its reset view and its events, copied at each toggle of the flag and then held for 16 clk_dsp
# cycles (14.2 ns). The port captures them two clk_fab edges after the flag's first stage takes it, 8 to 12 ns
# after the flag arrives there. One clk_fab period settles a new bundle 4 ns before the earliest capture, and the
# latest capture, 12.4 ns after the copy with the flag's 444 ps, still leaves 1.7 ns before the next copy.
set_max_delay 4000 -ignore_clock_latency -from [get_cells u_control.u_status_sync.hold_*] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells u_control.u_status_sync.hold_*] -to [get_clocks clk_fab]
# dsp_reset level into its clk_fab synchronizer, seen at most a clk_dsp period late.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_cells u_control.u_status_sync.u_dsp_reset_sync.stage*]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_cells u_control.u_status_sync.u_dsp_reset_sync.stage*]

# SRAM PORTS
# No exception. Each SRAM has a clk_fab port and a clk_dsp port (the training SRAMs read on the training gate),
# and the macro's view has no arc between them, so every path into or out of a port is timed on that port's
# own clock. The busy views keep the host off an SRAM while clk_dsp uses it.

# SCAN PORTS
# With scan_en low the chains hold functional data, so each scan port is timed on the clock of its chain. Chain 2s+1
# is slice s's clk_adc chain and chain 17 the register port's. Every clk_adc flop lies inside a slice, so the mean
# arrival of clk_adc depends on how a session reads the slices: the flow and the hand-off find no register and count
# from the port, OpenSTA with the views takes the view's clock pin (60 to 68 ps at SS), and flat timing the slice's
# flops (190 to 230 ps). The clk_adc chains' ports therefore count from their clock at the port, as the samples do.
proc scan_port_delays {clock_words chain} {
  set_input_delay {*}$clock_words -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock_words -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock_words -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock_words -min 0 [get_ports "scan_out\[$chain\]"]
}
for {set slice 0} {$slice < 8} {incr slice} {
  scan_port_delays $dsp [expr {2 * $slice}]
  scan_port_delays [list -clock clk_adc$slice] [expr {2 * $slice + 1}]
}
scan_port_delays $dsp 16
scan_port_delays $fab 17
