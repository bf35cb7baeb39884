include = "signoff/borax_tse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/borax_tse/base/1_2_yosys.v"
odb = "build/flow/results/asap7/borax_tse/base/6_final.odb"
gds = "build/flow/results/asap7/borax_tse/base/6_final.gds"

# own behavioural models; the kit's either OR writes or are empty
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
