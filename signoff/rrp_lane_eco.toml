include = "signoff/rrp_lane.limits.toml"
design = "designs/rrp_lane_eco.json"

[files]
synth = "build/eco/rrp_lane/synth/synth.v"
def = "build/rrp_lane_eco/final/final.def"
gds = "build/rrp_lane_eco/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# one cycle of wire between the two boundary registers: 60% of the period outside the partition
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["dsc_data[111]", "dsc_data[150]", "dsc_data[151]", "dsc_data[152]", "dsc_data[153]", "dsc_data[154]", "dsc_data[155]", "dsc_data[156]", "dsc_data[157]", "dsc_data[158]", "dsc_data[159]", "test_mode"]
reason = "dei and the ten reserved descriptor bits are ignored by the specification, and test mode steers nothing in the lane: its clock gates take scan_en on their test enable, and it has no reset bypass"

[[mode]]
name = "func"
sdc = ["constraints/rrp_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrp_lane.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the first global placement"

# learner macros, for the top-level bench that tests the lane where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# LATE ECO
# The patch removes and resizes no frozen cell, and repair touched only the
# new ones, so nothing stands under except.
[frozen]
start = "build/rrp_lane/final/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the flood return is added to the signed-off lane: pins, their order, the outline and every placed cell stay"

# The ECO may touch under 2% of the frozen lane's 12,216 logic instances (placed cells without
# fill, taps or macros). The lane's ECO build fails when the frozen DEF holds another count.
[[goal]]
figure = "eco_share_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 12216"
max = 2.0
