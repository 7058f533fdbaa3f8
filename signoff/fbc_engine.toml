include = "signoff/fbc_engine.limits.toml"
design = "designs/fbc_engine.json"

[files]
synth = "build/fbc_engine/1_synth.v"
odb = "build/fbc_engine/6_final.odb"
gds = "build/fbc_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_engine.shift.sdc"]
