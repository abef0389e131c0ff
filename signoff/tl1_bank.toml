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

# the grant's third bit of each bank picks the upper half of a line's words, which only the four-bank
# size has; at eight banks the bank number already names the word
[[allow]]
what = "unread_input"
names = ["gr_line[2]", "gr_line[5]", "gr_line[8]", "gr_line[11]", "gr_line[14]", "gr_line[17]", "gr_line[20]", "gr_line[23]"]
reason = "the half-line bit of each bank's grant is used only at BANKS = 4"

# the partition has no clock mux, and its clock gates take their test enable from scan_en
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is distributed to every level, but only the top's clock wrapper reads it"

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
