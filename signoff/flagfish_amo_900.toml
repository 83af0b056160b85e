include = ["signoff/flagfish_amo_900.limits.toml", "signoff/flagfish_amo.shared.toml", "signoff/flagfish_amo.common.toml"]
name = "flagfish_amo_900"
design = "$sources"

# The 900 MHz grade: the layout as closed, with core_clk at 1.111 ns.
[vars]
level = "flagfish_amo"
sources = "design.json"
flow = "build/flow"
layout_def = "build/flow/final.def"

[files]
synth = "$flow/synth.v"
def = "$layout_def"
gds = "$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
vars = { CORE_PERIOD = "1111" }

# POWER
# The bench's clock follows +period_ns, and the first one given is taken, so the
# workload that gives the activity runs at this grade's period.
[power]
workload = "test=workload +period_ns=1.111"
