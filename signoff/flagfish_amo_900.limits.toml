# FASTER SPEED GRADE: core_clk at 900 MHz
# The same block, outline and targets as the 800 MHz grade, with core_clk at
# 1.111 ns. Port budgets keep the 800 MHz grade's share of the period; the APB
# and scan shift clocks are unchanged.
kind = "block"
kit = "asap7"
cells = 100000                         # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                        # static drop per rail

[routing]
top_layer = "M7"                       # signal routing M1 to M7
top_supply_layer = "M9"                # M8 and M9 for power

[power]
macro_mw.fakeregfile_32x46 = 2.25      # estimate for each SRAM: 2 mW at 800 MHz, scaled to 900 MHz

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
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

# PORTS, FUNCTIONAL MODE: the 800 MHz grade's share of the period
[[timing.port]]
name = ["in_*"]                        # ingress request in, ready out: 65% outside
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["mem_*"]                       # memory requests out, read data in: 44.8% (560 of 1250 ps)
modes = ["func"]
input_pct = [0.0, 44.8]
output_pct = [0.0, 44.8]

[[timing.port]]
name = ["flush_*", "cpl_*"]            # flush and completion: 40% (500 of 1250 ps)
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["apb_*"]                       # APB on apb_clk, unchanged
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
[[goal]]
figure = "distinct_update_rate"        # per 1000 cycles, scaled to 8 lanes: one request a cycle
value = "bench_distinct_per_kcycle * 8 / bench_lanes"
min = 1000

[[goal]]
figure = "same_address_update_rate"    # per 1000 cycles: one request every 4 cycles
value = "bench_same_address_per_kcycle"
min = 250

# OUTLINE
# The 800 MHz grade's outline, so that either grade fits the same place in the top.
[[goal]]
figure = "die_area_um2"
max = 11818

