include = "signoff/borax_tse.limits.toml"
design = "design.json"
patience = 4

# the M1 to M7 stack, derived from the kit by flow/platform/make_platform.py
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_m7.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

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
# leave the model load out of the activity
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# chip feed points on the M7 straps every 40 um, as printed by
# scripts/check_layout.py feedpoints on the placed block
sources.VDD = [["M7", 41.08, 13.515], ["M7", 41.08, 53.515], ["M7", 41.08, 93.515], ["M7", 41.08, 133.515], ["M7", 41.08, 173.515], ["M7", 41.08, 213.515], ["M7", 41.08, 253.515], ["M7", 81.08, 13.515], ["M7", 81.08, 53.515], ["M7", 81.08, 93.515], ["M7", 81.08, 133.515], ["M7", 81.08, 173.515], ["M7", 81.08, 213.515], ["M7", 81.08, 253.515], ["M7", 121.08, 13.515], ["M7", 121.08, 53.515], ["M7", 121.08, 93.515], ["M7", 121.08, 133.515], ["M7", 121.08, 173.515], ["M7", 121.08, 213.515], ["M7", 121.08, 253.515], ["M7", 161.08, 13.515], ["M7", 161.08, 53.515], ["M7", 161.08, 93.515], ["M7", 161.08, 133.515], ["M7", 161.08, 173.515], ["M7", 161.08, 213.515], ["M7", 161.08, 253.515], ["M7", 201.08, 13.515], ["M7", 201.08, 53.515], ["M7", 201.08, 93.515], ["M7", 201.08, 133.515], ["M7", 201.08, 173.515], ["M7", 201.08, 213.515], ["M7", 201.08, 253.515], ["M7", 241.08, 13.515], ["M7", 241.08, 53.515], ["M7", 241.08, 93.515], ["M7", 241.08, 133.515], ["M7", 241.08, 173.515], ["M7", 241.08, 213.515], ["M7", 241.08, 253.515], ["M7", 281.08, 13.515], ["M7", 281.08, 53.515], ["M7", 281.08, 93.515], ["M7", 281.08, 133.515], ["M7", 281.08, 173.515], ["M7", 281.08, 213.515], ["M7", 281.08, 253.515]]
sources.VSS = [["M7", 21.08, 13.515], ["M7", 21.08, 53.515], ["M7", 21.08, 93.515], ["M7", 21.08, 133.515], ["M7", 21.08, 173.515], ["M7", 21.08, 213.515], ["M7", 21.08, 253.515], ["M7", 61.08, 13.515], ["M7", 61.08, 53.515], ["M7", 61.08, 93.515], ["M7", 61.08, 133.515], ["M7", 61.08, 173.515], ["M7", 61.08, 213.515], ["M7", 61.08, 253.515], ["M7", 101.08, 13.515], ["M7", 101.08, 53.515], ["M7", 101.08, 93.515], ["M7", 101.08, 133.515], ["M7", 101.08, 173.515], ["M7", 101.08, 213.515], ["M7", 101.08, 253.515], ["M7", 141.08, 13.515], ["M7", 141.08, 53.515], ["M7", 141.08, 93.515], ["M7", 141.08, 133.515], ["M7", 141.08, 173.515], ["M7", 141.08, 213.515], ["M7", 141.08, 253.515], ["M7", 181.08, 13.515], ["M7", 181.08, 53.515], ["M7", 181.08, 93.515], ["M7", 181.08, 133.515], ["M7", 181.08, 173.515], ["M7", 181.08, 213.515], ["M7", 181.08, 253.515], ["M7", 221.08, 13.515], ["M7", 221.08, 53.515], ["M7", 221.08, 93.515], ["M7", 221.08, 133.515], ["M7", 221.08, 173.515], ["M7", 221.08, 213.515], ["M7", 221.08, 253.515], ["M7", 261.08, 13.515], ["M7", 261.08, 53.515], ["M7", 261.08, 93.515], ["M7", 261.08, 133.515], ["M7", 261.08, 173.515], ["M7", 261.08, 213.515], ["M7", 261.08, 253.515], ["M7", 301.08, 13.515], ["M7", 301.08, 53.515], ["M7", 301.08, 93.515], ["M7", 301.08, 133.515], ["M7", 301.08, 173.515], ["M7", 301.08, 213.515], ["M7", 301.08, 253.515]]

# both resets assert at once and release through their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, each released by a reset synchronizer on its own clock"

# four-phase handshakes of the configuration and status crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.cfg_req", "u_config_ring.cfg_ack", "u_config_ring.status_req", "u_config_ring.status_ack"]
reason = "request and acknowledge levels, each through a two-flop synchronizer"

# the held words change only while their request is low
[[crossing]]
scheme = "qualified"
from = ["u_config_ring.cfg_hold", "u_config_ring.status_hold"]
reason = "held from before the request rises until the acknowledge falls, and copied on the edge the synchronized request is first seen high"
