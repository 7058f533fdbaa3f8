include = "signoff/fbc_top.limits.toml"
design = "designs/fbc_top.json"

[files]
synth = "build/fbc_top/1_synth.v"
odb = "build/fbc_top/6_final.odb"
gds = "build/fbc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "fbc_engine"
lef = "build/fbc_engine/abstract/fbc_engine.lef"
gds = "build/fbc_engine/6_final.gds"
lib = { slow = "build/fbc_engine/abstract/fbc_engine_slow.lib", typical = "build/fbc_engine/abstract/fbc_engine_typ.lib", fast = "build/fbc_engine/abstract/fbc_engine_fast.lib" }
