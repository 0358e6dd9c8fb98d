# Kerava-SRT sign-off, flat level kerava_srt
include = "signoff/kerava_srt.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kerava_srt/synth/kerava_srt.v"
def = "build/kerava_srt/results/asap7/kerava_srt/base/6_final.def"
gds = "build/kerava_srt/results/asap7/kerava_srt/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with simulation models of their own
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
