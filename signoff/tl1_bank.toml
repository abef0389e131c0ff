include = "signoff/tl1_bank.limits.toml"
name = "tl1_bank-$rev"
design = "designs/tl1_bank-$rev.json"

[vars]
rev = "base"

[files]
synth = "build/$rev/tl1_bank/1_synth.v"
def = "build/$rev/tl1_bank/6_final.def"
gds = "build/$rev/tl1_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_bank.shift.sdc"]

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

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# the tag partition's memories, for the bench of the whole design
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after placement"
