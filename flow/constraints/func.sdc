# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 38 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# MODE
# Scan enable is held low outside scan shift. Every scan flop then takes its
# functional input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# CORE_CLK: INGRESS
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 812 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 812 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# CORE_CLK: MEMORY SIDE
set_input_delay {*}$core -max 560 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 560 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# CORE_CLK: FLUSH AND COMPLETION
set_input_delay {*}$core -max 500 $flush_inputs
set_input_delay {*}$core -min 0 $flush_inputs
set_output_delay {*}$core -max 500 $flush_outputs
set_output_delay {*}$core -min 0 $flush_outputs

# APB_CLK: APB
set apb [at_mean_arrival apb_clk]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# The chains carry no functional data. With scan_en held low, scan_in reaches only
# unselected scan inputs and scan_out changes with functional state that no one
# outside reads, so both are cut in this mode.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
