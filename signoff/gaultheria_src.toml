include = "signoff/gaultheria_src.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/gaultheria_src/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gaultheria_src/base/6_final.odb"
gds = "build/flow/results/asap7/gaultheria_src/base/6_final.gds"

# register files, with models that follow their LEF pins
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/regfile_model.sv", "tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/regfile_model.sv", "tb/macros/fakeregfile_128x64.sv"]
