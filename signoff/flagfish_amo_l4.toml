include = ["signoff/flagfish_amo_l4.limits.toml", "signoff/flagfish_amo.shared.toml"]
design = "$sources"

# The four-lane derivative at 800 MHz: release 2.1's RTL with LANES = 4, set by
# its design file, in its own outline and build folder. -D flow=FOLDER judges
# another build, such as CI's build through placement, and -D layout_def=FILE
# another DEF of it.
[vars]
level = "flagfish_amo_l4"
sources = "designs/flagfish_amo_l4.json"
flow = "build/flow_l4"
layout_def = "build/flow_l4/final.def"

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
# The four-lane workload at this level's period, set here so that the bench's own
# default does not decide the figure.
[power]
workload = "test=workload +period_ns=1.25"
