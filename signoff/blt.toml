include = "signoff/blt.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; another copy of the flow can be judged with
# -D flow=build/NAME
[vars]
flow = "build/blt"

[files]
synth = "$flow/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/blt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blt_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

[[allow]]
what = "constant_output"
names = ["cpl_token[3]", "cpl_token[2]"]
reason = "token status codes are 0 to 3, so the two upper status bits of cpl_token are tied low"

# Power at the workload, 20% below release 1.0's 79.9 mW, mostly from
# gating the clock of every bank that has no access in a cycle
[[goal]]
figure = "power_mw"
max = 64
