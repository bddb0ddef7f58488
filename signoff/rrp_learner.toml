include = "signoff/rrp_learner.limits.toml"
design = "designs/rrp_learner.json"

[files]
synth = "build/rrp_learner/synth/synth.v"
def = "build/rrp_learner/final/final.def"
gds = "build/rrp_learner/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# one cycle of wire between the two boundary registers: 60% of the period outside the partition
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode steers nothing in the learner: its clock gates take scan_en on their test enable, and it has no reset bypass"

[[mode]]
name = "func"
sdc = ["constraints/rrp_learner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrp_learner.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the first global placement"

# lane macro, for the top-level bench that tests the learner where it stands
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# the learner alone, watched at its own ports
[[extra_bench]]
top = "rrp_learner_tb"
files = ["tb/rrp_learner_tb.sv"]
plusargs = ["+test=registers", "+test=learn", "+test=static_full", "+test=aging", "+test=flush", "+test=move_rate", "+test=move_refill"]
