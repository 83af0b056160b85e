# CLOCKS
# The tester shifts both domains at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 38 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# MODE
# Scan enable is held high, so every flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# CORE_CLK: TESTER SIDE
# Chains 0 to 14 and every functional port but APB sit on core_clk.
set core [at_mean_arrival core_clk]
set core_inputs [concat $ingress_inputs $flush_inputs $memory_inputs [get_ports scan_en] $scan_core_inputs]
set core_outputs [concat $ingress_outputs $flush_outputs $memory_outputs $scan_core_outputs]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB_CLK: TESTER SIDE
# Chain 15 holds the APB domain's flops.
set apb [at_mean_arrival apb_clk]
set apb_side_inputs [concat $apb_inputs $scan_apb_inputs]
set apb_side_outputs [concat $apb_outputs $scan_apb_outputs]
set_input_delay {*}$apb -max 5000 $apb_side_inputs
set_input_delay {*}$apb -min 0 $apb_side_inputs
set_output_delay {*}$apb -max 5000 $apb_side_outputs
set_output_delay {*}$apb -min 0 $apb_side_outputs
