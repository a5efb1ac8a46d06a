include = ["signoff/blt.limits.toml", "signoff/blt_common.toml"]

# Release 1.2, rebuilt by make
[vars]
sources = "."
flow = "build/blt"

# The 1.25 GHz grade: the same layout judged at 800 ps
[[mode]]
name = "func"
sdc = ["constraints/blt_func.sdc"]
vars = { BLT_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/blt_shift.sdc"]

# Activity of the workload at the faster clock
[power]
workload = "test=workload +period_ns=0.8"

# The grade's period, and its power held to the 1.125 GHz grade's goal
[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "power_mw"
max = 64
