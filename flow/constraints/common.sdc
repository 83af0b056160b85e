# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its delays get 10% either way in
# place of the 5% that covers the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT GROUPS
set ingress_inputs [get_ports {in_valid in_addr* in_op* in_fmt in_mask* in_tag* in_data*}]
set ingress_outputs [get_ports in_ready]
set flush_inputs [get_ports {flush_valid flush_addr*}]
set flush_outputs [get_ports {flush_ready flush_done cpl_valid cpl_tag*}]
set memory_inputs [get_ports {mem_rd_ready mem_wr_credit mem_rsp_valid mem_rsp_id* mem_rsp_data*}]
set memory_outputs [get_ports {mem_rd_valid mem_rd_addr* mem_rd_id* mem_wr_valid mem_wr_addr* mem_wr_data* mem_wr_mask* mem_rsp_ready}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Chains 0 to 14 hold core_clk flops and chain 15 the APB domain's.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_core_inputs [get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
set scan_core_outputs [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set scan_apb_inputs [get_ports {scan_in[15]}]
set scan_apb_outputs [get_ports {scan_out[15]}]

source /opt/signoff/sdc.tcl

# CROSSINGS
# The APB handshake holds its request, address and data stable until the other side
# has synchronized the request, and the core holds its answer likewise. Each crossing
# gets one functional core_clk period of the speed grade as its bound (CORE_PERIOD,
# in shift mode too), which leaves the second synchronizer stage to settle the
# request before the held words are sampled.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# RESETS
# Both resets are asynchronous at the pins and reach only the first stage of their
# synchronizers. The bound keeps that wire within one functional core_clk period.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
