kind = "block"
kit = "asap7"
cells = 58000                          # ceiling: twice the 28,994 cells of the first synthesis at four lanes

[limits]
ir_drop_pct = 3                        # static drop per rail

[routing]
top_layer = "M7"                       # signal routing M1 to M7
top_supply_layer = "M9"                # M8 and M9 for power

[power]
macro_mw.fakeregfile_32x46 = 2.0       # estimate for each SRAM

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["core_clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["in_*"]                        # ingress request in, ready out: 65% outside
modes = ["func"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]

[[timing.port]]
name = ["mem_*"]                       # memory requests out, read data in
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["flush_*", "cpl_*"]            # flush and completion
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*"]                       # APB on apb_clk
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = ["*"]                           # tester side: half of the 10 ns shift period
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT
# Four lanes: one request per two cycles to distinct addresses.
[[goal]]
figure = "bench_lanes"                 # the lane count that the bench reads from CONFIG
min = 4
max = 4

[[goal]]
figure = "distinct_update_rate"        # per 1000 cycles, at four lanes: one request per two cycles
value = "bench_distinct_per_kcycle"
min = 500

[[goal]]
figure = "same_address_update_rate"    # per 1000 cycles: one request every 4 cycles
value = "bench_same_address_per_kcycle"
min = 250

# OUTLINE
# Fixed from the start, the RTL being frozen: the synthesized netlist at four lanes at
# 54% starting utilization, twice as tall as wide, gives a core of 68.256 x 136.620 um
# in a die of 70.416 x 138.780 um.
[[goal]]
figure = "die_area_um2"
max = 9773
