# CLOCKS
# The speed grade gives the core period in ps (CORE_PERIOD: 1111 or 1250), and the
# port budgets below keep their share of it.
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 38 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# MODE
# Scan enable is held low outside scan shift. Every scan flop then takes its
# functional input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# PORT BUDGETS
# Each budget is a share of the period, rounded up to 0.1 ps: ingress 65%, memory
# side 44.8%, flush and completion 40%.
proc period_share {period percent} {
  return [expr {ceil($period * $percent * 10.0 / 100.0 - 1e-6) / 10.0}]
}
set ingress_budget [period_share $core_period 65.0]
set memory_budget [period_share $core_period 44.8]
set flush_budget [period_share $core_period 40.0]

# CORE_CLK: INGRESS
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max $ingress_budget $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max $ingress_budget $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# CORE_CLK: MEMORY SIDE
set_input_delay {*}$core -max $memory_budget $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max $memory_budget $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# CORE_CLK: FLUSH AND COMPLETION
set_input_delay {*}$core -max $flush_budget $flush_inputs
set_input_delay {*}$core -min 0 $flush_inputs
set_output_delay {*}$core -max $flush_budget $flush_outputs
set_output_delay {*}$core -min 0 $flush_outputs

# APB_CLK: APB
set apb [at_mean_arrival apb_clk]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# The scan ports have no functional budget. Outside shift the tester holds the
# scan inputs low, like scan_en, so they start no path in this mode.
set_case_analysis 0 [get_ports scan_in*]

# scan_out follows the last flop of its chain, which only the tester reads, and
# only in shift, so these paths are cut here. The outputs are clocked like their
# chains so that every port has a delay.
set_output_delay {*}$core 0 $scan_core_outputs
set_output_delay {*}$apb 0 $scan_apb_outputs
set_false_path -to [get_ports scan_out*]
