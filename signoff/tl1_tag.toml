include = "signoff/tl1_tag.limits.toml"
name = "tl1_tag"
design = "designs/tl1_tag.json"

# one tag partition serves both revisions; rev is kept so that every level takes the same -D
[vars]
rev = "base"

[files]
synth = "build/common/tl1_tag/1_synth.v"
def = "build/common/tl1_tag/6_final.def"
gds = "build/common/tl1_tag/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_tag.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_tag.shift.sdc"]

# every partition port is registered on both sides, and each side of the edge takes half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4235]
output_ns = [0.0, 0.4235]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the partition has no clock mux, and its clock gates take their test enable from scan_en
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is distributed to every level, but only the top's clock wrapper reads it"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# the bank partitions' memory, for the bench of the whole design
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after placement"
