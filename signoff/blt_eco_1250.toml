include = ["signoff/blt.limits.toml", "signoff/blt_common.toml"]

# Release 1.3: release 1.2's layout with the context field ECO, built from the
# patched copy of the sources
[vars]
sources = "build/eco"
flow = "build/blt_eco"

# The 1.25 GHz grade, judged at 800 ps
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

[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "power_mw"
max = 64

# A metal-only change on release 1.2's final database as make rebuilds it
[frozen]
start = "build/blt/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the eight rewired nets run 0.3 to 1.4 um inside the decoder and are routed again on M1 to M4 alone"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0
