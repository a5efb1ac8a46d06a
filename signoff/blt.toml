include = ["signoff/blt.limits.toml", "signoff/blt_common.toml"]

# Release 1.2, rebuilt by make
[vars]
sources = "."
flow = "build/blt"

# The 1.125 GHz grade: the layout closed at 800 ps, judged at 888.8 ps
[[mode]]
name = "func"
sdc = ["constraints/blt_func.sdc"]
vars = { BLT_PERIOD_PS = "888.8" }

[[mode]]
name = "shift"
sdc = ["constraints/blt_shift.sdc"]

# Power at the workload, 20% below release 1.0's 79.9 mW, mostly from
# gating the clock of every bank that has no access in a cycle
[[goal]]
figure = "power_mw"
max = 64
