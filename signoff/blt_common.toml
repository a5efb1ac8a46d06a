# The build and views that every configuration judges. Each one sets
# sources (the design's RTL and testbench) and flow (its build folder); another
# copy of the flow can be judged with -D flow=build/NAME.
design = "$sources/design.json"
patience = 4

[files]
synth = "$flow/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

[[allow]]
what = "constant_output"
names = ["cpl_token[3]", "cpl_token[2]"]
reason = "token status codes are 0 to 3, so the two upper status bits of cpl_token are tied low"

# Directed cases beside the main testbench
[[extra_bench]]
top = "blt_mutant_tb"
files = ["$sources/tb/blt_model_pkg.sv", "tests/bench/blt_mutant_tb.sv"]
inc = ["tests/bench"]
plusargs = ["+test=reuse"]

[[extra_bench]]
top = "blt_grant_tb"
files = ["$sources/tb/blt_model_pkg.sv", "tests/bench/blt_grant_tb.sv"]
inc = ["tests/bench"]
plusargs = ["+test=claim", "+test=window"]
