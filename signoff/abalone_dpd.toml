include = "signoff/abalone_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/abalone_dpd/base/1_synth.v"
odb = "build/flow/results/asap7/abalone_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/abalone_dpd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/abalone_dpd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abalone_dpd.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]
