include = "signoff/rrp_top.limits.toml"
design = "designs/rrp_top.json"

[files]
synth = "build/rrp_top/synth/synth.v"
def = "build/rrp_top/final/final.def"
gds = "build/rrp_top/final/final.gds"

# HARDENED PARTITIONS
[[macro]]
name = "rrp_lane"
lef = "build/rrp_lane/final/abstract/rrp_lane.lef"
gds = "build/rrp_lane/final/final.gds"
lib = { slow = "build/rrp_lane/final/abstract/rrp_lane_slow.lib", fast = "build/rrp_lane/final/abstract/rrp_lane_fast.lib" }

[[macro]]
name = "rrp_learner"
lef = "build/rrp_learner/final/abstract/rrp_learner.lef"
gds = "build/rrp_learner/final/final.gds"
lib = { slow = "build/rrp_learner/final/abstract/rrp_learner_slow.lib", fast = "build/rrp_learner/final/abstract/rrp_learner_fast.lib" }

# SRAMS INSIDE THE PARTITIONS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/rrp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrp_top.sdc"]

# scan ends get 30% of the shift period for the tester each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the first global placement"
