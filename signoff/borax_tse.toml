include = "signoff/borax_tse.limits.toml"
design = "design.json"
patience = 4

# the M1 to M7 stack, derived from the kit by flow/platform/make_platform.py
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_m7.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[files]
# the synthesis of rtl/ itself, since the eco stage makes the refused-beat mend in gates
synth = "build/flow/results/asap7/borax_tse/mended/1_2_yosys.v"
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

# scan enable, timed at the test clock in the shift and capture mode
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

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
# chip feed points, one source on each strap of the M7 bundle at each feed point, printed by
# scripts/check_layout.py feedpoints --write from the floorplan, which fails if they differ
sources.VDD = [["M7", 3.884, 13.515], ["M7", 4.628, 13.515], ["M7", 5.372, 13.515], ["M7", 6.116, 13.515], ["M7", 3.884, 53.515], ["M7", 4.628, 53.515], ["M7", 5.372, 53.515], ["M7", 6.116, 53.515], ["M7", 3.884, 93.515], ["M7", 4.628, 93.515], ["M7", 5.372, 93.515], ["M7", 6.116, 93.515], ["M7", 3.884, 133.515], ["M7", 4.628, 133.515], ["M7", 5.372, 133.515], ["M7", 6.116, 133.515], ["M7", 3.884, 173.515], ["M7", 4.628, 173.515], ["M7", 5.372, 173.515], ["M7", 6.116, 173.515], ["M7", 3.884, 213.515], ["M7", 4.628, 213.515], ["M7", 5.372, 213.515], ["M7", 6.116, 213.515], ["M7", 3.884, 253.515], ["M7", 4.628, 253.515], ["M7", 5.372, 253.515], ["M7", 6.116, 253.515], ["M7", 43.884, 13.515], ["M7", 44.628, 13.515], ["M7", 45.372, 13.515], ["M7", 46.116, 13.515], ["M7", 43.884, 53.515], ["M7", 44.628, 53.515], ["M7", 45.372, 53.515], ["M7", 46.116, 53.515], ["M7", 43.884, 93.515], ["M7", 44.628, 93.515], ["M7", 45.372, 93.515], ["M7", 46.116, 93.515], ["M7", 43.884, 133.515], ["M7", 44.628, 133.515], ["M7", 45.372, 133.515], ["M7", 46.116, 133.515], ["M7", 43.884, 173.515], ["M7", 44.628, 173.515], ["M7", 45.372, 173.515], ["M7", 46.116, 173.515], ["M7", 43.884, 213.515], ["M7", 44.628, 213.515], ["M7", 45.372, 213.515], ["M7", 46.116, 213.515], ["M7", 43.884, 253.515], ["M7", 44.628, 253.515], ["M7", 45.372, 253.515], ["M7", 46.116, 253.515], ["M7", 83.884, 13.515], ["M7", 84.628, 13.515], ["M7", 85.372, 13.515], ["M7", 86.116, 13.515], ["M7", 83.884, 53.515], ["M7", 84.628, 53.515], ["M7", 85.372, 53.515], ["M7", 86.116, 53.515], ["M7", 83.884, 93.515], ["M7", 84.628, 93.515], ["M7", 85.372, 93.515], ["M7", 86.116, 93.515], ["M7", 83.884, 133.515], ["M7", 84.628, 133.515], ["M7", 85.372, 133.515], ["M7", 86.116, 133.515], ["M7", 83.884, 173.515], ["M7", 84.628, 173.515], ["M7", 85.372, 173.515], ["M7", 86.116, 173.515], ["M7", 83.884, 213.515], ["M7", 84.628, 213.515], ["M7", 85.372, 213.515], ["M7", 86.116, 213.515], ["M7", 83.884, 253.515], ["M7", 84.628, 253.515], ["M7", 85.372, 253.515], ["M7", 86.116, 253.515], ["M7", 123.884, 13.515], ["M7", 124.628, 13.515], ["M7", 125.372, 13.515], ["M7", 126.116, 13.515], ["M7", 123.884, 53.515], ["M7", 124.628, 53.515], ["M7", 125.372, 53.515], ["M7", 126.116, 53.515], ["M7", 123.884, 93.515], ["M7", 124.628, 93.515], ["M7", 125.372, 93.515], ["M7", 126.116, 93.515], ["M7", 123.884, 133.515], ["M7", 124.628, 133.515], ["M7", 125.372, 133.515], ["M7", 126.116, 133.515], ["M7", 123.884, 173.515], ["M7", 124.628, 173.515], ["M7", 125.372, 173.515], ["M7", 126.116, 173.515], ["M7", 123.884, 213.515], ["M7", 124.628, 213.515], ["M7", 125.372, 213.515], ["M7", 126.116, 213.515], ["M7", 123.884, 253.515], ["M7", 124.628, 253.515], ["M7", 125.372, 253.515], ["M7", 126.116, 253.515], ["M7", 163.884, 13.515], ["M7", 164.628, 13.515], ["M7", 165.372, 13.515], ["M7", 166.116, 13.515], ["M7", 163.884, 53.515], ["M7", 164.628, 53.515], ["M7", 165.372, 53.515], ["M7", 166.116, 53.515], ["M7", 163.884, 93.515], ["M7", 164.628, 93.515], ["M7", 165.372, 93.515], ["M7", 166.116, 93.515], ["M7", 163.884, 133.515], ["M7", 164.628, 133.515], ["M7", 165.372, 133.515], ["M7", 166.116, 133.515], ["M7", 163.884, 173.515], ["M7", 164.628, 173.515], ["M7", 165.372, 173.515], ["M7", 166.116, 173.515], ["M7", 163.884, 213.515], ["M7", 164.628, 213.515], ["M7", 165.372, 213.515], ["M7", 166.116, 213.515], ["M7", 163.884, 253.515], ["M7", 164.628, 253.515], ["M7", 165.372, 253.515], ["M7", 166.116, 253.515], ["M7", 203.884, 13.515], ["M7", 204.628, 13.515], ["M7", 205.372, 13.515], ["M7", 206.116, 13.515], ["M7", 203.884, 53.515], ["M7", 204.628, 53.515], ["M7", 205.372, 53.515], ["M7", 206.116, 53.515], ["M7", 203.884, 93.515], ["M7", 204.628, 93.515], ["M7", 205.372, 93.515], ["M7", 206.116, 93.515], ["M7", 203.884, 133.515], ["M7", 204.628, 133.515], ["M7", 205.372, 133.515], ["M7", 206.116, 133.515], ["M7", 203.884, 173.515], ["M7", 204.628, 173.515], ["M7", 205.372, 173.515], ["M7", 206.116, 173.515], ["M7", 203.884, 213.515], ["M7", 204.628, 213.515], ["M7", 205.372, 213.515], ["M7", 206.116, 213.515], ["M7", 203.884, 253.515], ["M7", 204.628, 253.515], ["M7", 205.372, 253.515], ["M7", 206.116, 253.515], ["M7", 243.884, 13.515], ["M7", 244.628, 13.515], ["M7", 245.372, 13.515], ["M7", 246.116, 13.515], ["M7", 243.884, 53.515], ["M7", 244.628, 53.515], ["M7", 245.372, 53.515], ["M7", 246.116, 53.515], ["M7", 243.884, 93.515], ["M7", 244.628, 93.515], ["M7", 245.372, 93.515], ["M7", 246.116, 93.515], ["M7", 243.884, 133.515], ["M7", 244.628, 133.515], ["M7", 245.372, 133.515], ["M7", 246.116, 133.515], ["M7", 243.884, 173.515], ["M7", 244.628, 173.515], ["M7", 245.372, 173.515], ["M7", 246.116, 173.515], ["M7", 243.884, 213.515], ["M7", 244.628, 213.515], ["M7", 245.372, 213.515], ["M7", 246.116, 213.515], ["M7", 243.884, 253.515], ["M7", 244.628, 253.515], ["M7", 245.372, 253.515], ["M7", 246.116, 253.515], ["M7", 283.884, 13.515], ["M7", 284.628, 13.515], ["M7", 285.372, 13.515], ["M7", 286.116, 13.515], ["M7", 283.884, 53.515], ["M7", 284.628, 53.515], ["M7", 285.372, 53.515], ["M7", 286.116, 53.515], ["M7", 283.884, 93.515], ["M7", 284.628, 93.515], ["M7", 285.372, 93.515], ["M7", 286.116, 93.515], ["M7", 283.884, 133.515], ["M7", 284.628, 133.515], ["M7", 285.372, 133.515], ["M7", 286.116, 133.515], ["M7", 283.884, 173.515], ["M7", 284.628, 173.515], ["M7", 285.372, 173.515], ["M7", 286.116, 173.515], ["M7", 283.884, 213.515], ["M7", 284.628, 213.515], ["M7", 285.372, 213.515], ["M7", 286.116, 213.515], ["M7", 283.884, 253.515], ["M7", 284.628, 253.515], ["M7", 285.372, 253.515], ["M7", 286.116, 253.515]]
sources.VSS = [["M7", 23.884, 13.515], ["M7", 24.628, 13.515], ["M7", 25.372, 13.515], ["M7", 26.116, 13.515], ["M7", 23.884, 53.515], ["M7", 24.628, 53.515], ["M7", 25.372, 53.515], ["M7", 26.116, 53.515], ["M7", 23.884, 93.515], ["M7", 24.628, 93.515], ["M7", 25.372, 93.515], ["M7", 26.116, 93.515], ["M7", 23.884, 133.515], ["M7", 24.628, 133.515], ["M7", 25.372, 133.515], ["M7", 26.116, 133.515], ["M7", 23.884, 173.515], ["M7", 24.628, 173.515], ["M7", 25.372, 173.515], ["M7", 26.116, 173.515], ["M7", 23.884, 213.515], ["M7", 24.628, 213.515], ["M7", 25.372, 213.515], ["M7", 26.116, 213.515], ["M7", 23.884, 253.515], ["M7", 24.628, 253.515], ["M7", 25.372, 253.515], ["M7", 26.116, 253.515], ["M7", 63.884, 13.515], ["M7", 64.628, 13.515], ["M7", 65.372, 13.515], ["M7", 66.116, 13.515], ["M7", 63.884, 53.515], ["M7", 64.628, 53.515], ["M7", 65.372, 53.515], ["M7", 66.116, 53.515], ["M7", 63.884, 93.515], ["M7", 64.628, 93.515], ["M7", 65.372, 93.515], ["M7", 66.116, 93.515], ["M7", 63.884, 133.515], ["M7", 64.628, 133.515], ["M7", 65.372, 133.515], ["M7", 66.116, 133.515], ["M7", 63.884, 173.515], ["M7", 64.628, 173.515], ["M7", 65.372, 173.515], ["M7", 66.116, 173.515], ["M7", 63.884, 213.515], ["M7", 64.628, 213.515], ["M7", 65.372, 213.515], ["M7", 66.116, 213.515], ["M7", 63.884, 253.515], ["M7", 64.628, 253.515], ["M7", 65.372, 253.515], ["M7", 66.116, 253.515], ["M7", 103.884, 13.515], ["M7", 104.628, 13.515], ["M7", 105.372, 13.515], ["M7", 106.116, 13.515], ["M7", 103.884, 53.515], ["M7", 104.628, 53.515], ["M7", 105.372, 53.515], ["M7", 106.116, 53.515], ["M7", 103.884, 93.515], ["M7", 104.628, 93.515], ["M7", 105.372, 93.515], ["M7", 106.116, 93.515], ["M7", 103.884, 133.515], ["M7", 104.628, 133.515], ["M7", 105.372, 133.515], ["M7", 106.116, 133.515], ["M7", 103.884, 173.515], ["M7", 104.628, 173.515], ["M7", 105.372, 173.515], ["M7", 106.116, 173.515], ["M7", 103.884, 213.515], ["M7", 104.628, 213.515], ["M7", 105.372, 213.515], ["M7", 106.116, 213.515], ["M7", 103.884, 253.515], ["M7", 104.628, 253.515], ["M7", 105.372, 253.515], ["M7", 106.116, 253.515], ["M7", 143.884, 13.515], ["M7", 144.628, 13.515], ["M7", 145.372, 13.515], ["M7", 146.116, 13.515], ["M7", 143.884, 53.515], ["M7", 144.628, 53.515], ["M7", 145.372, 53.515], ["M7", 146.116, 53.515], ["M7", 143.884, 93.515], ["M7", 144.628, 93.515], ["M7", 145.372, 93.515], ["M7", 146.116, 93.515], ["M7", 143.884, 133.515], ["M7", 144.628, 133.515], ["M7", 145.372, 133.515], ["M7", 146.116, 133.515], ["M7", 143.884, 173.515], ["M7", 144.628, 173.515], ["M7", 145.372, 173.515], ["M7", 146.116, 173.515], ["M7", 143.884, 213.515], ["M7", 144.628, 213.515], ["M7", 145.372, 213.515], ["M7", 146.116, 213.515], ["M7", 143.884, 253.515], ["M7", 144.628, 253.515], ["M7", 145.372, 253.515], ["M7", 146.116, 253.515], ["M7", 183.884, 13.515], ["M7", 184.628, 13.515], ["M7", 185.372, 13.515], ["M7", 186.116, 13.515], ["M7", 183.884, 53.515], ["M7", 184.628, 53.515], ["M7", 185.372, 53.515], ["M7", 186.116, 53.515], ["M7", 183.884, 93.515], ["M7", 184.628, 93.515], ["M7", 185.372, 93.515], ["M7", 186.116, 93.515], ["M7", 183.884, 133.515], ["M7", 184.628, 133.515], ["M7", 185.372, 133.515], ["M7", 186.116, 133.515], ["M7", 183.884, 173.515], ["M7", 184.628, 173.515], ["M7", 185.372, 173.515], ["M7", 186.116, 173.515], ["M7", 183.884, 213.515], ["M7", 184.628, 213.515], ["M7", 185.372, 213.515], ["M7", 186.116, 213.515], ["M7", 183.884, 253.515], ["M7", 184.628, 253.515], ["M7", 185.372, 253.515], ["M7", 186.116, 253.515], ["M7", 223.884, 13.515], ["M7", 224.628, 13.515], ["M7", 225.372, 13.515], ["M7", 226.116, 13.515], ["M7", 223.884, 53.515], ["M7", 224.628, 53.515], ["M7", 225.372, 53.515], ["M7", 226.116, 53.515], ["M7", 223.884, 93.515], ["M7", 224.628, 93.515], ["M7", 225.372, 93.515], ["M7", 226.116, 93.515], ["M7", 223.884, 133.515], ["M7", 224.628, 133.515], ["M7", 225.372, 133.515], ["M7", 226.116, 133.515], ["M7", 223.884, 173.515], ["M7", 224.628, 173.515], ["M7", 225.372, 173.515], ["M7", 226.116, 173.515], ["M7", 223.884, 213.515], ["M7", 224.628, 213.515], ["M7", 225.372, 213.515], ["M7", 226.116, 213.515], ["M7", 223.884, 253.515], ["M7", 224.628, 253.515], ["M7", 225.372, 253.515], ["M7", 226.116, 253.515], ["M7", 263.884, 13.515], ["M7", 264.628, 13.515], ["M7", 265.372, 13.515], ["M7", 266.116, 13.515], ["M7", 263.884, 53.515], ["M7", 264.628, 53.515], ["M7", 265.372, 53.515], ["M7", 266.116, 53.515], ["M7", 263.884, 93.515], ["M7", 264.628, 93.515], ["M7", 265.372, 93.515], ["M7", 266.116, 93.515], ["M7", 263.884, 133.515], ["M7", 264.628, 133.515], ["M7", 265.372, 133.515], ["M7", 266.116, 133.515], ["M7", 263.884, 173.515], ["M7", 264.628, 173.515], ["M7", 265.372, 173.515], ["M7", 266.116, 173.515], ["M7", 263.884, 213.515], ["M7", 264.628, 213.515], ["M7", 265.372, 213.515], ["M7", 266.116, 213.515], ["M7", 263.884, 253.515], ["M7", 264.628, 253.515], ["M7", 265.372, 253.515], ["M7", 266.116, 253.515], ["M7", 303.884, 13.515], ["M7", 304.628, 13.515], ["M7", 305.372, 13.515], ["M7", 306.116, 13.515], ["M7", 303.884, 53.515], ["M7", 304.628, 53.515], ["M7", 305.372, 53.515], ["M7", 306.116, 53.515], ["M7", 303.884, 93.515], ["M7", 304.628, 93.515], ["M7", 305.372, 93.515], ["M7", 306.116, 93.515], ["M7", 303.884, 133.515], ["M7", 304.628, 133.515], ["M7", 305.372, 133.515], ["M7", 306.116, 133.515], ["M7", 303.884, 173.515], ["M7", 304.628, 173.515], ["M7", 305.372, 173.515], ["M7", 306.116, 173.515], ["M7", 303.884, 213.515], ["M7", 304.628, 213.515], ["M7", 305.372, 213.515], ["M7", 306.116, 213.515], ["M7", 303.884, 253.515], ["M7", 304.628, 253.515], ["M7", 305.372, 253.515], ["M7", 306.116, 253.515]]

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
reason = "each word changes only on the edge its request rises and is copied on the edge the synchronized request is first seen high, and neither reset lets it change while a copy may be under way: the core reset leaves the status handshake alone, the ring holds its status acknowledge high while in reset, and the ring reset clears at once only the crossing copy of the configuration request, so cfg_hold keeps its value"

# hand-off views committed under handoff/ by make views-update, compared with the ones that
# make views rebuilds into build/handoff from the routed block
[[rebuilt]]
committed = "handoff/borax_tse.lef"
built = "build/handoff/borax_tse.lef"

[[rebuilt]]
committed = "handoff/borax_tse_func_ss_early.lib"
built = "build/handoff/borax_tse_func_ss_early.lib"

[[rebuilt]]
committed = "handoff/borax_tse_func_ss_late.lib"
built = "build/handoff/borax_tse_func_ss_late.lib"

[[rebuilt]]
committed = "handoff/borax_tse_func_tt_early.lib"
built = "build/handoff/borax_tse_func_tt_early.lib"

[[rebuilt]]
committed = "handoff/borax_tse_func_tt_late.lib"
built = "build/handoff/borax_tse_func_tt_late.lib"

[[rebuilt]]
committed = "handoff/borax_tse_func_ff_early.lib"
built = "build/handoff/borax_tse_func_ff_early.lib"

[[rebuilt]]
committed = "handoff/borax_tse_func_ff_late.lib"
built = "build/handoff/borax_tse_func_ff_late.lib"

[[rebuilt]]
committed = "handoff/borax_tse_shift_ss_early.lib"
built = "build/handoff/borax_tse_shift_ss_early.lib"

[[rebuilt]]
committed = "handoff/borax_tse_shift_ss_late.lib"
built = "build/handoff/borax_tse_shift_ss_late.lib"

[[rebuilt]]
committed = "handoff/borax_tse_shift_tt_early.lib"
built = "build/handoff/borax_tse_shift_tt_early.lib"

[[rebuilt]]
committed = "handoff/borax_tse_shift_tt_late.lib"
built = "build/handoff/borax_tse_shift_tt_late.lib"

[[rebuilt]]
committed = "handoff/borax_tse_shift_ff_early.lib"
built = "build/handoff/borax_tse_shift_ff_early.lib"

[[rebuilt]]
committed = "handoff/borax_tse_shift_ff_late.lib"
built = "build/handoff/borax_tse_shift_ff_late.lib"

[[rebuilt]]
committed = "handoff/borax_tse_func_ss.sdc"
built = "build/handoff/borax_tse_func_ss.sdc"

[[rebuilt]]
committed = "handoff/borax_tse_func_tt.sdc"
built = "build/handoff/borax_tse_func_tt.sdc"

[[rebuilt]]
committed = "handoff/borax_tse_func_ff.sdc"
built = "build/handoff/borax_tse_func_ff.sdc"

[[rebuilt]]
committed = "handoff/borax_tse_shift_ss.sdc"
built = "build/handoff/borax_tse_shift_ss.sdc"

[[rebuilt]]
committed = "handoff/borax_tse_shift_tt.sdc"
built = "build/handoff/borax_tse_shift_tt.sdc"

[[rebuilt]]
committed = "handoff/borax_tse_shift_ff.sdc"
built = "build/handoff/borax_tse_shift_ff.sdc"

[[rebuilt]]
committed = "handoff/track_use.txt"
built = "build/handoff/track_use.txt"
