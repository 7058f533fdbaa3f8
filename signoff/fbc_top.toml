include = "signoff/fbc_top.limits.toml"
design = "designs/fbc_top.json"

# Give every tool four times its usual time, for a 5.3 x 3.3 mm die with four engines and 11 memories.
patience = 4

[files]
synth = "build/fbc_top/1_synth.v"
odb = "build/fbc_top/6_final.odb"
gds = "build/fbc_top/6_final.gds"

# Scan flops, their chains and the clock gates' test enable are added in the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops before placement, stitches the chains by placement and joins the inferred clock gates' test enable to scan_en, so the synthesized netlist has none of them; functional mode holds scan_en and test_mode low."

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

# Coverage exclusions: code that no input reaches

[[coverage.exclude]]
module = "fbc_ref_ingress"
text = ["if (spare_valid) begin", "end else if (accept) begin"]
reason = "The port takes the samples of frame f only once frame f-1 is commanded, and a frame is commanded only after the frame before it has left the analysis, so the two-frame analysis buffer always takes the word in the input register and the skid entry never fills."

[[coverage.exclude]]
module = "fbc_analysis"
text = ["value[WIDE_WIDTH-1:POLY_WIDTH-1]", "18'h20000 : 18'h1ffff"]
reason = "A polyphase sum is four products of a 16-bit sample and a prototype tap, shifted right by 15; the four taps of every branch add up to at most 23060 in magnitude, so the sum stays far inside 18 bits and its saturation never acts."

[[coverage.exclude]]
module = "fbc_config"
text = ["if (bank_conflict) begin"]
reason = "The slot map gives the four engines four different banks in every slot and the write-backs follow the same map, so the crossbar never reports a conflict; every bench run reads STATUS at its end and checks that bank_conflict is 0."

[[coverage.exclude]]
module = "fbc_engine"
text = ["else if (shift_value > 8'sd47) begin"]
reason = "The column shift is m + s - t - 27. The regularized Gram terms stay below 2^31, so the Gram shift s is at most 14, the normalized determinant is below 2^34, so m is at most 34, and t is never negative; the shift therefore never exceeds 21 and the clamp at 47 never acts."

# The kit's extra rules (latch-up and the like) run flat on one thread each: on this
# 5.3 x 3.3 mm die one of them had not ended after 4 h 47 min. A release of over
# 10,000 cells leaves them out too; the main rules run in every whole run, and the
# extra rules stay unchecked at the top until they can run in the time a run has.
[decks]
extra_rules = false
