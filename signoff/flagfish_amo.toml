include = ["signoff/flagfish_amo.limits.toml", "signoff/flagfish_amo.shared.toml", "signoff/flagfish_amo.common.toml"]
design = "$sources"

# The 800 MHz grade: the layout that is closed at 900 MHz, timed with core_clk at
# 1.25 ns. -D flow=FOLDER judges another build, such as CI's build through
# placement, and -D layout_def=FILE another DEF of it, such as the legal placement
# that CI's function run reads for the placement check and the outline goal.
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
# CORE_PERIOD (ps) sets the functional period and the port budgets, which keep
# their share of it. Shift mode takes it for the crossing bound alone.
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
vars = { CORE_PERIOD = "1250" }

# POWER
# The workload runs at this grade's period, set here as in the 900 MHz grade, so
# that the bench's own default does not decide this grade's figure.
[power]
workload = "test=workload +period_ns=1.25"
